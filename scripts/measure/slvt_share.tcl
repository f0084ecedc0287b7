set limit 0.28
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# CELLS BY THRESHOLD VOLTAGE
# Fill and decap (CORE SPACER) are left out, as in the utilization. Any
# standard cell whose name carries no ASAP7 flavour stops the count.
set area {SL 0.0 L 0.0 R 0.0 SRAM 0.0}
set count {SL 0 L 0 R 0 SRAM 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavour]} {
    error "cell [$inst getName] is a [$master getName], of no known flavour"
  }
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
set total_area [tcl::mathop::+ {*}[dict values $area]]
set total_count [tcl::mathop::+ {*}[dict values $count]]
if {$total_count == 0} {
  error "[$block getName] has no standard cells"
}

# REPORT
foreach flavour {SL L R SRAM} {
  puts [format "%-4s %8d cells %5.1f%%  %10.1f um2 %5.1f%%" $flavour [dict get $count $flavour] \
    [expr {100.0 * [dict get $count $flavour] / $total_count}] [dict get $area $flavour] \
    [expr {100.0 * [dict get $area $flavour] / $total_area}]]
}
set share [expr {[dict get $area SL] / $total_area}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s SLVT share of %s: %.1f%% of %.1f um2 standard-cell area (limit %.0f%%), %.1f%% of %d cells" \
  $verdict [$block getName] [expr {100 * $share}] $total_area [expr {100 * $limit}] \
  [expr {100.0 * [dict get $count SL] / $total_count}] $total_count]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
