# Slew repair by driver sizing, on the wires as they are (eco.tcl).
#
# The resizer's design repair finds slew violations on the extraction but
# sizes its fixes on its own estimate of each net, which puts the long top
# nets below the limit, so it leaves them as they are (trial 17b: the shift
# pass found 21 and changed none). Run 17's top had 35 pins over the 320 ps
# limit at SS, most of them at the output of an INVx1, INVx2 or BUFx2 that
# drives a long net into the strip, the west column or a partition. Here the
# timer's slews stand as found, on the annotated wires: every pin over the
# target (the limit times CHAMOIS_ECO_SLEW_SIZE percent) has the cell that
# drives its net replaced by the next larger cell of the same family,
# threshold voltage and pins, one step at a time, until no pin is over the target or
# no driver can grow. The wires keep their extraction: a larger driver
# changes only its own pin shapes, and its input pin's load on the net
# before it, which the next round reads.
#
# A driver that is a port, a partition or a memory, that is the largest of
# its kind already, or whose larger cell makes the slews on its own nets no
# better, is listed and left. The pins of the partitions and the top's ports
# carry no slew limit in the views, and are not counted here.
#
# WIRE-DOMINATED NETS
# A net whose far sinks sit behind kilohms of wire gains little from a
# larger driver, and the ECO routes every net of a resized cell again, which
# can leave those sinks slower than before. In run 20 (runs/signoff_4ed594b.rst)
# the step took the driver of a 31-sink net along the south strip from INVx4
# to INVx8, 319.1 to 279.7 ps at the far sinks on the old wires, and the new
# route put them at 322.6 ps. So where the worst sink of a net is more than a
# quarter of the target above the driver's own output, the sinks above the
# midpoint of the two move to a BUFx4 of the driver's threshold voltage at
# their centroid, and the driver is left as it is. On run 20's routed top
# this split that net and one other, and no slew pin was left after the
# ECO's route (runs/trials_slew_split.rst).
#
# chamois_slew_size PERCENT ROUNDS TAG: returns the number of cells resized
# and nets split.

# The pins over their limit, as the timer's report lists them, with the
# limit of the last. Pins of a partition or a memory and the top's ports
# have no limit of their own in the views: a limit set on the design for the
# target would list them too, and they are left out.
proc chamois_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  set limit ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line] || [string match "---*" $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin pin_limit slew slack]} {
      set object [get_pins -quiet $pin]
      if {$object eq ""} {
        continue
      }
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $object]] getMaster] isBlock]} {
        continue
      }
      dict set pins $pin $slew
      set limit $pin_limit
      continue
    }
    utl::error FLW 931 "CHAMOIS slew size: line of the slew report not read: $line"
  }
  return [list $pins $limit]
}

# The cell of the next larger drive strength in the same family (the name
# before its drive strength), with the same threshold voltage and pins, or
# "". The cells that the flow may not use (DONT_USE_CELLS) are left out.
proc chamois_slew_drive {drive} {
  # x2 is 2, xp5 0.5, x1p5 1.5; the f (fast) variant counts as its number
  set value [string map {p .} [string trimright $drive f]]
  if {[string index $value 0] eq "."} {
    set value 0$value
  }
  return $value
}

