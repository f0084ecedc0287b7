# MEMORY CLOCKS
# Each memory clock pin joins the leaf of the register tree nearest to it, so
# that the memories are clocked with the flops around them.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set leaves {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    set driver [[$net getFirstOutput] getInst]
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}
foreach entry $::chamois_memory_clocks {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error FLW 901 "no leaf of the $root tree for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  utl::report [format "CHAMOIS tree: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $micron}]]
}

# REPAIR
# Port budgets count from the built tree, so the constraints are read again
# before any repair. The flow's own SDC_FILE is gone by this stage.
set ::clock_tree_built 1
read_sdc $::env(CHAMOIS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
source $::env(CHAMOIS_FLOW)/scripts/report_slack.tcl
report_chamois_slack cts
report_clock_skew -setup -digits 1 > $::env(REPORTS_DIR)/chamois_cts_skew.rpt
