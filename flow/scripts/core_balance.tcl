# CORE TREE BALANCE
# Sign-off holds the registers at ports to the mean arrival of all of a
# clock's sinks, within 5% of the period (50.9 ps). The strip and the core
# (meter, scheduler, register bus, test control) hang on trees behind two
# muxes, and the tree builder left the core tree about 90 ps ahead of the
# strip: in run 14, routed at SS, the core tree's 1,869 sinks had a mean
# arrival of 0.804 ns (the meter's 1,057 flops at 0.78 ns), the strip's
# 1,632 sinks 0.898 ns, so that the mean of all sinks (0.845 ns) sat up to
# 98 ps before the strip's port registers, and 355 of 582 were over.
#
# The core tree is therefore delayed towards the middle of the port
# registers' arrivals. Each round walks the tree from the mux down and puts
# delay buffers at the input of every highest branch under which every
# group of flops still arrives more than half a buffer early, as many as
# the least early of them can take (one a round took 24 rounds and still
# fell short, trial 15d, where branches with no flops below them took a
# buffer every round); a branch with a late group below it is passed
# down to its parts. It runs twice in the tree step: on the placed
# estimate (top_clock_balance.tcl), and then on the parasitics of a global
# route of the tree (top_post_cts.tcl), where it may also take out a delay
# buffer of the first pass at the top of a branch under which every group
# arrives more than half a buffer late. On the placed
# estimate alone the core tree came out 46 ps after the middle at global
# route in one trial (15b) and 76 ps before it in another (15c). Delaying whole
# branches rather than each leaf keeps the count of buffers low (a trial
# that delayed each leaf on its own put 991 buffers on 141 leaves). The
# register bus's registers that launch into the partitions' configuration
# pins keep their clock (CHAMOIS_CORE_HELD): delayed with the rest, the
# address into partition 1 missed setup by 11.1 ps at global route, and by
# 66.9 ps in shift mode into partition 0 (trial 15b). The partitions'
# return paths gain the delay as hold margin to repair.
proc chamois_branch_input {inst} {
  set cell [[$inst getMaster] getName]
  if {[string match BUF* $cell]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $cell]} {
    return [$inst findITerm CLK]
  }
  return ""
}

proc chamois_branch_output {inst} {
  set cell [[$inst getMaster] getName]
  return [$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]]
}

# The smallest and the largest earliness on a net (target minus a group's
# mean arrival) of the flops on it and of every branch below it; each
# branch's are kept in ::chamois_early and ::chamois_late. Dummy loads of
# the tree builder drive nothing and count for nothing. Held registers count
# as on time.
proc chamois_net_earliness {net target} {
  set early Inf
  set late -Inf
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set input [chamois_branch_input $inst]
    if {$input ne "" && $input eq $iterm} {
      set below [[chamois_branch_output $inst] getNet]
      if {$below eq "NULL"} {
        continue
      }
      lassign [chamois_net_earliness $below $target] branch branch_late
      set ::chamois_early([$inst getName]) $branch
      set ::chamois_late([$inst getName]) $branch_late
      set early [expr {min($early, $branch)}]
      set late [expr {max($late, $branch_late)}]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
      lappend flops $iterm
    }
  }
  if {[llength $flops]} {
    set group [expr {$target - [chamois_mean_arrival $flops]}]
    set early [expr {min($early, $group)}]
    set late [expr {max($late, $group)}]
  }
  foreach flop $flops {
    foreach pattern $::env(CHAMOIS_CORE_HELD) {
      if {[string match $pattern [[$flop getInst] getName]]} {
        set early [expr {min($early, 0.0)}]
        set late [expr {max($late, 0.0)}]
      }
    }
  }
  return [list $early $late]
}

# Delay buffers at every highest branch below the net whose earliness is
# over half a buffer, as many as its smallest earliness holds; returns the
# count.
proc chamois_delay_branches {net} {
  set inserted 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set input [chamois_branch_input $inst]
    if {$input eq "" || $input ne $iterm || ![info exists ::chamois_early([$inst getName])]} {
      continue
    }
    set early $::chamois_early([$inst getName])
    # A branch with no flops below it (dummy loads only) is left alone.
    if {$early == Inf} {
      continue
    }
    if {$early > $::env(CHAMOIS_CLOCK_DELAY_PS) / 2.0} {
      # As many buffers as the branch's least early group can take
      set count [expr {int(($early + $::env(CHAMOIS_CLOCK_DELAY_PS) / 2.0) / $::env(CHAMOIS_CLOCK_DELAY_PS))}]
      for {set n 0} {$n < $count} {incr n} {
        chamois_insert_delay $iterm core_delay
      }
      incr inserted $count
    } else {
      incr inserted [chamois_delay_branches [[chamois_branch_output $inst] getNet]]
    }
  }
  return $inserted
}

