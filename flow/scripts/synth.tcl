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

# Both coarse passes of the stock script (the hierarchical one, synth -run
# :fine, and the flattening one, synth -flatten -run coarse:fine) are spelt
# out here as Yosys gives them, with one change: their memory pass does not
# widen. memory_share would join the words of a register array into wide
# ones, whose flip-flops then carry the wide word's index (row_x[1][0] of the
# RTL became row_x[0][39]), so that the registers no longer bear their RTL
# names. The flattening pass widened them again until both were spelt out.
proc synth {args} {
  if {$args eq {-run :fine}} {
    yosys synth -run :coarse
    set flatten {}
  } elseif {[lrange $args 0 2] eq {-flatten -run coarse:fine}} {
    set flatten flatten
  } else {
    yosys synth {*}$args
    return
  }
  foreach command [list \
    proc check {*}$flatten opt_expr opt_clean check {opt -nodffe -nosdff} fsm opt wreduce \
    peepopt opt_clean alumacc share opt {memory -nomap -nowiden} opt_clean \
  ] {
    yosys {*}$command
  }
}

source $::env(SCRIPTS_DIR)/synth.tcl
