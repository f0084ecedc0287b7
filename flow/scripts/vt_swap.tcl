# Threshold-voltage ECO on the routed and extracted top (vt-top).
#
# The ASAP7 cells of one function and drive come in three threshold
# voltages (R, L and SL, slowest to fastest) with the same outline, pins and
# metal: only their implant layers differ. A cell replaced by its twin of
# another threshold voltage therefore keeps every wire of the routed
# database valid, and the extraction of that database still describes it.
# This stage reads the ECO's routed database (CHAMOIS_VT_FROM) and the
# extraction that the ECO's route wrote of it (5_route_eco_after.spef), one
# mode's constraints (CHAMOIS_VT_SDC), and swaps threshold voltages for:
#
# - slew: the driver of a pin over CHAMOIS_VT_SLEW_PERCENT of the slew limit
#   becomes faster, one step at a time;
# - port skew: a register on a port path whose clock arrives more than
#   CHAMOIS_VT_PORT_SKEW_PS after the mean of its clock's port registers at
#   the slow corner has the clock buffers above it made faster, leaf first,
#   while the largest distance from the mean falls;
# - setup: the cells on a path with less than CHAMOIS_VT_SETUP_PS of slack
#   at the slow corner become faster, one at a time, while the hold slack
#   through each stays at least CHAMOIS_VT_HOLD_PS;
# - hold: the cells on a path with less than CHAMOIS_VT_HOLD_PS of slack at
#   the fast corner become slower, while the setup slack through each stays
#   at least CHAMOIS_VT_SETUP_PS and its output slew under the slew target.
#
# It adds, moves and resizes nothing, so no net is routed again. Run 25's top
# sign-off failed on one ECO hold buffer's slew, on setup of 21 input paths
# that carry chains of hold buffers, on 3 hold endpoints in shift mode and on
# one port register's clock arrival (runs/signoff_9409aa7.rst).
#
# Each mode is one session, and each session reads the one before it. A
# swap made for one mode is kept by the later ones: CHAMOIS_VT_LOCKS, a file
# in the results folder, lists every swapped cell with its direction, and a
# later pass never swaps a listed cell the other way.
source $::env(SCRIPTS_DIR)/load.tcl
proc chamois_vt_env {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}
foreach name {CHAMOIS_VT_FROM CHAMOIS_VT_TO CHAMOIS_VT_SDC CHAMOIS_VT_TAG} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 941 "CHAMOIS vt: $name is not set"
  }
}
set vt_tag $::env(CHAMOIS_VT_TAG)
set setup_target [chamois_vt_env CHAMOIS_VT_SETUP_PS 5]
set hold_target [chamois_vt_env CHAMOIS_VT_HOLD_PS 5]
set slew_percent [chamois_vt_env CHAMOIS_VT_SLEW_PERCENT 90]
set skew_target [chamois_vt_env CHAMOIS_VT_PORT_SKEW_PS 40]
set spef $::env(RESULTS_DIR)/[chamois_vt_env CHAMOIS_VT_SPEF 5_route_eco_after.spef]
set locks_file $::env(RESULTS_DIR)/[chamois_vt_env CHAMOIS_VT_LOCKS 5_route_vt_locks.txt]
if {![file exists $spef]} {
  utl::error FLW 942 "CHAMOIS vt: no extraction $spef"
}
set ::clock_tree_built 1

# As in the ECO (eco.tcl, CONSTRAINTS AFTER PARASITICS), the constraints are
# read once the parasitics are in place, since the port budgets choose their
# reference register then.
set bare_sdc $::env(RESULTS_DIR)/5_route_vt_bare.sdc
set bare [open $bare_sdc w]
puts $bare "# No constraint: vt_swap.tcl reads its constraints after the parasitics."
close $bare
load_design $::env(CHAMOIS_VT_FROM) [file tail $bare_sdc]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
# Every net with wires is annotated; a net without wires here would be one
# that the ECO's route left open.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    utl::error FLW 943 "CHAMOIS vt: net [$net getName] has no wires"
  }
}
read_sdc $::env(CHAMOIS_VT_SDC)
set_propagated_clock [all_clocks]
source $::env(CHAMOIS_FLOW)/scripts/report_slack.tcl
source $::env(CHAMOIS_FLOW)/scripts/slew_size.tcl

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set slew_limit [sta::max_slew_check_limit]
if {$slew_limit <= 0} {
  utl::error FLW 944 "CHAMOIS vt: no slew limit found"
}
set slew_target [expr {$slew_limit * $slew_percent / 100.0}]