proc chamois_slew_next_cell {lib_cell} {
  set pattern {^([A-Z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_([A-Z]+)$}
  set name [get_name $lib_cell]
  if {![regexp $pattern $name -> family drive vt]} {
    return ""
  }
  set strength [chamois_slew_drive $drive]
  set ports [lsort [lmap port [get_lib_pins -of_objects $lib_cell] {get_name $port}]]
  set best ""
  set best_strength 0
  set best_area 0
  foreach other [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set other_name [get_name $other]
    if {![regexp $pattern $other_name -> other_family other_drive]} {
      continue
    }
    if {$other_family ne $family} {
      continue
    }
    set barred 0
    foreach barred_pattern $::env(DONT_USE_CELLS) {
      if {[string match $barred_pattern $other_name]} {
        set barred 1
      }
    }
    if {$barred} {
      continue
    }
    if {[lsort [lmap port [get_lib_pins -of_objects $other] {get_name $port}]] ne $ports} {
      continue
    }
    set other_strength [chamois_slew_drive $other_drive]
    set other_area [get_property $other area]
    if {$other_strength <= $strength} {
      continue
    }
    if {$best eq "" || $other_strength < $best_strength ||
        ($other_strength == $best_strength && $other_area < $best_area)} {
      set best $other_name
      set best_strength $other_strength
      set best_area $other_area
    }
  }
  return $best
}

# The worst slew on the signal nets of an instance, in and out.
proc chamois_slew_local {inst} {
  set worst 0
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      set slew [get_property $other slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Input pins with a target of their own (RULES, pairs of a pin pattern and
# a slew in the timer's units) that are over it, with their slews. Clock
# pins keep their tree's own limit.
proc chamois_slew_rule_pins {rules} {
  set pins {}
  foreach {pattern target} $rules {
    set matched [get_pins -quiet $pattern -filter "direction==input"]
    if {![llength $matched]} {
      utl::error FLW 932 "CHAMOIS slew size: no input pin matches $pattern"
    }
    foreach pin $matched {
      if {[llength [get_property $pin clocks]]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $target} {
        dict set pins [get_full_name $pin] $slew
      }
    }
  }
  return $pins
}

proc chamois_slew_sink_pins {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==input"]
}

proc chamois_slew_worst_sink {net} {
  set worst 0
  foreach sink [chamois_slew_sink_pins $net] {
    set slew [get_property $sink slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc chamois_slew_wire_dominated {driver net target} {
  set driver_slew [get_property $driver slew_max]
  return [expr {[chamois_slew_worst_sink $net] - $driver_slew > $target / 4.0}]
}

# Moves the far sinks of NET to a new buffer at their centroid; returns the
# new net, or "" if it left NET alone. A clock net, or one with fewer than
# two far sinks or no near one, is left to the sizing. The new net is not
# split again.
proc chamois_slew_split {driver net target name} {
  if {[llength [get_property $driver clocks]]} {
    return ""
  }
  set driver_slew [get_property $driver slew_max]
  set worst [chamois_slew_worst_sink $net]
  set midpoint [expr {($driver_slew + $worst) / 2.0}]
  set sinks [chamois_slew_sink_pins $net]
  set far {}
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $sink]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[get_property $sink slew_max] > $midpoint} {
      lappend far $sink
      lassign [$inst getLocation] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
  }
  if {[llength $far] < 2 || [llength $far] == [llength $sinks]} {
    return ""
  }
  set driver_cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $driver]]]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $driver_cell -> vt]} {
    return ""
  }
  set buffer_cell BUFx4_ASAP7_75t_$vt
  if {[get_lib_cells -quiet */$buffer_cell] eq ""} {
    return ""
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {$x / [llength $far] / $dbu}]
  set y [expr {$y / [llength $far] / $dbu}]
  set net_name [get_full_name $net]
  # Named here: left to the resizer, the new instance's name crashed
  # OpenROAD (signal 11 in makeNewInstName) on the first trial.
  insert_buffer -buffer_cell $buffer_cell -load_pins $far -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  # the resizer numbers both names
  set new_net [get_nets -of_objects [lindex $far 0]]
  set buffer [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction==output"]]
  set new_net [get_full_name $new_net]
  utl::report "CHAMOIS slew split: $net_name, [llength $far] of [llength $sinks] sinks to $buffer_cell [get_full_name $buffer] at [format {%.2f %.2f} $x $y] on $new_net, worst [format %.1f $worst], driver [format %.1f $driver_slew], target [format %.1f $target]"
  return $new_net
}

proc chamois_slew_size {percent rounds tag {rules {}} {always 0}} {
  lassign [chamois_slew_violators] pins unused
  set ruled [chamois_slew_rule_pins $rules]
  utl::report "CHAMOIS slew size$tag: [dict size $pins] pins over the limit and [dict size $ruled] over their own target before"
  # Unless ALWAYS, a pass with no pin over the limit changes nothing, as in
  # run 18, whose top met every slew item with it.
  if {!$always && ![dict size $pins] && ![dict size $ruled]} {
    return 0
  }
  # The limit of the most critical pin, which the libraries give every
  # standard cell's pins alike. Taken from the violators alone, a pass with
  # none over the limit had no target (trial 17e's shift pass).
  set limit [sta::max_slew_check_limit]
  if {$limit <= 0} {
    utl::error FLW 933 "CHAMOIS slew size: no slew limit found"
  }
  set target [expr {$limit * $percent / 100.0}]
  set_max_transition $target [current_design]
  set resized 0
  set split 0
  set split_nets {}
  set left {}
  set stuck {}
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [chamois_slew_violators] pins unused
    set pins [dict merge $pins [chamois_slew_rule_pins $rules]]
    if {![dict size $pins]} {
      break
    }
    set drivers {}
    set changed 0
    dict for {name slew} $pins {
      set pin [get_pins $name]
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
          dict set left $name "driven by a port"
          continue
        }
        # each net is split once, and its driver then sized if still needed
        set net_name [get_full_name $net]
        if {[dict exists $split_nets $net_name]} {
          if {[dict get $split_nets $net_name] == $round} {
            continue
          }
        } elseif {[chamois_slew_wire_dominated $driver $net $target]} {
          dict set split_nets $net_name $round
          set new_net [chamois_slew_split $driver $net $target chamois_slew_split${tag}_$split]
          if {$new_net ne ""} {
            dict set split_nets $new_net $round
            incr split
            incr changed
            continue
          }
        }
      }
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] $name
    }
    dict for {inst_name pin_name} $drivers {
      if {[dict exists $stuck $inst_name]} {
        continue
      }
      set inst [get_cells $inst_name]
      set lib_cell [get_lib_cells -of_objects $inst]
      if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        dict set left $pin_name "driven by the block $inst_name"
        continue
      }
      set next [chamois_slew_next_cell $lib_cell]
      if {$next eq ""} {
        dict set left $pin_name "[get_name $lib_cell] $inst_name is the largest of its kind"
        continue
      }
      # A larger cell loads the net before it: the change stands only if the
      # worst slew on the cell's own nets, in and out, falls.
      set before [chamois_slew_local $inst]
      replace_cell $inst $next
      set after [chamois_slew_local $inst]
      if {$after >= $before} {
        replace_cell $inst [get_name $lib_cell]
        dict set left $pin_name "[get_name $lib_cell] $inst_name: $next gave [format %.1f $after] against [format %.1f $before]"
        dict set stuck $inst_name 1
        continue
      }
      utl::report "CHAMOIS slew size$tag: round $round, $inst_name [get_name $lib_cell] to $next for $pin_name, worst slew on its nets [format %.1f $before] to [format %.1f $after]"
      incr changed
      incr resized
    }
    if {!$changed} {
      break
    }
  }
  lassign [chamois_slew_violators] pins unused
  set pins [dict merge $pins [chamois_slew_rule_pins $rules]]
  # No design limit was set before: a limit far above every library's stands
  # for none, so that the partitions' pins and the ports stay unchecked.
  set_max_transition [expr {$limit * 1000.0}] [current_design]
  utl::report "CHAMOIS slew size$tag: $resized cells resized, $split nets split, [dict size $pins] pins over their target after"
  dict for {name slew} $pins {
    set reason [expr {[dict exists $left $name] ? [dict get $left $name] : "still over after $rounds rounds"}]
    utl::report "CHAMOIS slew size$tag: left $name at $slew: $reason"
  }
  return [expr {$resized + $split}]
}
