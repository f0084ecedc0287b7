# Cell spacing in the top's south strip, on the database after the tree and
# both hold repairs, before the global route.
#
# The strip below the partitions holds the sample interface's port registers
# and, beside each slice's pins, the hold buffers of its input paths: on run
# 24's tree database, 1,037 cells (488 of them hold buffers) stand in the
# 20 x 10 um under slice 1's pins, abutted with no space between them. The
# detailed route of run 23 stalled at about 120 violations there, and run
# 24's at 111 for three iterations before it came down to 5 (end-of-line
# keep-outs and shorts on M2 to M5, runs/signoff_7ce4079.rst).
# Here every movable standard cell of the strip gets a space of
# CHAMOIS_STRIP_PAD_SITES sites on each side, and the legaliser places them
# again; cells elsewhere keep their places.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)

set pad $::env(CHAMOIS_STRIP_PAD_SITES)
if {![string is integer -strict $pad] || $pad < 1} {
  utl::error FLW 931 "CHAMOIS strip: CHAMOIS_STRIP_PAD_SITES is '$pad', not a whole number of sites"
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The strip's top edge is the lowest partition's lower edge.
set strip_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "chamois_chain"} continue
  set y [[$inst getBBox] yMin]
  if {$strip_top eq "" || $y < $strip_top} {set strip_top $y}
}
if {$strip_top eq ""} {
  utl::error FLW 932 "CHAMOIS strip: no chamois_chain instance in the block"
}

proc chamois_strip_cells {block strip_top} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    if {[[$inst getBBox] yMax] > $strip_top} continue
    lappend cells $inst
  }
  return $cells
}

# Cell area and count of the strip per 20 um, for the log.
proc chamois_strip_profile {block strip_top dbu label} {
  array set area {}
  array set count {}
  foreach inst [chamois_strip_cells $block $strip_top] {
    set box [$inst getBBox]
    set bin [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / 20)}]
    set a [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
    if {![info exists area($bin)]} {set area($bin) 0.0; set count($bin) 0}
    set area($bin) [expr {$area($bin) + $a}]
    incr count($bin)
  }
  foreach bin [lsort -integer [array names area]] {
    if {$count($bin) < 400} continue
    puts [format "CHAMOIS strip %s: x %4d-%4d cells %5d area %6.1f" $label \
      [expr {$bin * 20}] [expr {$bin * 20 + 20}] $count($bin) $area($bin)]
  }
}

set cells [chamois_strip_cells $block $strip_top]
set positions {}
foreach inst $cells {
  lappend positions [$inst getLocation]
}
puts [format "CHAMOIS strip: %d movable cells below y = %.3f um, %d sites of space each side" \
  [llength $cells] [expr {double($strip_top) / $dbu}] $pad]
chamois_strip_profile $block $strip_top $dbu before

foreach inst $cells {
  dpl::set_padding_inst $inst $pad $pad
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement -verbose

set moved 0
foreach inst $cells position $positions {
  if {[$inst getLocation] ne $position} {incr moved}
}
puts "CHAMOIS strip: $moved of [llength $cells] cells moved"
chamois_strip_profile $block $strip_top $dbu after

global_connect
write_db $::env(RESULTS_DIR)/4_cts.odb
