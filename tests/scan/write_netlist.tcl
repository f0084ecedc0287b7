# Writes a level's netlist from its database, with one scan link broken on request.
# Usage: ODB=placed.odb NETLIST=out.v [SPOIL=chain] openroad -exit tests/scan/write_netlist.tcl
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/scripts/scan_trees.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# SPOIL
# The flop in the middle of the chain takes its scan input from two flops
# back, so that the chain is one flop short.
if {[info exists ::env(SPOIL)]} {
  set elements [dict get [scan_walk $block $::env(SPOIL)] elements]
  set middle [expr {[llength $elements] / 2}]
  set skipped [lindex $elements $middle-2 1]
  set spoiled [lindex $elements $middle 1]
  set input [$spoiled findITerm SI]
  $input disconnect
  $input connect [[$skipped findITerm QN] getNet]
  puts "SPOIL chain $::env(SPOIL): [$spoiled getName] shifts from [$skipped getName]"
}

set physical {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
