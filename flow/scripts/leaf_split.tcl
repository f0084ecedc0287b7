# WIDE LEAVES
# Along the 11.88 um strip the tree builder makes leaves that run far along
# it: run 12c's clknet_leaf_15_strip_clk drove 17 flops over 127.8 um of the
# strip from one BUFx12, and gave them 166.7 ps of clock slew at TT (limit
# 60). Asking for tighter clusters widened them (run 13d). Here a leaf whose
# sinks spread over more than CHAMOIS_LEAF_SPAN_UM is cut along its longer
# side into runs of about that length: the leaf buffer moves to the middle
# of the first run, and each other run gets a buffer of the same kind, fed
# from the same net, in its middle. Every part stays one buffer below the
# same branch, so the leaves keep their level; the legaliser places the new
# buffers afterwards.
proc chamois_split_leaves {span_um} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set limit [expr {$span_um * $micron}]
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set driver [$output getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {max($dx, $dy)}]
    if {$span <= $limit} {
      continue
    }
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sinks [lsort -integer -index $index $sinks]
    set parts [expr {int(ceil(double($span) / $limit))}]
    set parts [expr {min($parts, [llength $sinks])}]
    set per [expr {double([llength $sinks]) / $parts}]
    set master [$driver getMaster]
    for {set part 0} {$part < $parts} {incr part} {
      set group [lrange $sinks [expr {int(round($part * $per))}] [expr {int(round(($part + 1) * $per)) - 1}]]
      if {[llength $group] == 0} {
        continue
      }
      set gx [expr {round(([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]) / double([llength $group]))}]
      set gy [expr {round(([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]]) / double([llength $group]))}]
      set x [expr {$gx - [$master getWidth] / 2}]
      set y [expr {$gy - [$master getHeight] / 2}]
      if {$part == 0} {
        $driver setLocation $x $y
        continue
      }
      set name "[$driver getName]_split$part"
      set buffer [odb::dbInst_create $block $master $name]
      set part_net [odb::dbNet_create $block "[$net getName]_split$part"]
      $part_net setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$input getNet]
      [$buffer findITerm Y] connect $part_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $part_net
      }
      incr added
    }
    incr split
    utl::report [format "CHAMOIS tree: %s over %.1f um cut into %d parts" [$net getName] [expr {double($span) / $micron}] $parts]
  }
  utl::report "CHAMOIS tree: $split leaves wider than $span_um um cut, $added leaf buffers added"
}
