# Holds a placed level and its flow settings to the floorplan targets.
# Usage: LEVEL=chamois_chain ODB=placed.odb openroad -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]

# TARGETS
# Halos, pin sides and limits as in the flow notes. The sizes follow the
# netlist, by the same derivation as the floorplan step.
source $root/flow/scripts/floorplan_size.tcl
set targets {
  chamois_chain {
    utilization {core 0.60}
    halo {2.16 1.08}
    macros {
      u_history/u_macro fakeram7_64x256
      u_weight0/u_macro fakeram_32x46
      u_weight1/u_macro fakeram_32x46
      u_factor0/u_macro fakeregfile_128x64
      u_factor1/u_macro fakeregfile_128x64
      u_factor2/u_macro fakeregfile_128x64
    }
    flush east
    pin_layer M5
    supply_pin_layer M6
    scan_chains 4
  }
  chamois {
    utilization {free 0.60}
    halo {2.16 1.08}
    macros {
      u_chain0 chamois_chain
      u_chain1 chamois_chain
      u_chain2 chamois_chain
      u_chain3 chamois_chain
      u_chain4 chamois_chain
      u_chain5 chamois_chain
      u_chain6 chamois_chain
      u_chain7 chamois_chain
    }
    flush row
    channel 6.0
    pin_layer {M5 M4}
    supply_pin_layer M9
    scan_chains 34
  }
}
if {![dict exists $targets $level]} {
  puts "check_floorplan: no targets for level $level"
  exit 2
}
set target [dict get $targets $level]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

# LISTED MISSES
# A row of the pending list keyed floorplan holds the partition netlist's fit
# in the frozen outline open. The fit is then printed as a miss, and the row
# fails once the netlist fits again.
set pending $root/signoff/pending
if {[info exists ::env(PENDING)]} {
  set pending $::env(PENDING)
}
set fit_listed 0
set handle [open $pending]
foreach line [split [read $handle] \n] {
  if {[lindex [regexp -inline -all {\S+} $line] 0] eq "floorplan"} {
    set fit_listed 1
  }
}
close $handle

# SETTINGS
# Plain 'export NAME = value' lines of the level's flow configuration.
set settings {}
set config [open $root/flow/$level/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set limits {}
set section ""
set toml [open $root/signoff/$level.limits.toml]
foreach line [split [read $toml] \n] {
  if {[regexp {^\[(.+)\]} $line -> section]} continue
  if {$section eq "routing" && [regexp {^(\w+)\s*=\s*"(\w+)"} $line -> key value]} {
    dict set limits $key $value
  }
}
close $toml

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global micron
  return [expr {$value / $micron}]
}

# DIE
# A partition's size follows the standard-cell area of its netlist, which its
# floorplan step keeps in the block, and the top's follows the partition.
set die [$block getDieArea]
set core [$block getCoreArea]
foreach name {DIE_AREA CORE_AREA CORE_UTILIZATION} {
  if {[dict exists $settings $name]} {
    fail "$name is set, so the size does not follow the netlist"
  }
}
lassign [dict get $target halo] halo_x halo_y
if {$level eq "chamois_chain"} {
  set recorded [odb::dbDoubleProperty_find $block chamois_cell_area]
  set flops [odb::dbIntProperty_find $block chamois_flops]
  if {$recorded eq "NULL" || $flops eq "NULL"} {
    fail "the block has no record of its synthesised cell area and flops"
    set partition {width 0 height 0}
  } else {
    set areas [netlist_areas $halo_x $halo_y]
    set partition [partition_floorplan [$recorded getValue] [$flops getValue] [dict get $areas blocked]]
    pass [format "synthesised cells %.0f um2 with %d flops, grown by %.1f%%, core of %.0f um2 needed" \
      [$recorded getValue] [$flops getValue] [expr {100 * [dict get $partition growth]}] [dict get $partition core_needed]]
    set fit [format "the frozen outline's core of %.0f um2 is smaller than the %.0f um2 that the netlist needs" \
      [dict get $partition core] [dict get $partition core_needed]]
    if {[dict get $partition fits] && $fit_listed} {
      fail "the pending list holds the fit open, but the netlist fits the frozen outline"
    } elseif {![dict get $partition fits] && $fit_listed} {
      puts "MISS $fit (listed in the pending list)"
    } elseif {![dict get $partition fits]} {
      fail $fit
    }
  }
  set width [dict get $partition width]
  set height [dict get $partition height]
  set top [top_floorplan $width $height]
} else {
  set master [[$block findInst u_chain0] getMaster]
  set top [top_floorplan [um [$master getWidth]] [um [$master getHeight]]]
  set width [dict get $top width]
  set height [dict get $top height]
}
if {abs([um [$die dx]] - $width) > 0.001 || abs([um [$die dy]] - $height) > 0.001} {
  fail "die is [um [$die dx]] x [um [$die dy]] um, the floorplan has $width x $height"
} else {
  pass "die $width x $height um"
}
set margin $chamois_margin
if {abs([um [$core xMin]] - $margin) > 0.001 || abs([um [$core yMin]] - $margin) > 0.001 ||
    abs([um [expr {[$die xMax] - [$core xMax]}]] - $margin) > 0.001 || abs([um [expr {[$die yMax] - [$core yMax]}]] - $margin) > 0.001} {
  fail "core is not $margin um inside the die"
}
set aspect [expr {[dict get $top width] / [dict get $top height]}]
if {$aspect < 1.9 || $aspect > 2.1} {
  fail [format "the block is %.3f x %.3f um, not about 2:1" [dict get $top width] [dict get $top height]]
} else {
  pass [format "block %.3f x %.3f um (%.2f:1)" [dict get $top width] [dict get $top height] $aspect]
}

