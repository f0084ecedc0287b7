# The die follows the synthesised netlist. Its standard-cell area and flop
# count stay in the block, so that the floorplan check can derive the same
# size again.
source $::env(CHAMOIS_FLOW)/scripts/floorplan_size.tcl

set block [ord::get_db_block]
set areas [netlist_areas $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
set size [partition_floorplan [dict get $areas cells] [dict get $areas flops] [dict get $areas blocked]]
set width [dict get $size width]
set height [dict get $size height]
set margin $::chamois_margin
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
odb::dbDoubleProperty_create $block chamois_cell_area [dict get $areas cells]
odb::dbIntProperty_create $block chamois_flops [dict get $areas flops]

set top [top_floorplan $width $height]
utl::report [format "CHAMOIS floorplan: %.0f um2 of cells (%d flops) grown by %.1f%%, %.0f um2 of macros with keep-outs, core of %.0f um2 needed" \
  [dict get $areas cells] [dict get $areas flops] [expr {100 * [dict get $size growth]}] [dict get $areas blocked] \
  [dict get $size core_needed]]
utl::report [format "CHAMOIS floorplan: partition %.3f x %.3f um, core %.0f um2, top %.3f x %.3f um" \
  $width $height [dict get $size core] [dict get $top width] [dict get $top height]]
