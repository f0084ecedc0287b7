# FREE-RUNNING CLOCK BRANCHES
# The tree builder delays every register branch by the partitions' insertion
# delay, the free-running ones on clk and reg_clk too (capture controllers,
# scan-mode bit, synchronisers). Those launch into the capture gates, which sit
# near the root, so their chains of delay buffers at the top of the hierarchy
# are taken out. The chains inside the test control, which delay the gated
# register branches, stay.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set chained 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
      set chained 1
    }
  }
  if {$chained} {
    continue
  }
  set start [[$inst findITerm A] getNet]
  while {[set driver [$start getFirstOutput]] ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
    set start [[[$driver getInst] findITerm A] getNet]
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $start
    }
  }
  utl::report "CHAMOIS tree: sinks of [$output getName] moved to [$start getName]"
}
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}
utl::report "CHAMOIS tree: $removed delay buffers removed"

source $::env(CHAMOIS_FLOW)/scripts/post_cts.tcl