# LOCKS
set locks [dict create]
if {[file exists $locks_file]} {
  set handle [open $locks_file r]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(faster|slower) (\S+)$} $line -> direction name]} {
      utl::error FLW 945 "CHAMOIS vt: unread line in $locks_file: $line"
    }
    dict set locks $name $direction
  }
  close $handle
}
set swaps {}

# THRESHOLD VOLTAGES
set vt_order {R L SL}
set barred_patterns [chamois_vt_env DONT_USE_CELLS {}]

# The twin of INST one step faster (STEP 1) or slower (STEP -1), or "".
proc chamois_vt_twin {inst step} {
  set name [get_property $inst ref_name]
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} {
    return ""
  }
  set index [expr {[lsearch -exact $::vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[lindex $::vt_order $index]
  foreach pattern $::barred_patterns {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# Swap INST one step (1 faster, -1 slower); returns the old cell's name or
# "" when no swap is allowed.
proc chamois_vt_swap {inst step} {
  set name [get_full_name $inst]
  set direction [expr {$step > 0 ? "faster" : "slower"}]
  if {[dict exists $::locks $name] && [dict get $::locks $name] ne $direction} {
    return ""
  }
  set twin [chamois_vt_twin $inst $step]
  if {$twin eq ""} {
    return ""
  }
  set old [get_property $inst ref_name]
  replace_cell $inst $twin
  return $old
}

proc chamois_vt_keep {inst old step reason} {
  set name [get_full_name $inst]
  set direction [expr {$step > 0 ? "faster" : "slower"}]
  dict set ::locks $name $direction
  lappend ::swaps [list $name $old [get_property $inst ref_name] $reason]
  utl::report "CHAMOIS vt_$::vt_tag: $name $old to [get_property $inst ref_name] ($reason)"
}

# A standard cell (not a partition, a memory or a port)
proc chamois_vt_cell_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return ""
  }
  set inst [get_cells -quiet -of_objects $pin]
  if {$inst eq ""} {
    return ""
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $inst ref_name]]} {
    return ""
  }
  return $inst
}

# The data path's cells of a path end, endpoint first: each cell whose output
# pin lies on the path, up to and with the launching register.
proc chamois_vt_path_cells {pins} {
  set cells {}
  foreach pin [lrange $pins 1 end] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      break
    }
    set inst [chamois_vt_cell_of $pin]
    if {$inst eq ""} {
      continue
    }
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      break
    }
    if {[get_property $pin direction] eq "output"} {
      lappend cells [list $inst [chamois_vt_pin_name $pin]]
    }
  }
  return $cells
}

# The pin whose slack stands for the path end: the endpoint, or for an
# output port the pin that drives it (the timer's properties are read on
# instance pins only).
proc chamois_vt_end_pin {pins} {
  if {[string first / [get_full_name [lindex $pins 0]]] < 0} {
    return [lindex $pins 1]
  }
  return [lindex $pins 0]
}

# The name of a pin on its cell
proc chamois_vt_pin_name {pin} {
  set name [get_full_name $pin]
  return [string range $name [expr {[string last / $name] + 1}] end]
}

# The pin of INST whose name is NAME (looked up again after each swap, which
# may give the instance new pins)
proc chamois_vt_inst_pin {inst name} {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[chamois_vt_pin_name $pin] eq $name} {
      return $pin
    }
  }
  return ""
}

proc chamois_vt_pin_slack {pin min_max} {
  return [get_property $pin slack_$min_max]
}

