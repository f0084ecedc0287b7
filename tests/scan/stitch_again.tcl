# Stitches a copy of a placed database again, as the global placement hook does.
# Usage: ODB=placed.odb SDC=floorplan.sdc STITCHED=copy.odb [LIBS="extra.lib ..."] openroad -exit tests/scan/stitch_again.tcl
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set ::env(CHAMOIS_FLOW) $root/flow
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# The slow corner, as the hook loads it, and the memories
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*] {
  if {![string match *SRAM* $library]} {
    read_liberty $library
  }
}
foreach memory {fakeram7_64x256 fakeregfile_128x64 fakeram_32x46} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
if {[info exists ::env(LIBS)]} {
  foreach library $::env(LIBS) {
    read_liberty $library
  }
}

read_db $::env(ODB)
read_sdc $::env(SDC)

source $root/flow/scripts/scan_stitch.tcl
global_connect
write_db $::env(STITCHED)
