# A copy of a stitched database with scan faults, which the chain check must find.
# Usage: ODB=placed.odb SPOILED=copy.odb openroad -exit tests/scan/spoil_chain.tcl
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/scripts/scan_trees.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# At the top chain 33 loses its lockup latch and gains one between two flops
# of one tree. Chain 32 gets a DLL for its DHL, its first strip flop moves to
# the head, ahead of the shift_clk[3] segment, it skips 400 strip flops, so
# that it is 22% shorter than chain 33, and it ends on its last core flop. In
# a partition chain 1 is cut in the middle, and the last flop of chain 0 takes
# its D from scan_in[0], so that the reset no longer sets it.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

if {[$block findBTerm {shift_clk[0]}] ne "NULL"} {
  set elements [dict get [scan_walk $block 33] elements]
  set position [lsearch -index 0 $elements lockup]
  set lockup [lindex $elements $position 1]
  set flop [lindex $elements $position+1 1]
  set name [$lockup getName]
  reconnect $flop SI [[$lockup findITerm D] getNet]
  odb::dbInst_destroy $lockup
  puts "SPOIL chain 33: $name bypassed"

  set elements [dict get [scan_walk $block 32] elements]
  set position [lsearch -index 0 $elements lockup]
  set lockup [lindex $elements $position 1]
  set name [$lockup getName]
  set nets [lmap pin {D CLK Q} {[$lockup findITerm $pin] getNet}]
  set location [$lockup getLocation]
  set flavour [regsub {.*_ASAP7_75t_} [[$lockup getMaster] getName] {}]
  odb::dbInst_destroy $lockup
  set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$flavour] $name]
  foreach pin {D CLK Q} net $nets {
    [$lockup findITerm $pin] connect $net
  }
  $lockup setLocation {*}$location
  $lockup setPlacementStatus PLACED
  puts "SPOIL chain 32: $name is a DLLx1"

  set first [lindex $elements 0 1]
  set strip [lmap element [lrange $elements $position+1 end] {lindex $element 1}]
  set head [[$first findITerm SI] getNet]
  reconnect $first SI [[[lindex $strip 0] findITerm QN] getNet]
  reconnect [lindex $strip 0] SI $head
  reconnect [lindex $strip 1] SI [lindex $nets 2]
  puts "SPOIL chain 32: [[lindex $strip 0] getName] moved ahead of [$first getName]"

  [[lindex $strip 400] findITerm SI] disconnect
  reconnect [lindex $strip 800] SI [[[lindex $strip 399] findITerm QN] getNet]
  puts "SPOIL chain 32: [[lindex $strip 400] getName] to [[lindex $strip 799] getName] skipped"

  set elements [dict get [scan_walk $block 32] elements]
  set position [lsearch -index 0 $elements lockup]
  set moved [lindex $elements $position-1 1]
  set last [lindex $elements end 1]
  reconnect [lindex $elements $position 1] D [[[lindex $elements $position-2 1] findITerm QN] getNet]
  reconnect $moved SI [[$last findITerm QN] getNet]
  reconnect [$block findInst scan_tail_32] A [[$moved findITerm QN] getNet]
  puts "SPOIL chain 32: [$moved getName] moved behind [$last getName]"

  set elements [dict get [scan_walk $block 33] elements]
  set launch [lindex $elements 100 1]
  set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$flavour] scan_lockup_33_9]
  [$lockup findITerm D] connect [[$launch findITerm QN] getNet]
  [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$lockup findITerm Q] connect [odb::dbNet_create $block scan_lockup_33_9_q]
  reconnect [lindex $elements 101 1] SI [[$lockup findITerm Q] getNet]
  $lockup setLocation {*}[$launch getLocation]
  $lockup setPlacementStatus PLACED
  puts "SPOIL chain 33: scan_lockup_33_9 between [$launch getName] and [[lindex $elements 101 1] getName]"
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
