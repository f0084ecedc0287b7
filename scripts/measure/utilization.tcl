set target 0.54
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 0.02}]
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc area {box} {
  global micron
  return [expr {[$box dx] / $micron * [$box dy] / $micron}]
}

# ROUTED
# The target holds for the routed block, with its tree, hold and repair
# buffers. An earlier database is measured only when asked for.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set early [expr {[info exists ::env(ALLOW_UNROUTED)] && $::env(ALLOW_UNROUTED)}]
if {!$routed && !$early} {
  puts "FAIL [$block getName] is not routed (set ALLOW_UNROUTED=1 to measure it anyway)"
  exit 1
}

# AREAS
# Standard cells count with taps and buffers, fill and decap (CORE SPACER) do
# not. Keep-outs count as free area in the main figure.
set cells 0.0
set macros 0.0
set keep_outs 0.0
set spacers 0.0
set halo_x [expr {[info exists ::env(HALO_X)] ? $::env(HALO_X) : 2.16}]
set halo_y [expr {[info exists ::env(HALO_Y)] ? $::env(HALO_Y) : 1.08}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] / $micron * [$master getHeight] / $micron}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
    set box [$inst getBBox]
    set width [expr {min([$box xMax] / $micron + $halo_x, [$core xMax] / $micron) - max([$box xMin] / $micron - $halo_x, [$core xMin] / $micron)}]
    set height [expr {min([$box yMax] / $micron + $halo_y, [$core yMax] / $micron) - max([$box yMin] / $micron - $halo_y, [$core yMin] / $micron)}]
    set keep_outs [expr {$keep_outs + $width * $height}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set spacers [expr {$spacers + $size}]
  } else {
    set cells [expr {$cells + $size}]
  }
}
set core_area [area $core]
if {$core_area <= 0} {
  error "[$block getName] has no core area"
}

# REPORT
set utilization [expr {($cells + $macros) / $core_area}]
set free [expr {$cells / ($core_area - $keep_outs)}]
puts [format "standard cells %.1f um2, macros %.1f um2 (%.1f um2 with keep-outs of %.2f x %.2f um), fill and decap %.1f um2 left out, core %.1f um2" \
  $cells $macros $keep_outs $halo_x $halo_y $spacers $core_area]
puts [format "cells over the area that macros and keep-outs leave free: %.1f%%" [expr {100 * $free}]]
set off [expr {$utilization - $target}]
set verdict [expr {abs($off) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "%s utilization of %s%s: %.1f%% (cells and macros over the core), target %.0f%%, %+.1f points (tolerance %.0f)" \
  $verdict [$block getName] [expr {$routed ? "" : " (not routed)"}] [expr {100 * $utilization}] [expr {100 * $target}] \
  [expr {100 * $off}] [expr {100 * $tolerance}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
