# The eight partitions stand in one row above the south strip, chain 0 to the
# west, each over its own sample pins. Origins are on a 0.432 um grid in x
# (sites of 0.054 and M5 tracks of 0.048) and 2.16 um in y, so the partitions'
# pins meet the top's tracks.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

set strip 11.88
set column 12.0
set channel 6.0
set step_x 0.432
set step_y 2.16

set chains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "chamois_chain"} {
    lappend chains [$inst getName]
  }
}
if {[llength $chains] != 8} {
  utl::error FLW 911 "found [llength $chains] partitions, the floorplan has eight"
}

set width [expr {[[[$block findInst u_chain0] getMaster] getWidth] / $micron}]
set pitch [expr {ceil(($width + $channel) / $step_x) * $step_x}]
set x0 [expr {ceil(([$core xMin] / $micron + $column) / $step_x) * $step_x}]
set y0 [expr {ceil(([$core yMin] / $micron + $strip) / $step_y) * $step_y}]

foreach index {0 1 2 3 4 5 6 7} {
  place_macro -macro_name u_chain$index -location [list [expr {$x0 + $index * $pitch}] $y0] -orientation R0 -exact
}