# SLEW
proc chamois_vt_slew {} {
  set_max_transition $::slew_target [current_design]
  set fixed 0
  for {set round 1} {$round <= 2} {incr round} {
    lassign [chamois_slew_violators] pins unused
    set changed 0
    dict for {name slew} $pins {
      set pin [get_pins $name]
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      }
      if {[llength $driver] != 1} {
        continue
      }
      set inst [chamois_vt_cell_of $driver]
      if {$inst eq ""} {
        continue
      }
      set driver_name [chamois_vt_pin_name $driver]
      set before [get_property $driver slew_max]
      set old [chamois_vt_swap $inst 1]
      if {$old eq ""} {
        continue
      }
      set driver [chamois_vt_inst_pin $inst $driver_name]
      set pin [get_pins $name]
      set after [get_property $driver slew_max]
      if {$after >= $before} {
        replace_cell $inst $old
        continue
      }
      chamois_vt_keep $inst $old 1 [format "slew at %s %.1f to %.1f ps" $name $slew [get_property $pin slew_max]]
      incr changed
      incr fixed
    }
    if {!$changed} {
      break
    }
  }
  lassign [chamois_slew_violators] pins unused
  set_max_transition [expr {$::slew_limit * 1000.0}] [current_design]
  utl::report "CHAMOIS vt_$::vt_tag: slew, $fixed drivers faster, [dict size $pins] pins over the target of [format %.1f $::slew_target] ps after"
  dict for {name slew} $pins {
    utl::report "CHAMOIS vt_$::vt_tag: slew left $name at $slew"
  }
}

# PORT SKEW
# Registers on port paths: those whose data input a timed path from an input
# port reaches (scan inputs aside), and those that launch a timed path to an
# output port, in the pass's constraints; grouped by their clock.
proc chamois_vt_port_registers {} {
  set registers [dict create]
  set capture_pins {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend capture_pins [lindex [[$path_end path] pins] 0]
  }
  foreach pin $capture_pins {
    if {[string first / [get_full_name $pin]] < 0 || [chamois_vt_pin_name $pin] in {SE SI}} {
      continue
    }
    set inst [chamois_vt_cell_of $pin]
    if {$inst ne ""} {
      dict set registers [get_full_name $inst] $inst
    }
  }
  set launch_paths {}
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend launch_paths [[$path_end path] pins]
  }
  foreach path_pins $launch_paths {
    foreach pin [lrange $path_pins 1 end] {
      if {[string first / [get_full_name $pin]] < 0} {
        break
      }
      if {[get_property $pin is_register_clock]} {
        set inst [chamois_vt_cell_of $pin]
        if {$inst ne ""} {
          dict set registers [get_full_name $inst] $inst
        }
        break
      }
    }
  }
  set groups [dict create]
  dict for {name inst} $registers {
    set clock_pin [chamois_vt_inst_pin $inst CLK]
    if {$clock_pin eq ""} {
      continue
    }
    foreach clock [get_property $clock_pin clocks] {
      dict lappend groups [get_name $clock] $clock_pin
    }
  }
  return $groups
}

proc chamois_vt_spread {clock_pins} {
  set sum 0.0
  foreach pin $clock_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $clock_pins]}]
  set worst 0.0
  set worst_pin ""
  foreach pin $clock_pins {
    set distance [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_pin $pin
    }
  }
  return [list $mean $worst $worst_pin]
}

proc chamois_vt_port_skew {} {
  set groups [chamois_vt_port_registers]
  dict for {clock clock_pins} $groups {
    lassign [chamois_vt_spread $clock_pins] mean worst worst_pin
    utl::report [format "CHAMOIS vt_%s: clock %s, %d port registers, mean arrival %.1f ps, farthest %.1f ps (%s)" \
      $::vt_tag $clock [llength $clock_pins] $mean $worst [get_full_name $worst_pin]]
    set tried [dict create]
    for {set round 0} {$round < 20 && $worst > $::skew_target} {incr round} {
      if {[get_property $worst_pin arrival_max_rise] < $mean} {
        break
      }
      # the clock buffers above the late register, leaf first
      set swapped 0
      set pin $worst_pin
      for {set level 0} {$level < 6 && !$swapped} {incr level} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
          break
        }
        set inst [chamois_vt_cell_of $driver]
        if {$inst eq "" || ![string match BUF* [get_property $inst ref_name]]} {
          break
        }
        if {[dict exists $tried [get_full_name $inst]]} {
          set pin [chamois_vt_inst_pin $inst A]
          continue
        }
        dict set tried [get_full_name $inst] 1
        set old [chamois_vt_swap $inst 1]
        if {$old eq ""} {
          set pin [chamois_vt_inst_pin $inst A]
          continue
        }
        lassign [chamois_vt_spread $clock_pins] new_mean new_worst new_pin
        if {$new_worst >= $worst} {
          replace_cell $inst $old
          set pin [chamois_vt_inst_pin $inst A]
          continue
        }
        set pin [chamois_vt_inst_pin $inst A]
        chamois_vt_keep $inst $old 1 [format "port skew of clock %s %.1f to %.1f ps" $clock $worst $new_worst]
        lassign [list $new_mean $new_worst $new_pin] mean worst worst_pin
        set swapped 1
      }
      if {!$swapped} {
        break
      }
    }
    utl::report [format "CHAMOIS vt_%s: clock %s, farthest port register %.1f ps from the mean after (%s)" \
      $::vt_tag $clock $worst [get_full_name $worst_pin]]
  }
}

