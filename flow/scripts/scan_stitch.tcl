# Scan chains stitched in placement order between the level's scan ports.
source $::env(CHAMOIS_FLOW)/scripts/scan_trees.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Splits flops into groups of equal size by one coordinate and orders each
# group in a serpentine along the other: bins of PITCH along the axis, every
# other bin walked backwards across it. Even groups go up the axis and odd
# groups come back down, so that a chain of two groups starts and ends at
# the same end.
proc scan_order {insts groups pitch} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set along [expr {$height >= $width ? 1 : 0}]
  set across [expr {1 - $along}]
  set points {}
  foreach inst $insts x $xs y $ys {
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index [expr {$across + 1}] $points]
  set count [llength $points]
  set ordered {}
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $count / $groups}]
    set last [expr {($group + 1) * $count / $groups - 1}]
    set keyed {}
    foreach point [lrange $points $first $last] {
      set bin [expr {[lindex $point [expr {$along + 1}]] / $pitch}]
      set position [lindex $point [expr {$across + 1}]]
      if {$bin % 2} {
        set position [expr {-$position}]
      }
      if {$group % 2} {
        set bin [expr {-$bin}]
      }
      lappend keyed [list [lindex $point 0] $bin $position]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lappend ordered [lmap point $keyed {lindex $point 0}]
  }
  return $ordered
}

# The flops of one clock tree in location order, one clock net after the
# other. Interleaved, the chain passed between gated branches of the tree at
# almost every flop, and about 1,000 of the 1,674 endpoints that needed hold
# buffers after the tree were scan inputs (run 12b).
proc scan_order_by_clock {insts pitch} {
  set nets {}
  foreach inst $insts {
    dict lappend nets [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  foreach name [lsort [dict keys $nets]] {
    lappend order {*}[concat {*}[scan_order [dict get $nets $name] 2 $pitch]]
  }
  return $order
}

proc scan_flavour {inst} {
  regsub {.*_ASAP7_75t_} [[$inst getMaster] getName] {}
}

proc scan_place_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A segment before a lockup must not end on the first stage of a
# synchroniser: such a last flop trades places with the one before it.
proc scan_sync_last {insts} {
  set last [expr {[llength $insts] - 1}]
  if {$last > 0 && [scan_is_sync_first [lindex $insts $last]]} {
    set insts [lreplace $insts $last-1 $last [lindex $insts $last] [lindex $insts $last-1]]
  }
  return $insts
}

# Position of a shift clock's rising edge in the tester cycle
proc scan_phase {shift} {
  if {![regexp {\[(\d+)\]} $shift -> phase]} {
    return 0
  }
  return $phase
}

# A segment is {shift tree flops}. The later shift clock leads, then the
# larger tree.
proc scan_segment_order {a b} {
  set phase [expr {[scan_phase [lindex $b 0]] - [scan_phase [lindex $a 0]]}]
  if {$phase != 0} {
    return $phase
  }
  expr {[llength [lindex $b 2]] - [llength [lindex $a 2]]}
}

proc scan_length {parts} {
  set length 0
  foreach part $parts {
    incr length [llength [lindex $part 2]]
  }
  return $length
}

# RESET
# A chain must end on a flop that the reset sets, so that scan_out is known
# once the reset ends. The reset ports are held low and the constants carried
# through the registers that pass the reset on through buffers and inverters
# alone (synchronisers and registered copies). OpenSTA then propagates them
# through the logic, and a flop with a constant on its D pin is reset. The
# constants are taken off again afterwards.
proc scan_reset_source {inst} {
  set net [scan_input_net $inst D]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq {}} {
      break
    }
    lassign $driver kind object
    if {$kind eq "bterm"} {
      return [$object getName]
    }
    set source [$object getInst]
    if {![scan_is_repeater $source]} {
      return [$source getName]
    }
    set net [scan_input_net $source A]
  }
  return ""
}

proc scan_constant {name pin} {
  set value [sta::pin_sim_logic_value [sta::find_pin $name/$pin]]
  expr {$value eq "0" || $value eq "1" ? $value : ""}
}

