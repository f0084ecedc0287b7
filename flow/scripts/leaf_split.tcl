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
#
# The tree builder's own repair of long clock wires puts wire buffers
# (wire*, max_length*) below a leaf buffer, and the sinks behind them
# escaped the cut: in run 14a, clknet_leaf_15_strip_clk reached flops from x = 184.7 to
# 627.7 um through two such buffers, and the five behind the first had 195
# ps of clock slew at SS on the global route's wires. The cut therefore
# takes the leaf's sinks through those buffers, which it removes, and it
# groups the sinks by position, so that no run spans more than the limit
# (the runs of equal count left clknet_leaf_3_strip_clk over 67.5 um). The
# branch nets that feed the new leaf buffers are then repaired for length.
#
# Only the leaves whose names match the pattern are cut (the top's
# configuration, CHAMOIS_LEAF_SPLIT). On the global route's parasitics at
# SS, cutting every tree left no clock pin over 60 ps (run 14d; the strip
# tree alone, run 14e: 10 pins up to 82.8 ps on the core register tree),
# but moved the core register tree's leaves away from their branches: the
# register port's leaf came 142.7 ps behind a buffer of the length repair,
# and shift mode, where the register and core trees share shift_clk[3],
# missed hold by up to 73 ps (run 14e: 55.4 ps, run 14a without the new cut:
# 27.2 ps). Clock slew has no later repair; shift-mode hold is left to a
# repair on the routed database.

proc chamois_leaf_sinks {net removed_name} {
  upvar 1 $removed_name removed
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {([string match wire* [$inst getName]] || [string match max_length* [$inst getName]]) && $output ne "NULL" && [$output getNet] ne "NULL" &&
        [string match BUF* [[$inst getMaster] getName]]} {
      lappend removed $inst
      lappend sinks {*}[chamois_leaf_sinks [$output getNet] removed]
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc chamois_split_leaves {span_um pattern} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set limit [expr {$span_um * $micron}]
  set split 0
  set added 0
  set unbuffered 0
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} {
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
    set removed {}
    set sinks {}
    foreach iterm [chamois_leaf_sinks $net removed] {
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
    if {$span <= $limit && [llength $removed] == 0} {
      continue
    }
    # The wire buffers go, and their sinks hang on the leaf net again.
    foreach inst $removed {
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr unbuffered
    }
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sinks [lsort -integer -index $index $sinks]
    set groups {}
    set group {}
    foreach sink $sinks {
      if {[llength $group] > 0 && [lindex $sink $index] - [lindex $group 0 $index] > $limit} {
        lappend groups $group
        set group {}
      }
      lappend group $sink
    }
    lappend groups $group
    set parts [llength $groups]
    set master [$driver getMaster]
    for {set part 0} {$part < $parts} {incr part} {
      set group [lindex $groups $part]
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
  utl::report "CHAMOIS tree: $split leaves wider than $span_um um cut, $added leaf buffers added, $unbuffered wire buffers below leaves removed"
  estimate_parasitics -placement
  # CHAMOIS_CLOCK_WIRE_UM, when set, bounds every clock wire's length. The
  # core tree's branch buffers can sit 90 um east of the west column and
  # feed its leaves over one net: in trial 16c clknet_3_2_1_core_clk_regs ran
  # from (97.5, 94.0) um to seven column leaves and one at x = 184.8 um, and
  # the column leaf at its far end took 175 ps at FF for its input edge, so
  # that the register port's read data missed hold by 58 ps against the
  # register bus before any repair, and the global route's hold repair
  # crawled on the column's endpoints. Bounded at 80 um (34 buffers on 26 nets) or
  # 120 um (15 on 14), that leaf took 19 to 22 ps and the path met hold.
  if {[env_var_exists_and_non_empty CHAMOIS_CLOCK_WIRE_UM]} {
    repair_clock_nets -max_wire_length $::env(CHAMOIS_CLOCK_WIRE_UM)
  } else {
    repair_clock_nets
  }
}
