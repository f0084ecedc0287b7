set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set east [expr {[$core xMax] / $micron}]
set north [expr {[$core yMax] / $micron}]

# Macro origins sit on a 2.16 um grid (rows of 0.27 and M4 tracks of 0.048
# both divide it), so every macro pin lands on an M4 track.
set step_x 0.432
set step_y 2.16

proc memory {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "memory $name not found"
  }
  if {![[$inst getMaster] isBlock]} {
    utl::error FLW 902 "$name is not a macro"
  }
  return $inst
}

# Every memory stands against the east edge of the core in R0, which turns
# its pins (west edge, M4) towards the logic. The row counts from the south
# edge of the die in steps of 2.16 um.
proc place_east {name row} {
  global micron east step_x step_y
  set inst [memory $name]
  set width [expr {[[$inst getMaster] getWidth] / $micron}]
  set x [expr {floor(($east - $width) / $step_x) * $step_x}]
  place_macro -macro_name $name -location [list $x [expr {$row * $step_y}]] -orientation R0 -exact
}

proc height_in_rows {name} {
  global micron step_y
  set inst [memory $name]
  return [expr {int(ceil([[$inst getMaster] getHeight] / $micron / $step_y))}]
}

# HISTORY, above the band of port registers
set row 6
place_east u_history/u_macro $row

# WEIGHTS, above the history memory
set row [expr {$row + [height_in_rows u_history/u_macro] + 1}]
place_east u_weight0/u_macro $row
set row [expr {$row + [height_in_rows u_weight0/u_macro]}]
place_east u_weight1/u_macro $row

# FACTOR BANKS, stacked down from the north edge, bank 0 lowest
# The top bank keeps one step below the grid row under the north edge. Closer,
# pdngen leaves slivers of M6 above its grid that it cannot connect (PDN-0110).
set row [expr {int(floor(($north - $step_y) / $step_y))}]
foreach bank {2 1 0} {
  set row [expr {$row - [height_in_rows u_factor$bank/u_macro]}]
  place_east u_factor$bank/u_macro $row
}

# Nothing else is a macro in a chain.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 903 "macro [$inst getName] has no place in the floorplan"
  }
}