proc scan_reset_flops {block} {
  set ports {}
  foreach name {rst_n reg_rst_n} {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend ports $name
    }
  }
  set_case_analysis 0 [get_ports $ports]
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      dict set flops [$inst getName] [scan_reset_source $inst]
    }
  }

  set carriers {}
  set held {}
  set found 1
  while {$found} {
    set found 0
    dict for {name source} $flops {
      if {[dict exists $carriers $name] || ($source ni $ports && ![dict exists $carriers $source])} {
        continue
      }
      set value [scan_constant $name D]
      if {$value eq ""} {
        continue
      }
      dict set carriers $name 1
      set output [sta::find_pin $name/QN]
      sta::set_case_analysis_cmd $output [expr {1 - $value}]
      lappend held $output
      set found 1
    }
  }

  set reset {}
  foreach name [dict keys $flops] {
    if {[scan_constant $name D] ne ""} {
      dict set reset $name 1
    }
  }
  foreach pin $held {
    sta::unset_case_analysis_cmd $pin
  }
  unset_case_analysis [get_ports $ports]
  return $reset
}

# Each chain ends on the reset flop nearest its scan_out port, taken out of
# the location order. A synchroniser's first stage never qualifies.
proc scan_reset_tail {block index flops reset} {
  set box [[$block findBTerm "scan_out\[$index\]"] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tail ""
  foreach inst $flops {
    if {![dict exists $reset [$inst getName]] || [scan_is_sync_first $inst]} {
      continue
    }
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$tail eq "" || $distance < $nearest} {
      set tail $inst
      set nearest $distance
    }
  }
  if {$tail eq ""} {
    utl::error FLW 936 "no flop that can end chain $index is reset"
  }
  return $tail
}

# UNDO
# A second run on the same database starts again from the plain netlist.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup* [$inst getName]]} {
    set net [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    lappend scan_flops $inst
  }
}

# GROUPS
# A partition has four chains on its clock. At the top, chain 32 starts with
# the strip's flops on shift_clk[1] and chain 33 with those of the core and
# register trees on shift_clk[3], in segments for each clock tree.
set top [expr {[$block findBTerm {shift_clk[0]}] ne "NULL"}]
set top_chains {shift_clk[1] 32 shift_clk[3] 33}
set segments {}
foreach inst $scan_flops {
  set clock [scan_clock [$inst findITerm CLK]]
  set shift [dict get $clock shift]
  if {!$top} {
    dict lappend segments all $inst
  } elseif {[dict exists $top_chains $shift]} {
    dict lappend segments [list [dict get $top_chains $shift] $shift [dict get $clock tree]] $inst
  } else {
    utl::error FLW 933 "[$inst getName] shifts on $shift, which clocks no chain of the top"
  }
}

set reset [scan_reset_flops $block]
set chains {}
if {$top} {
  dict for {key part} $segments {
    lassign $key index shift tree
    dict lappend chains $index [list $shift $tree $part]
  }
  # The tail comes from the last segment.
  dict for {index parts} $chains {
    set parts [lsort -command scan_segment_order $parts]
    set tail [scan_reset_tail $block $index [lindex $parts end 2] $reset]
    lset parts end 2 [lsearch -all -inline -not -exact [lindex $parts end 2] $tail]
    set parts [lmap part $parts {
      lreplace $part 2 2 [scan_order_by_clock [lindex $part 2] [expr {4 * $row_height}]]
    }]
    lset parts end 2 [concat [lindex $parts end 2] [list $tail]]
    dict set chains $index $parts
  }

  # BALANCE
  # shift_clk[1] rises first in the tester cycle. A strip flop behind a
  # shift_clk[3] flop takes its bit at the next cycle's edge, but a
  # shift_clk[3] flop behind a strip flop would take the bit launched in the
  # same cycle. So chain 33 hands the head of its first segment, in location
  # order, to the head of chain 32.
  set donor [lindex [dict get $chains 33] 0]
  lassign $donor shift tree flops
  set moved [expr {([scan_length [dict get $chains 33]] - [scan_length [dict get $chains 32]]) / 2}]
  set moved [expr {min($moved, [llength $flops] - 1)}]
  if {$moved > 0 && [scan_phase $shift] > [scan_phase [lindex [dict get $chains 32] 0 0]]} {
    dict set chains 33 [lreplace [dict get $chains 33] 0 0 [list $shift $tree [lrange $flops $moved end]]]
    dict set chains 32 [linsert [dict get $chains 32] 0 [list $shift $tree [lrange $flops 0 $moved-1]]]
  }
} else {
  set flops [dict get $segments all]
  set tails {}
  for {set index 0} {$index < 4} {incr index} {
    set tail [scan_reset_tail $block $index $flops $reset]
    set flops [lsearch -all -inline -not -exact $flops $tail]
    lappend tails $tail
  }
  set groups [scan_order $flops 8 $row_height]
  for {set index 0} {$index < 4} {incr index} {
    set chain [concat [lindex $groups [expr {2 * $index}]] [lindex $groups [expr {2 * $index + 1}]] [list [lindex $tails $index]]]
    dict set chains $index [list [list clk clk $chain]]
  }
}