# SETUP AND HOLD
# STEP 1 makes the cells of setup paths faster, -1 those of hold paths
# slower. A swap stands if the path's endpoint gains and the other check
# through the cell keeps its target.
proc chamois_vt_paths {step} {
  if {$step > 0} {
    set min_max max
    set other min
    set scene slow
    set target $::setup_target
    set other_target $::hold_target
    set what setup
  } else {
    set min_max min
    set other max
    set scene fast
    set target $::hold_target
    set other_target $::setup_target
    set what hold
  }
  set swapped 0
  set given_up [dict create]
  for {set round 1} {$round <= 400} {incr round} {
    set ends [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $target -sort_by_slack]
    # The timer's path ends do not outlive a later query, so only the pins
    # of the chosen path are kept (a session that read them after a slack
    # query stopped in Path::vertex).
    set path_pins {}
    foreach end $ends {
      set pins [[$end path] pins]
      set end_name [get_full_name [lindex $pins 0]]
      if {![dict exists $given_up $end_name]} {
        set path_pins $pins
        break
      }
    }
    unset ends
    if {$path_pins eq {}} {
      break
    }
    set end_pin [chamois_vt_end_pin $path_pins]
    set path_cells [chamois_vt_path_cells $path_pins]
    set start [chamois_vt_pin_slack $end_pin $min_max]
    set gained 0
    foreach cell $path_cells {
      lassign $cell inst out_name
      set before [chamois_vt_pin_slack $end_pin $min_max]
      set old [chamois_vt_swap $inst $step]
      if {$old eq ""} {
        continue
      }
      set out_pin [chamois_vt_inst_pin $inst $out_name]
      set after [chamois_vt_pin_slack $end_pin $min_max]
      set other_slack [chamois_vt_pin_slack $out_pin $other]
      set ok [expr {$after > $before + 0.2 && $other_slack >= $other_target}]
      if {$ok && $step < 0 && [get_property $out_pin slew_max] > $::slew_target} {
        set ok 0
      }
      if {!$ok} {
        replace_cell $inst $old
        continue
      }
      chamois_vt_keep $inst $old $step [format "%s to %s %.1f to %.1f ps" $what $end_name $before $after]
      incr swapped
      set gained 1
      if {$after >= $target} {
        break
      }
    }
    set now [chamois_vt_pin_slack $end_pin $min_max]
    if {$now < $target} {
      dict set given_up $end_name 1
      utl::report [format "CHAMOIS vt_%s: %s to %s left at %.1f ps (from %.1f ps)" $::vt_tag $what $end_name $now $start]
    }
  }
  utl::report "CHAMOIS vt_$::vt_tag: $what, $swapped cells swapped, [dict size $given_up] endpoints left under [format %.1f $target] ps"
}

report_chamois_slack vt_before_$vt_tag
chamois_vt_slew
chamois_vt_port_skew
chamois_vt_paths 1
chamois_vt_paths -1
chamois_vt_slew
# The worst slack that the timer keeps across the swaps came out at -1,148 ps
# on a probe of the partition whose every path then met setup, so the
# delays and arrivals are found again for the report.
sta::delays_invalid
sta::arrivals_invalid
report_chamois_slack vt_after_$vt_tag
set_max_transition $slew_target [current_design]
lassign [chamois_slew_violators] pins unused
set_max_transition [expr {$slew_limit * 1000.0}] [current_design]
utl::report "CHAMOIS vt_$vt_tag: [llength $swaps] cells swapped, [dict size $pins] pins over the slew target after"

set handle [open $locks_file w]
dict for {name direction} $locks {
  puts $handle "$direction $name"
}
close $handle
set listing [open $::env(REPORTS_DIR)/5_vt_swaps_$vt_tag.txt w]
foreach swap $swaps {
  puts $listing [join $swap "\t"]
}
close $listing
orfs_write_db $::env(RESULTS_DIR)/$::env(CHAMOIS_VT_TO)
