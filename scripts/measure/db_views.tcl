set platform $::env(FLOW_HOME)/platforms/asap7

# The slow libraries give the placement estimate its pin loads.
set families {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {L R SL} {
  dict for {family date} $families {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_SS_nldm_${date}.lib*]
  }
}
foreach memory {fakeram7_64x256 fakeregfile_128x64 fakeram_32x46} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $::env(ODB)

# NETLIST
# Fill, decap and taps have no timing and are left out.
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(NETLIST)

# PARASITICS
# Routed: extracted with the platform's rules. Placed: estimated from the
# placement, for development of the flat timing only.
if {[info exists ::env(SPEF)]} {
  source $platform/setRC.tcl
  if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
    estimate_parasitics -placement -spef_file $::env(SPEF)
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
  }
}
