# SCAN ENABLE TREE
# The top's scan enable reaches about 3,600 scan flops, most of them along
# the 650 um strip. The placed repair buffers such a net from its far end
# back and left it as a chain: in run 14 the strip's last flops sat behind 55
# buffers in series, about 5 ns from the port at SS, and two register-port
# flops in the west column hung on a strip buffer 88 um away, with 494 ps of
# slew at their SE pins. With the core tree delayed to the strip (trial 15b),
# shift mode then missed setup by 93 ps on the strip's SE pins, within the
# two tester cycles that the scan enable has.
#
# Here the buffers below the scan enable's input buffer are taken out and a
# tree is built in their place: the sinks are split in two along the longer
# side of their box, at the median, and each half again, until a group holds
# at most CHAMOIS_SE_GROUP sinks within CHAMOIS_SE_SPAN_UM; each group gets a
# buffer at its centre. Above the groups the same split gives a tree of up to
# four branches a node, with a buffer at the centre of each node's branches.
# Inverters are not passed through: an inverter's input counts as a sink.
# The buffers are legalised, and the repair that follows sizes them and
# buffers the longest wires.

proc chamois_se_centre {points} {
  set n [llength $points]
  set x [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double($n))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 2}]] / double($n))}]
  return [list $x $y]
}

# Halves of a list of {object x y} at the median of the longer side
proc chamois_se_halves {points} {
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc chamois_se_span {points} {
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# A buffer at (x, y) that drives the given input pins; returns {inst x y}
proc chamois_se_buffer {iterms x y} {
  set block [ord::get_db_block]
  set master $::chamois_se_master
  set index [incr ::chamois_se_count]
  while {[$block findInst se_tree_$index] ne "NULL"} {
    set index [incr ::chamois_se_count]
  }
  set buffer [odb::dbInst_create $block $master se_tree_$index]
  set net [odb::dbNet_create $block se_tree_net_$index]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return [list [$buffer findITerm A] $x $y]
}

# The tree over a list of sinks {iterm x y}; returns the top buffer's input
# as {iterm x y}
proc chamois_se_node {points} {
  set limit [expr {$::env(CHAMOIS_SE_SPAN_UM) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $points] <= $::env(CHAMOIS_SE_GROUP) && [chamois_se_span $points] <= $limit} {
    lassign [chamois_se_centre $points] x y
    return [chamois_se_buffer [lmap p $points {lindex $p 0}] $x $y]
  }
  set branches {}
  foreach half [chamois_se_halves $points] {
    if {[llength $half] > $::env(CHAMOIS_SE_GROUP) || [chamois_se_span $half] > $limit} {
      foreach quarter [chamois_se_halves $half] {
        lappend branches [chamois_se_node $quarter]
      }
    } else {
      lappend branches [chamois_se_node $half]
    }
  }
  lassign [chamois_se_centre $branches] x y
  return [chamois_se_buffer [lmap b $branches {lindex $b 0}] $x $y]
}

proc chamois_scan_enable_tree {port} {
  set block [ord::get_db_block]
  set ::chamois_se_master [[ord::get_db] findMaster $::env(CHAMOIS_SE_BUFFER)]
  set ::chamois_se_count 0
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "CHAMOIS scan enable: no port $port"
  }
  # The root: the port's input buffer, if it has one
  set root [$bterm getNet]
  set loads [lmap iterm [$root getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set root [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  # Sinks below the root, through buffers, which are removed
  set sinks {}
  set removed 0
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
        continue
      }
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  # Take the old buffers out; their output nets go with them.
  set doomed_nets {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend doomed_nets $output
        }
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  foreach net $doomed_nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
  set top [chamois_se_node $sinks]
  [lindex $top 0] connect $root
  utl::report "CHAMOIS scan enable: [llength $sinks] sinks of [$root getName], $removed buffers taken out, $::chamois_se_count put in a tree"
}
