set limit 12.0
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# PARTITIONS
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  dict set boxes [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $micron}}]
}
if {[dict size $boxes] < 2} {
  error "[$block getName] has [dict size $boxes] partitions placed"
}
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $micron}}] core_x0 core_y0 core_x1 core_y1

# GAPS
# Each side of a partition faces the nearest partition whose span overlaps
# it, else the core edge. The west column and the south strip are measured
# this way too, as the gap to the core edge.
proc overlaps {a0 a1 b0 b1} {
  return [expr {$a0 < $b1 - 1e-6 && $b0 < $a1 - 1e-6}]
}
set gaps {}
set failures 0
dict for {name box} $boxes {
  lassign $box x0 y0 x1 y1
  set facing [dict create west [list [expr {$x0 - $core_x0}] "core edge"] east [list [expr {$core_x1 - $x1}] "core edge"] \
    south [list [expr {$y0 - $core_y0}] "core edge"] north [list [expr {$core_y1 - $y1}] "core edge"]]
  dict for {other other_box} $boxes {
    if {$other eq $name} continue
    lassign $other_box u0 v0 u1 v1
    if {[overlaps $x0 $x1 $u0 $u1] && [overlaps $y0 $y1 $v0 $v1]} {
      puts "FAIL $name overlaps $other"
      incr failures
      continue
    }
    set candidates {}
    if {[overlaps $y0 $y1 $v0 $v1]} {
      lappend candidates west [expr {$x0 - $u1}] east [expr {$u0 - $x1}]
    }
    if {[overlaps $x0 $x1 $u0 $u1]} {
      lappend candidates south [expr {$y0 - $v1}] north [expr {$v0 - $y1}]
    }
    foreach {side gap} $candidates {
      if {$gap >= -1e-6 && $gap < [lindex [dict get $facing $side] 0]} {
        dict set facing $side [list $gap $other]
      }
    }
  }
  dict for {side found} $facing {
    lassign $found gap other
    if {$gap < -1e-6} {
      puts [format "FAIL %s lies %.3f um outside the core on its %s side" $name [expr {-$gap}] $side]
      incr failures
      continue
    }
    # Each channel between two partitions is reported once, from the west or south one.
    if {$other ne "core edge" && $side in {west south}} continue
    dict set gaps "$name $side" [list $gap $other]
  }
}

# REPORT
set widest 0.0
set widest_name ""
dict for {key found} $gaps {
  lassign $found gap other
  set status [expr {$gap <= $limit + 1e-6 ? "ok  " : "FAIL"}]
  if {$status eq "FAIL"} {
    incr failures
  }
  puts [format "%s %-20s %8.3f um to %s" $status $key $gap $other]
  if {$gap > $widest} {
    set widest $gap
    set widest_name $key
  }
}
set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "%s channels of %s: widest %.3f um (%s), limit %.1f um, %d gaps measured" \
  $verdict [$block getName] $widest $widest_name $limit [dict size $gaps]]
exit [expr {$failures == 0 ? 0 : 1}]