# UTILIZATION
# A partition counts cells and macros over its core, as the placer leaves
# them. The top, whose core the partitions nearly fill, counts its cells over
# the core that the partitions leave free.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [dict get $target utilization] basis limit
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$basis eq "core"} {
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
} else {
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
}
if {$utilization > $limit} {
  fail [format "utilization %.3f of the %s area over %.2f" $utilization $basis $limit]
} else {
  pass [format "utilization %.3f of the %s area (at most %.2f)" $utilization $basis $limit]
}

# MACROS
set before $failures
set expected [dict get $target macros]
if {[llength $macros] != [dict size $expected]} {
  fail "[llength $macros] macros, the floorplan has [dict size $expected]"
}
set grid [$tech getManufacturingGrid]
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![dict exists $expected $name]} {
    fail "macro $name is not in the floorplan"
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $expected $name]} {
    fail "$name is a [[$inst getMaster] getName], not a [dict get $expected $name]"
  }
  if {[$inst getOrient] ne "R0"} {
    fail "$name is turned [$inst getOrient], so its pins do not face the logic"
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps $other"
    }
  }
  lappend boxes $name $box
  switch [dict get $target flush] {
    east {
      if {[um [expr {[$core xMax] - [$box xMax]}]] > 0.5} {
        fail "$name stands [um [expr {[$core xMax] - [$box xMax]}]] um off the east edge"
      }
      # Pins of the memories are on M4 tracks only from a 2.16 um grid.
      if {abs(fmod([um [$box yMin]], 2.16)) > 0.001 && abs(fmod([um [$box yMin]], 2.16) - 2.16) > 0.001} {
        fail "$name is off the 2.16 um macro grid"
      }
    }
    row {
      if {[$box yMin] != [[[$block findInst u_chain0] getBBox] yMin]} {
        fail "$name is out of the partition row"
      }
    }
  }
}
if {[dict get $target flush] eq "row"} {
  set previous ""
  foreach index {0 1 2 3 4 5 6 7} {
    set box [[$block findInst u_chain$index] getBBox]
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      if {$gap < [dict get $target channel] - 0.001} {
        fail "channel west of u_chain$index is $gap um"
      }
    }
    set previous $box
  }
}
if {$failures == $before} {
  pass "[llength $macros] macros in place, fixed and in R0"
}

# KEEP-OUTS
foreach key {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} value [list $halo_x $halo_y] {
  if {![dict exists $settings $key] || abs([dict get $settings $key] - $value) > 0.001} {
    fail "$key differs from the keep-out of $value um"
  }
}
set covered 0
foreach {name box} $boxes {
  foreach blockage [$block getBlockages] {
    set keep_out [$blockage getBBox]
    if {![$blockage isSoft] &&
        [um [$keep_out xMin]] <= max([um [$box xMin]] - $halo_x, [um [$core xMin]]) + 0.001 &&
        [um [$keep_out yMin]] <= max([um [$box yMin]] - $halo_y, [um [$core yMin]]) + 0.001 &&
        [um [$keep_out xMax]] >= min([um [$box xMax]] + $halo_x, [um [$core xMax]]) - 0.001 &&
        [um [$keep_out yMax]] >= min([um [$box yMax]] + $halo_y, [um [$core yMax]]) - 0.001} {
      incr covered
      break
    }
  }
}
if {$covered != [llength $boxes] / 2} {
  fail "[expr {[llength $boxes] / 2 - $covered}] macros lack a placement blockage over their keep-out"
} else {
  pass "placement blockages cover every keep-out of $halo_x x $halo_y um"
}

