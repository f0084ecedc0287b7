# The eight partitions stand in one row above the south strip, chain 0 to the
# west, each over its own sample pins. Origins are on a 0.432 um grid in x
# (sites of 0.054 and M5 tracks of 0.048) and 2.16 um in y, so the partitions'
# pins meet the top's tracks.
source $::env(CHAMOIS_FLOW)/scripts/floorplan_size.tcl

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set chains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend chains [$inst getName]
  }
}
if {[llength $chains] != $::chamois_partitions} {
  utl::error FLW 911 "found [llength $chains] partitions, the floorplan has $::chamois_partitions"
}

set master [[$block findInst u_chain0] getMaster]
set top [top_floorplan [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
for {set index 0} {$index < $::chamois_partitions} {incr index} {
  set x [format %.3f [expr {[dict get $top x0] + $index * [dict get $top pitch]}]]
  place_macro -macro_name u_chain$index -location [list $x [dict get $top y0]] -orientation R0 -exact
}