# STITCH
foreach index [lsort -integer [dict keys $chains]] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set span 0
  set lockups {}
  set parts [dict get $chains $index]
  set count 0

  # HEAD
  # A buffer beside the first flop takes the port's net, so that the port
  # meets a buffer before any logic, as at every other input.
  set first [lindex [scan_sync_last [lindex $parts 0 2]] 0]
  set name scan_head_$index
  set head [$block findInst $name]
  if {$head eq "NULL"} {
    set head [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_[scan_flavour $first]] $name]
    [$head findITerm A] connect $net
    [$head findITerm Y] connect [odb::dbNet_create $block ${name}_y]
  }
  set net [[$head findITerm Y] getNet]
  scan_place_beside $head $first

  # LOCKUPS
  # A latch on the launching flop's clock net starts each further segment: a
  # DLL within one shift clock, a DHL from shift_clk[3] to shift_clk[1].
  # shift_clk[3] falls as shift_clk[1] rises, so a DLL there would open at the
  # edge at which the strip flop samples it, while the DHL closes on the bit.
  foreach part $parts {
    lassign $part shift tree flops
    set flops [scan_sync_last $flops]
    if {$count > 0} {
      set launch $last
      if {$shift eq $launch_shift} {
        set latch DLLx1
      } elseif {[scan_phase $launch_shift] > [scan_phase $shift]} {
        set latch DHLx1
      } else {
        utl::error FLW 937 "chain $index would pass from $launch_shift to $shift, which rises later in the tester cycle"
      }
      set name scan_lockup_${index}_[llength $lockups]
      set lockup [odb::dbInst_create $block [$db findMaster ${latch}_ASAP7_75t_[scan_flavour $launch]] $name]
      scan_place_beside $lockup $launch
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$lockup findITerm Q] connect $net
      lappend lockups "$length ([$launch getName], $latch)"
    }
    foreach inst $flops {
      if {$length > 0} {
        lassign [$last getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set span [expr {$span + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_qn]
        $output connect $net
      }
      set last $inst
      incr length
    }
    set launch_shift $shift
    incr count
  }

  # TAIL
  # The RTL ties scan_out low. The tie goes, and a buffer beside the last
  # flop drives the port in its place.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tail [$port getNet]
  while {1} {
    set driver [scan_driver $tail]
    if {$driver eq {} || [lindex $driver 0] ne "iterm"} {
      break
    }
    set inst [[lindex $driver 1] getInst]
    if {[string match scan_tail* [$inst getName]] || ![scan_is_repeater $inst]} {
      break
    }
    set tail [[$inst findITerm A] getNet]
  }
  if {[llength [$tail getITerms]] + [llength [$tail getBTerms]] > 2} {
    utl::error FLW 934 "scan_out\[$index\] shares its net [$tail getName] with other loads"
  }
  set name scan_tail_$index
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    if {$driver ne {}} {
      set tie [[lindex $driver 1] getInst]
      if {![string match TIELO* [[$tie getMaster] getName]]} {
        utl::error FLW 935 "scan_out\[$index\] is driven by [$tie getName], not by a tie"
      }
      odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_[scan_flavour $last]] $name]
    [$buffer findITerm Y] connect $tail
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  scan_place_beside $buffer $last
  set span [format %.0f [expr {double($span) / [$block getDbUnitsPerMicron]}]]
  puts "CHAMOIS scan: chain $index has $length flops and $span um between them[if {[llength $lockups]} {string cat ", lockup after flop " [join $lockups {, }]}], ends on [$last getName]"
}
