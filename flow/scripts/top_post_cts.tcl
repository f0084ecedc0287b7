# FREE-RUNNING CLOCK BRANCHES
# The tree builder delays every register branch by the partitions' insertion
# delay, the free-running ones on clk and reg_clk too (capture controllers,
# scan-mode bit, synchronisers). Those launch into the capture gates, which sit
# near the root, so their chains of delay buffers at the top of the hierarchy
# are taken out. The chains inside the test control, which delay the gated
# register branches, stay.
set block [ord::get_db_block]
set removed 0

# SCAN-MODE BIT
# The bit is written from the register port, which is on the gated core tree
# (about 1.1 ns), and feeds the capture controllers and clock muxes near the
# root. Its clock is hung halfway along the free-running delay chain that the
# tree builder made for it, between the two latencies, before the chains at
# the top of the hierarchy are taken out.
proc chamois_driver_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} {
    return ""
  }
  return $input
}
set mode_flops {}
foreach inst [$block getInsts] {
  if {[string match u_test_control/scan_mode\$* [$inst getName]] ||
      [string match u_test_control/scan_mode_reg* [$inst getName]]} {
    lappend mode_flops $inst
  }
}
if {[llength $mode_flops] != 1} {
  utl::error FLW 901 "CHAMOIS tree: [llength $mode_flops] scan-mode flops found, expected 1"
}
set mode_clock [[lindex $mode_flops 0] findITerm CLK]
set chain_nets {}
set net [$mode_clock getNet]
while {[set input [chamois_driver_input $net]] ne ""} {
  if {[string match delaybuf_* [[$input getInst] getName]]} {
    lappend chain_nets $net
  }
  set net [$input getNet]
}
if {[llength $chain_nets] < 2} {
  utl::error FLW 902 "CHAMOIS tree: no delay chain above the scan-mode bit"
}
# chain_nets runs from the bit towards the root.
set middle [lindex $chain_nets [expr {[llength $chain_nets] / 2}]]
$mode_clock disconnect
$mode_clock connect $middle
utl::report "CHAMOIS tree: scan-mode bit hung on [$middle getName], [expr {[llength $chain_nets] - [llength $chain_nets] / 2}] of [llength $chain_nets] delay buffers above it"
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

# CLOCK MUX SELECTS
# The flow's constraints hold scan mode off, so the nets from the scan-mode
# bit to the clock muxes' selects are constant, and the resizer passes over
# them (run 9 left 2.68 ns of slew on them). They switch in scan, so they are
# repaired here with the case analysis lifted; post_cts.tcl reads the
# constraints again before its own repair.
unset_case_analysis [get_pins {u_test_control/scan_mode$*/QN}]
unset_case_analysis [get_pins {u_test_control/u_scan_mode_sync/q$*/QN}]
estimate_parasitics -placement
repair_design
utl::report "CHAMOIS tree: nets of the clock mux selects repaired with scan mode free"

source $::env(CHAMOIS_FLOW)/scripts/leaf_split.tcl
chamois_split_leaves $::env(CHAMOIS_LEAF_SPAN_UM) $::env(CHAMOIS_LEAF_SPLIT)
source $::env(CHAMOIS_FLOW)/scripts/top_clock_balance.tcl

# CORE TREE ON A GLOBAL ROUTE
# The core tree's balance against the strip's port registers is taken again
# on the parasitics of a global route of the tree as built, since the
# placed estimate had put the strip 46 ps too late in one trial and 76 ps
# too early in another (core_balance.tcl). The delay buffers that it puts
# in or takes out are legalised, and the repair that follows works on the
# placed estimate as before.
if {[env_var_exists_and_non_empty CHAMOIS_CORE_BALANCE_ROUTE]} {
  set_routing_layers -signal $::env(CHAMOIS_CORE_BALANCE_ROUTE) -clock $::env(CHAMOIS_CORE_BALANCE_CLOCK_ROUTE)
  set_global_routing_layer_adjustment $::env(CHAMOIS_CORE_BALANCE_ROUTE) 0.10
  pin_access
  global_route -allow_congestion
  chamois_balance_core global_routing 1
  estimate_parasitics -placement
  detailed_placement
  check_placement
}
source $::env(CHAMOIS_FLOW)/scripts/post_cts.tcl