# One delay buffer of an earlier pass taken out at every highest branch that
# is such a buffer and under which every group is over half a buffer late;
# returns the count.
proc chamois_undelay_branches {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set input [chamois_branch_input $inst]
    if {$input eq "" || $input ne $iterm || ![info exists ::chamois_late([$inst getName])]} {
      continue
    }
    set output [[chamois_branch_output $inst] getNet]
    if {$::chamois_late([$inst getName]) == -Inf} {
      continue
    }
    if {[string match core_delay_* [$inst getName]] && $::chamois_late([$inst getName]) < -$::env(CHAMOIS_CLOCK_DELAY_PS) / 2.0} {
      foreach load [$output getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    } else {
      incr removed [chamois_undelay_branches $output]
    }
  }
  return $removed
}

# The balance, on the parasitics named (placement or global_routing); with
# removal, delay buffers of an earlier pass may be taken out.
proc chamois_balance_core {parasitics removal} {
  set block [ord::get_db_block]
  set core_mux [$block findInst u_test_control/u_core_clock_mux/u_mux]
  set strip_mux [$block findInst u_test_control/u_strip_clock_mux/u_mux]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match tx_* [$bterm getName]] || [string match rx_* [$bterm getName]] || [string match cancel_* [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  set port_clocks [chamois_port_registers $ports]
  set added 0
  set removed 0
  set rounds 0
  for {set round 0} {$round < 24} {incr round} {
    estimate_parasitics -$parasitics
    set arrivals [lmap clock $port_clocks {chamois_arrival $clock}]
    set target [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
    set core_sinks [chamois_clock_sinks [$core_mux findITerm Y]]
    set both [concat $core_sinks [chamois_clock_sinks [$strip_mux findITerm Y]]]
    if {$round == 0} {
      set core_before [chamois_mean_arrival $core_sinks]
      set mean_before [chamois_mean_arrival $both]
    }
    array unset ::chamois_early
    array unset ::chamois_late
    set root [[$core_mux findITerm Y] getNet]
    chamois_net_earliness $root $target
    set inserted [chamois_delay_branches $root]
    set taken 0
    if {$removal} {
      set taken [chamois_undelay_branches $root]
    }
    incr added $inserted
    incr removed $taken
    incr rounds
    if {$inserted == 0 && $taken == 0} {
      break
    }
  }
  utl::report [format "CHAMOIS tree (%s): core tree mean %.1f ps before and %.1f ps after, %d delay buffers put in and %d taken out in %d rounds; strip port registers %.1f to %.1f ps, mean of both trees' sinks %.1f ps before and %.1f ps after" \
    $parasitics $core_before [chamois_mean_arrival $core_sinks] $added $removed $rounds \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean_before [chamois_mean_arrival $both]]
}

# ENTRY BALANCE
# The whole core tree delayed at one place: delay buffers on the core
# mux's functional input, so that the core's sinks keep their skew among
# themselves and shift mode, which enters the mux on its other input, keeps
# its own balance. Trial 15i (the branch balance above, with the register
# bus's launching registers held) left the register bus's leaves 200 ps
# ahead of the register port's delayed leaf at the fast corner, and its
# global route's hold repair started at -177 ps on the register port's read
# data. Buffers go in while the mean of both trees' sinks is more than half
# of what one buffer moves it below the middle of the strip's port
# registers; returns the count.
proc chamois_balance_core_entry {parasitics} {
  set block [ord::get_db_block]
  set core_mux [$block findInst u_test_control/u_core_clock_mux/u_mux]
  set strip_mux [$block findInst u_test_control/u_strip_clock_mux/u_mux]
  set entry [$core_mux findITerm B2]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match tx_* [$bterm getName]] || [string match rx_* [$bterm getName]] || [string match cancel_* [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  set port_clocks [chamois_port_registers $ports]
  set core_sinks [chamois_clock_sinks [$core_mux findITerm Y]]
  set both [concat $core_sinks [chamois_clock_sinks [$strip_mux findITerm Y]]]
  set share [expr {double([llength $core_sinks]) / [llength $both]}]
  set added 0
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -$parasitics
    set arrivals [lmap clock $port_clocks {chamois_arrival $clock}]
    set target [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
    set mean [chamois_mean_arrival $both]
    if {$round == 0} {
      set core_before [chamois_mean_arrival $core_sinks]
      set mean_before $mean
    }
    if {$target - $mean <= $share * $::env(CHAMOIS_CLOCK_DELAY_PS) / 2.0} {
      break
    }
    chamois_insert_delay $entry core_delay
    incr added
  }
  utl::report [format "CHAMOIS tree (%s): %d delay buffers on the core mux's functional input; core tree mean %.1f ps before and %.1f ps after (%d of %d sinks); strip port registers %.1f to %.1f ps, mean of both trees' sinks %.1f ps before and %.1f ps after" \
    $parasitics $added $core_before [chamois_mean_arrival $core_sinks] [llength $core_sinks] [llength $both] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean_before $mean]
  return $added
}