# Before legalisation the placer leaves a few cells and its new buffers
# overlapping the blockages: those count only once the placement is legal.
suppress_message DPL 6
suppress_message DPL 33
set legal [expr {![catch {check_placement} message]}]
unsuppress_message DPL 6
unsuppress_message DPL 33
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach {name box} $boxes {
    if {[um [$cell xMax]] > [um [$box xMin]] - $halo_x + 0.001 && [um [$cell xMin]] < [um [$box xMax]] + $halo_x - 0.001 &&
        [um [$cell yMax]] > [um [$box yMin]] - $halo_y + 0.001 && [um [$cell yMin]] < [um [$box yMax]] + $halo_y - 0.001} {
      lappend intruders "[$inst getName] near $name"
    }
  }
}
if {![llength $intruders]} {
  pass "no cell within a keep-out"
} elseif {$legal} {
  fail "[llength $intruders] cells within keep-outs, such as [lrange $intruders 0 2]"
} else {
  puts "note [llength $intruders] cells overlap keep-outs before legalisation"
}

# PINS
proc edge {pin} {
  global die
  set box [$pin getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc side_of {level name} {
  if {$level eq "chamois_chain"} { return south }
  if {[regexp {^(tx|rx|cancel)_} $name]} { return south }
  return west
}
set misplaced 0
set positions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  set pins [$bterm getBPins]
  if {$type eq "POWER" || $type eq "GROUND"} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne [dict get $target supply_pin_layer]} {
          fail "supply pin $name on [[$box getTechLayer] getName]"
          incr misplaced
          break
        }
      }
    }
    continue
  }
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    incr misplaced
    continue
  }
  set pin [lindex $pins 0]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  set side [edge $pin]
  if {$side ne [side_of $level $name]} {
    fail "port $name is on the $side edge"
    incr misplaced
  }
  if {$layer ni [dict get $target pin_layer]} {
    fail "port $name is on $layer"
    incr misplaced
  }
  dict set positions $name [um [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]]
}
if {$misplaced == 0} {
  pass "[dict size $positions] signal ports on their edges and layers"
}

# Groups of a chain follow each other from west to east.
proc span {positions pattern} {
  set xs {}
  dict for {name x} $positions {
    if {[string match $pattern $name]} { lappend xs $x }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
if {$level eq "chamois_chain"} {
  set order {{rx_*} {cancel_*} {txb_*} clk {adapt_*} {cfg_*} {scan_*}}
  set east 0.0
  set previous ""
  foreach group $order {
    lassign [span $positions $group] west group_east
    if {$west < $east} {
      fail "ports $group start west of $previous"
    }
    set east $group_east
    set previous $group
  }
} else {
  set east 0.0
  foreach chain {0 1 2 3 4 5 6 7} {
    set low [expr {24 * $chain}]
    set high [expr {24 * $chain + 23}]
    set xs {}
    foreach bus {tx_data rx_data cancel_data} {
      foreach bit [lsort -integer -decreasing [lmap i [lsearch -all -inline [dict keys $positions] "$bus\\\[*"] {regsub {.*\[(\d+)\]} $i {\1}}]] {
        if {$bit >= $low && $bit <= $high} { lappend xs [dict get $positions "$bus\[$bit\]"] }
      }
    }
    if {[tcl::mathfunc::min {*}$xs] < $east} {
      fail "sample pins of chain $chain are not east of chain [expr {$chain - 1}]"
    }
    set east [tcl::mathfunc::max {*}$xs]
  }
}

# ROUTING LAYERS
set top_layer [dict get $limits top_layer]
set top_supply [dict get $limits top_supply_layer]
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], sign-off allows $top_layer"
} else {
  pass "signal routing up to $top_layer"
}
set highest 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set limit_level [[$tech findLayer $top_supply] getRoutingLevel]
if {$highest != $limit_level} {
  fail "supply grid reaches routing level $highest, sign-off has $top_supply"
} else {
  pass "supply grid up to $top_supply"
}

# SCAN
set scan_in [llength [lsearch -all [dict keys $positions] {scan_in*}]]
set scan_out [llength [lsearch -all [dict keys $positions] {scan_out*}]]
set chains [dict get $target scan_chains]
if {$scan_in != $chains || $scan_out != $chains || ![dict exists $positions scan_enable]} {
  fail "scan ports: $scan_in in, $scan_out out, the plan has $chains chains and an enable"
} else {
  pass "$chains scan chains have their ports"
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$floating == 0} {
  pass "every supply pin is on its net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid of $net is not in one piece: $message"
  } else {
    pass "grid of $net is in one piece"
  }
}

if {$failures} {
  puts "check_floorplan: $level FAILED, $failures problems"
  exit 1
}
puts "check_floorplan: $level passed"
