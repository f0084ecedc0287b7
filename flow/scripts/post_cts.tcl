# MEMORY CLOCKS
# Each memory clock pin gets a leaf buffer of its own beside the pin, driven
# from the net that feeds the register leaf nearest to it, so that the memory
# is clocked at the level of the flops around it. Joined straight to that
# leaf, the memory's pins and the wire to them loaded the leaf's flops: run
# 12 had 72.1 ps of clock slew at TT on the flops of a leaf that also
# carried factor bank 2's two clock pins 13 um away (limit 60 ps).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    set driver [[$net getFirstOutput] getInst]
    lappend leaves [list $net $driver {*}[$driver getLocation]]
  }
}
foreach entry $::chamois_memory_clocks {
  lassign $entry iterm root
  set memory [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error FLW 901 "no leaf of the $root tree for [$memory getName]"
  }
  set feed [[$best findITerm A] getNet]
  # The buffer stands just outside the memory's edge nearest to the pin;
  # the legaliser below moves it to the nearest free site.
  set outline [$memory getBBox]
  set gap [expr {$micron}]
  set sides [list \
    [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $gap - [$leaf_master getWidth]}] $y] \
    [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $gap}] $y] \
    [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $gap - [$leaf_master getHeight]}]] \
    [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] side_distance buffer_x buffer_y
  set name "[$memory getName]_[[$iterm getMTerm] getName]_clock_leaf"
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  utl::report [format "CHAMOIS tree: %s/%s on a leaf buffer of its own fed from %s (%s), the register leaf nearest to it %.1f um away" \
    [$memory getName] [[$iterm getMTerm] getName] [$feed getName] [$best getName] [expr {double($best_distance) / $micron}]]
}

# REPAIR
# Port budgets count from the built tree, so the constraints are read again
# before any repair. The flow's own SDC_FILE is gone by this stage.
set ::clock_tree_built 1
read_sdc $::env(CHAMOIS_SDC)
estimate_parasitics -placement
# The top's core tree against the strip's port registers (core_balance.tcl,
# sourced by top_clock_balance.tcl), when switched on: with the constraints
# read again, as the repair sees them. Inside the top's tree step, with the
# clock mux selects' case analysis lifted, the same estimate had found the
# trees balanced where they were 58 ps apart (runs/trials_9a4f408.rst).
# CHAMOIS_CORE_BALANCE = entry delays the whole core tree on its mux's
# functional input; any other value, by branches.
if {[env_var_exists_and_non_empty CHAMOIS_CORE_BALANCE]} {
  if {$::env(CHAMOIS_CORE_BALANCE) eq "entry"} {
    chamois_balance_core_entry placement
  } else {
    chamois_balance_core placement 0
  }
  estimate_parasitics -placement
}
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
source $::env(CHAMOIS_FLOW)/scripts/report_slack.tcl
report_chamois_slack cts
report_clock_skew -setup -digits 1 > $::env(REPORTS_DIR)/chamois_cts_skew.rpt
