# The die follows the partition's abstract: eight in a row above the south
# strip, east of the west column.
source $::env(CHAMOIS_FLOW)/scripts/floorplan_size.tcl

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getMaster]
  }
}
set partitions [lsort -unique $partitions]
if {[llength $partitions] != 1} {
  utl::error FLW 912 "the top holds [llength $partitions] kinds of macro, the floorplan has one partition"
}
set partition [lindex $partitions 0]
set top [top_floorplan [expr {[$partition getWidth] / $micron}] [expr {[$partition getHeight] / $micron}]]
set width [dict get $top width]
set height [dict get $top height]
set margin $::chamois_margin
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
utl::report [format "CHAMOIS floorplan: top %.3f x %.3f um around partitions of %.3f x %.3f um" \
  $width $height [expr {[$partition getWidth] / $micron}] [expr {[$partition getHeight] / $micron}]]
