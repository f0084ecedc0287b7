# MEMORY CLOCKS
# The tree builder would put the six memories on a macro tree of their own,
# clocked well ahead of the flops. Their clock pins are taken off the net here
# and joined to the register tree once it is built (post_cts.tcl).
set ::chamois_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $::env(MEMORIES) [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![sta::pin_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [sta::pin_property $pin lib_pin_name]]
    lappend ::chamois_memory_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::report "CHAMOIS tree: [llength $::chamois_memory_clocks] memory clock pins held off the tree"

# CLOCK WIRES
# The platform estimates clock wires at the resistance of M2 and M3. The tree
# is routed on M5 and above, with about a third of that.
set_wire_rc -clock -layer M5

# LEGALISATION
# At the top a tree buffer can land over a partition, which is 82 um wide, so
# the legaliser after the tree may move a cell up to 60 um.
if {[info commands chamois_detailed_placement] eq {}} {
  rename detailed_placement chamois_detailed_placement
  proc detailed_placement {args} {
    chamois_detailed_placement -max_displacement {60 60} {*}$args
  }
}

# SCAN ENABLE TREE
# The top's scan enable is given a tree in place of the chain that the
# placed repair built (scan_enable_tree.tcl); the buffers are legalised and
# the nets repaired. It runs here because the tree step reads the detailed
# placement (3_place.odb is its copy), not the repair after it.
if {[env_var_exists_and_non_empty CHAMOIS_SE_PORT]} {
  source $::env(CHAMOIS_FLOW)/scripts/scan_enable_tree.tcl
  chamois_scan_enable_tree $::env(CHAMOIS_SE_PORT)
  global_connect
  detailed_placement
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  global_connect
  detailed_placement
  check_placement
}
