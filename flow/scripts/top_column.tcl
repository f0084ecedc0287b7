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

# REPEATERS
# The timing-driven global placer buffers long nets as it goes, and its
# buffers belong to no module, so the move above left them where the port's
# cells had been. Run 12c's scan-enable branch into the port's write-data
# flops was driven from x = 96.9 um, in the channel between partitions 0 and
# 1, 85 um east of its 22 flops, and gave 719 ps of slew at their SE pins. A
# buffer or inverter outside the column whose every sink is now in it joins
# them, at the mean height of its sinks; a tree of them follows, one level a
# pass.
proc column_repeater_sinks {inst column_edge} {
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return {}
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set cell [$sink getInst]
      lassign [$cell getLocation] x y
      if {$x + [[$cell getMaster] getWidth] > $column_edge} {
        return {}
      }
      lappend ys $y
    }
  }
  return $ys
}

set followed 0
for {set pass 0} {$pass < 8} {incr pass} {
  set moved_now 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [string first / [$inst getName]] >= 0
        || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    if {$x + $width <= $column_edge} {
      continue
    }
    set ys [column_repeater_sinks $inst $column_edge]
    if {[llength $ys] == 0} {
      continue
    }
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation [expr {$column_edge - $width}] $y
    incr moved_now
  }
  incr followed $moved_now
  if {$moved_now == 0} {
    break
  }
}
utl::report "CHAMOIS column: $followed of the placer's buffers and inverters followed their sinks into the column"
