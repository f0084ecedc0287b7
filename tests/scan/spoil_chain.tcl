# A copy of a stitched database with one scan link cut, which the chain check must find.
# Usage: ODB=placed.odb SPOILED=copy.odb openroad -exit tests/scan/spoil_chain.tcl
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/scripts/scan_trees.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set index [expr {[$block findBTerm {shift_clk[0]}] ne "NULL" ? 33 : 1}]
set elements [dict get [scan_walk $block $index] elements]
set flop [lindex $elements [expr {[llength $elements] / 2}] 1]
[$flop findITerm SI] disconnect
puts "SPOIL chain $index: scan input of [$flop getName] cut"
write_db $::env(SPOILED)
