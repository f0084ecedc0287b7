# Delay buffers in front of clock pins, to balance branches that the tree
# builder cannot see as one tree: the leaves of the strip's port registers,
# the register tree against the core tree in shift mode, and, when it is
# switched on, the core tree against the strip's port registers.
set block [ord::get_db_block]
source $::env(CHAMOIS_FLOW)/scripts/clock_tools.tcl


# PARTITION CLOCK PINS
# Each partition's clock comes from its own mux through a single-sink net that
# the tree builder leaves alone, and repair left up to 170 ps of slew at the
# partition's pin (run 11, FF). The partition's views are timed with a sharp
# edge, so its tree then ran late against them, and flat timing missed hold
# by 119 ps on the register writes into partition 4 where the top's own view
# showed 44. A clock buffer just south of each partition's pin restores the
# edge.
set micron [$block getDbUnitsPerMicron]
set pin_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set keep_outs [lmap blockage [$block getBlockages] {$blockage getBBox}]
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock [$inst findITerm clk]
  set box [$clock getBBox]
  set buffer [odb::dbInst_create $block $pin_master [$inst getName]_clock_pin]
  set net [odb::dbNet_create $block [$inst getName]_clock_pin_net]
  $net setSigType CLOCK
  set y [[$inst getBBox] yMin]
  foreach keep_out $keep_outs {
    if {[$keep_out xMin] <= [$box xMin] && [$keep_out xMax] >= [$box xMax]} {
      set y [expr {min($y, [$keep_out yMin])}]
    }
  }
  set y [expr {$y - [$pin_master getHeight]}]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2 - [$pin_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$clock getNet]
  $clock disconnect
  $clock connect $net
  [$buffer findITerm Y] connect $net
  incr pin_buffers
}
utl::report "CHAMOIS tree: a clock buffer in front of each of $pin_buffers partition clock pins"

# SHIFT CLOCK ENTRY
# Every clock mux takes its shift clock from a port and its functional clock
# from the capture gates. Hold is repaired in functional mode, so in shift
# mode each mux's shift input must arrive as far behind its functional input
# as at the other muxes on the same shift clock (run 11: partition 1's
# cancelled slices missed hold into the strip by 160 ps in shift mode alone).
# The muxes that enter early get delay buffers on their shift input. Probe
# clocks on the shift clock ports time those inputs, since the functional
# constraints hold the selects.
set muxes {}
foreach inst [$block getInsts] {
  if {[string match u_test_control/*clock_mux*/u_mux [$inst getName]]} {
    lappend muxes $inst
  }
}
set register_mux [$block findInst u_test_control/u_register_clock_mux/u_mux]
set core_mux [$block findInst u_test_control/u_core_clock_mux/u_mux]
for {set port 0} {$port < 4} {incr port} {
  create_clock -name chamois_shift_probe$port -period 5000 [get_ports "shift_clk\[$port\]"]
  set_propagated_clock [get_clocks chamois_shift_probe$port]
}
estimate_parasitics -placement
set groups {}
foreach mux $muxes {
  if {$mux eq $register_mux} {
    continue
  }
  set net [[$mux findITerm A2] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || ![regexp {shift_clk\[(\d)\]} [[lindex [$net getBTerms] 0] getName] -> port]} {
    utl::error FLW 921 "CHAMOIS tree: no shift clock port found behind [$mux getName]/A2"
  }
  dict lappend groups $port $mux
}
set entry_added 0
dict for {port members} $groups {
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set offsets {}
    foreach mux $members {
      dict set offsets [$mux getName] [expr {[chamois_arrival [$mux findITerm A2]] - [chamois_arrival [$mux findITerm B2]]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $offsets]]
    set inserted 0
    foreach mux $members {
      if {$latest - [dict get $offsets [$mux getName]] > $::env(CHAMOIS_CLOCK_DELAY_PS)} {
        chamois_insert_delay [$mux findITerm A2] shift_delay
        incr inserted
      }
    }
    if {$round == 0} {
      set text [join [lmap {name offset} $offsets {format "%s %.1f" [file tail [file dirname $name]] $offset}] ", "]
      utl::report "CHAMOIS tree: shift_clk$port enters [llength $members] muxes, shift behind functional input by $text ps"
    }
    incr entry_added $inserted
    if {$inserted == 0} {
      break
    }
  }
}
utl::report "CHAMOIS tree: $entry_added delay buffers on shift inputs"

