# REGISTER COLUMN
# Global placement pulls the register port and test control towards the strip
# and into the channel between the first two partitions (run 11: 278 of the
# port's 629 cells east of the column, nets of up to 42 fF between its
# synchroniser and its write data). Their cells are put back into the west
# column beside their pins, at the height that global placement gave them,
# and the legaliser then spreads them over the column's rows. The partitions'
# clock muxes stay where global placement put them, near their partitions,
# because their outputs enter the partitions' trees.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column_edge [$core xMax]
foreach blockage [$block getBlockages] {
  set column_edge [expr {min($column_edge, [[$blockage getBBox] xMin])}]
}

set moved 0
set kept 0
foreach module $::env(CHAMOIS_COLUMN_MODULES) {
  foreach inst [$block getInsts] {
    if {![string match $module/* [$inst getName]] || [$inst isFixed]
        || [string match *u_partition_clock_mux* [$inst getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    if {$x + $width <= $column_edge} {
      incr kept
      continue
    }
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation [expr {$column_edge - $width}] $y
    incr moved
  }
}
utl::report [format "CHAMOIS column: %d cells of %s moved into the west column (east edge %.3f um), %d already there" \
  $moved $::env(CHAMOIS_COLUMN_MODULES) [expr {double($column_edge) / $micron}] $kept]
