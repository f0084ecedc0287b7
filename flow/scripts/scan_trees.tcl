# Clock tracing and chain walking by odb, for scan insertion and its check.

# Flops on a free-running clock stay off the chains (plan, scan mode): the
# scan-mode bit with its copy on reg_clk, its reset synchroniser, the capture
# controllers, and the register side's reset synchroniser, which runs on the
# free reg_clk because it opens the reg_clk capture gate.
set ::scan_exclusions {
  u_test_control/scan_mode$*
  u_test_control/u_scan_mode_sync/*
  u_test_control/u_test_reset_sync/*
  u_test_control/u_core_capture/*
  u_test_control/u_register_capture/*
  u_test_control/u_register_reset_sync/*
}

proc scan_excluded {name} {
  foreach pattern $::scan_exclusions {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_is_flop {inst} {
  regexp {^(S?DF|DFF)} [[$inst getMaster] getName]
}

proc scan_is_latch {inst} {
  regexp {^D[HL]Lx} [[$inst getMaster] getName]
}

# First stage of a two-flop synchroniser
proc scan_is_sync_first {inst} {
  string match {*_sync/meta$*} [$inst getName]
}

# Cells that pass a signal on unchanged or inverted
proc scan_is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc scan_is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# DRIVER
# The output pin that drives a net, or its input port: {iterm obj},
# {bterm obj} or {}.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {}
}

proc scan_input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# CLOCK TRACE
# Follows a clock pin back through buffers, inverters, clock gates and clock
# muxes. The result is a dict: tree is the clock mux that the pin hangs from
# (or the port, with no mux), shift the port that clocks the pin while the
# muxes select their shift input. The result is kept for each net, because
# finding the driver of a clock net means a pass over thousands of pins.
set ::scan_clock_cache {}
proc scan_clock {iterm} {
  set start [$iterm getNet]
  if {[dict exists $::scan_clock_cache $start]} {
    return [dict get $::scan_clock_cache $start]
  }
  set clock [scan_clock_trace $start]
  dict set ::scan_clock_cache $start $clock
  return $clock
}

proc scan_clock_trace {net} {
  set tree ""
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq {}} {
      break
    }
    lassign $driver kind object
    if {$kind eq "bterm"} {
      set port [$object getName]
      if {$tree eq ""} {
        set tree $port
      }
      return [dict create tree $tree shift $port]
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[scan_is_repeater $inst]} {
      set net [scan_input_net $inst A]
    } elseif {[string match ICG* $master]} {
      set net [scan_input_net $inst CLK]
    } elseif {[string match AO22* $master]} {
      set shift [scan_clock [$inst findITerm A2]]
      if {$tree eq ""} {
        set tree [$inst getName]
      }
      return [dict create tree $tree shift [dict get $shift shift]]
    } else {
      return [dict create tree "?[$inst getName]" shift none]
    }
  }
  return [dict create tree none shift none]
}

# Ports that clock a level's chains in shift mode: the shift clocks at the
# top, the clock port in a partition.
proc scan_shift_clock {block clock} {
  set shift [dict get $clock shift]
  if {[$block findBTerm {shift_clk[0]}] ne "NULL"} {
    return [string match {shift_clk\[*\]} $shift]
  }
  return [expr {$shift eq "clk"}]
}

# CHAIN WALK
# Everything that a net reaches through buffers and inverters: scan inputs
# of flops, lockup latches and scan_out ports. Each entry is
# {kind object inversions}.
proc scan_reach {net {inversions 0} {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 40} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {$pin eq "D" && [scan_is_latch $inst] && [string match scan_lockup* [$inst getName]]} {
      lappend found [list lockup $inst $inversions]
    } elseif {[scan_is_repeater $inst]} {
      set step [expr {$inversions + [scan_is_inverter $inst]}]
      set output [[$inst findITerm Y] getNet]
      lappend found {*}[scan_reach $output $step [expr {$depth + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  return $found
}

proc scan_output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walks one chain from its scan_in port. The result is a dict with the
# elements in order ({kind inst}), the inversions on the way, the port it
# reaches, and an error if it stops, forks or loops.
proc scan_walk {block index} {
  set head [$block findBTerm "scan_in\[$index\]"]
  set chain [dict create elements {} inversions 0 tail "" error ""]
  if {$head eq "NULL"} {
    dict set chain error "no port scan_in\[$index\]"
    return $chain
  }
  set net [$head getNet]
  set seen {}
  while {1} {
    set next [scan_reach $net]
    if {[llength $next] != 1} {
      set where [expr {[dict size $seen] ? [[lindex [dict get $chain elements] end 1] getName] : "scan_in\[$index\]"}]
      if {[llength $next] == 0} {
        dict set chain error "stops after $where"
      } else {
        dict set chain error "forks after $where into [llength $next] branches"
      }
      return $chain
    }
    lassign [lindex $next 0] kind object inversions
    dict incr chain inversions $inversions
    if {$kind eq "port"} {
      dict set chain tail [$object getName]
      return $chain
    }
    set name [$object getName]
    if {[dict exists $seen $name]} {
      dict set chain error "loops back to $name"
      return $chain
    }
    dict set seen $name 1
    dict lappend chain elements [list $kind $object]
    if {$kind eq "flop"} {
      dict incr chain inversions [expr {[$object findITerm QN] ne "NULL"}]
    }
    set net [scan_output_net $object]
  }
}
