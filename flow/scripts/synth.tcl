# ABC maps each module of the kept hierarchy on its own, one after another,
# which took most of the synthesis time. The same runs go to parallel jobs.
# The stock script imports the Yosys commands again, which leaves this one.
yosys -import
proc abc {args} {
  set folder $::env(OBJECTS_DIR)/abc
  file delete -force $folder
  file mkdir $folder
  write_rtlil $folder/design.il
  exec python3 $::env(CHAMOIS_FLOW)/scripts/abc_modules.py --jobs $::env(NUM_CORES) --yosys $::env(YOSYS_EXE) \
    $folder/design.il $folder/mapped.il -- {*}$args >@ stdout 2>@ stderr
  delete *
  read_rtlil $folder/mapped.il
}

source $::env(SCRIPTS_DIR)/synth.tcl
