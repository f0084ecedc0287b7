# A copy of a stitched database with one scan fault, which the chain check must find.
# Usage: ODB=placed.odb SPOILED=copy.odb openroad -exit tests/scan/spoil_chain.tcl
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/scripts/scan_trees.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# At the top the column chain loses its lockup latch. In a partition chain 1
# is cut in the middle, and the last flop of chain 0 takes its D from
# scan_in[0], so that the reset no longer sets it.
if {[$block findBTerm {shift_clk[0]}] ne "NULL"} {
  set elements [dict get [scan_walk $block 33] elements]
  set position [lsearch -index 0 $elements lockup]
  set lockup [lindex $elements $position 1]
  set flop [lindex $elements $position+1 1]
  set name [$lockup getName]
  set net [[$lockup findITerm D] getNet]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $net
  odb::dbInst_destroy $lockup
  puts "SPOIL chain 33: $name bypassed"
} else {
  set elements [dict get [scan_walk $block 1] elements]
  set flop [lindex $elements [expr {[llength $elements] / 2}] 1]
  [$flop findITerm SI] disconnect
  puts "SPOIL chain 1: scan input of [$flop getName] cut"
  set last [lindex [dict get [scan_walk $block 0] elements] end 1]
  [$last findITerm D] disconnect
  [$last findITerm D] connect [[$block findBTerm {scan_in[0]}] getNet]
  puts "SPOIL chain 0: [$last getName] takes D from scan_in\[0\]"
}
write_db $::env(SPOILED)