# REGISTER TREE IN SHIFT MODE
# In shift mode the register mux passes shift_clk[3] like the core mux, but the
# register tree behind it is far shorter than the core tree (run 11 at SS:
# reg_rdata at 0.28 ns against a mean of 0.64 ns, and hold misses of up to
# 495 ps from the register port into its synchronisers). Buffers on the
# register mux's shift input delay that tree in shift mode only, until the
# mean arrivals of the two trees meet. With the core tree delayed to the
# strip, 40 buffers left it 75.6 ps short (run 15a), hence up to 64. The
# core tree's balance below, when switched on, comes after this, so the
# register tree is then short in shift mode by what it adds.
set core_sinks [chamois_clock_sinks [$core_mux findITerm Y]]
set register_sinks [chamois_clock_sinks [$register_mux findITerm Y]]
set added 0
while 1 {
  estimate_parasitics -placement
  set core [expr {[chamois_arrival [$core_mux findITerm A2]] + [chamois_mean_arrival $core_sinks] \
    - [chamois_arrival [$core_mux findITerm Y]]}]
  set register [expr {[chamois_arrival [$register_mux findITerm A2]] + [chamois_mean_arrival $register_sinks] \
    - [chamois_arrival [$register_mux findITerm Y]]}]
  if {$added == 0} {
    set start [expr {$core - $register}]
  }
  if {$core - $register < $::env(CHAMOIS_CLOCK_DELAY_PS) / 2.0 || $added >= 64} {
    break
  }
  chamois_insert_delay [$register_mux findITerm A2] shift_delay
  incr added
}
for {set port 0} {$port < 4} {incr port} {
  delete_clock [get_clocks chamois_shift_probe$port]
}
utl::report [format "CHAMOIS tree: %d delay buffers on the register mux's shift input, register tree %.1f ps behind the core tree before, %.1f ps after (%d and %d sinks)" \
  $added $start [expr {$core - $register}] [llength $register_sinks] [llength $core_sinks]]

# STRIP PORT REGISTERS
# The strip's port registers span the whole die, and the tree builder left
# their leaves 70 ps apart at TT (run 11, the western leaves late). Leaves
# ahead of the latest get delay buffers at their input until every leaf's
# mean arrival is within one buffer of it.
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match tx_* [$bterm getName]] || [string match rx_* [$bterm getName]] || [string match cancel_* [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
set leaves {}
foreach clock [chamois_port_registers $ports] {
  set driver [[$clock getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict lappend leaves [[$driver getInst] getName] $clock
  }
}
set port_registers 0
dict for {leaf clocks} $leaves {
  incr port_registers [llength $clocks]
}
set balance_added 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set means {}
  dict for {leaf clocks} $leaves {
    dict set means $leaf [chamois_mean_arrival $clocks]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  if {$round == 0} {
    set spread_before [expr {$latest - $earliest}]
  }
  set inserted 0
  dict for {leaf mean} $means {
    if {$latest - $mean > $::env(CHAMOIS_CLOCK_DELAY_PS)} {
      chamois_insert_delay [[$block findInst $leaf] findITerm A] strip_delay
      incr inserted
    }
  }
  incr balance_added $inserted
  if {$inserted == 0} {
    break
  }
}
utl::report [format "CHAMOIS tree: %d strip port registers on %d leaves, leaf spread %.1f ps before and %.1f ps after %d delay buffers" \
  $port_registers [dict size $leaves] $spread_before [expr {$latest - $earliest}] $balance_added]

# CORE TREE
# With CHAMOIS_CORE_BALANCE set, the core tree is delayed towards the
# strip's port registers in post_cts.tcl, once the constraints have been
# read again (core_balance.tcl).
source $::env(CHAMOIS_FLOW)/scripts/core_balance.tcl
