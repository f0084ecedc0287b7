# Timing ECO on a routed database. Reads 5_route_routed.odb, the routed copy
# that the make target keeps, and writes 5_route.odb for the finishing steps.
#
# MODES
# The functional pass reads the flow's own constraints (5_route.sdc). A
# further pass may read another mode's constraints, copied into the results
# folder (CHAMOIS_ECO_SDC), from the database that the pass before it wrote
# (CHAMOIS_ECO_FROM); its files carry CHAMOIS_ECO_TAG in their names. The
# top runs a shift-mode pass after the functional one: shift-mode hold moved
# by tens of picoseconds between trials that changed only the tree (runs 14a,
# 14d and 14e), so it is repaired last, on the extracted wires. It reads the
# functional pass's placed database and extraction (CHAMOIS_ECO_SPEF_IN), and
# one detailed route follows both: each route costs a whole detailed route
# of the top (runs/trials_85bf8d1.rst).
source $::env(SCRIPTS_DIR)/load.tcl
proc chamois_eco_env {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}
set eco_from [chamois_eco_env CHAMOIS_ECO_FROM 5_route_routed.odb]
set eco_sdc [chamois_eco_env CHAMOIS_ECO_SDC 5_route.sdc]
set eco_tag [chamois_eco_env CHAMOIS_ECO_TAG ""]
set eco_suffix [expr {$eco_tag eq "" ? "" : "_$eco_tag"}]
set ::clock_tree_built 1

# EXTRACTION SESSION
# The extractor reorders the wires of the database it runs on, and the
# detailed router then finds most routed nets open. The routed copy is
# therefore extracted in a session of its own, which this script starts on
# itself with CHAMOIS_ECO_SPEF naming the output.
#
# A pass that follows another without a route between them
# (CHAMOIS_ECO_SPEF_IN, the earlier pass's extraction, in the results
# folder) extracts nothing: its input still has the earlier pass's touched
# nets without wires. Those nets are estimated like the pass's own. On
# trial 16b's functional pass, shift-mode hold read this way (the pass's
# placed database, the extraction before it) came within 0.3 ps of shift-mode
# hold on the same pass routed and extracted again, on the 8 worst
# endpoints (runs/trials_85bf8d1.rst).
if {[env_var_exists_and_non_empty CHAMOIS_ECO_SPEF_IN]} {
  set spef $::env(RESULTS_DIR)/$::env(CHAMOIS_ECO_SPEF_IN)
  if {![file exists $spef]} {
    utl::error FLW 921 "CHAMOIS eco$eco_suffix: no extraction $spef"
  }
} else {
  set spef $::env(RESULTS_DIR)/5_route_eco_before$eco_suffix.spef
  if {[env_var_exists_and_non_empty CHAMOIS_ECO_SPEF]} {
    load_design $eco_from $eco_sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(CHAMOIS_ECO_SPEF)
    exit
  }
  set ::env(CHAMOIS_ECO_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) [info script] \
    > $::env(LOG_DIR)/5_4_eco_extract$eco_suffix.log 2>@ stderr
  unset ::env(CHAMOIS_ECO_SPEF)
}

# CONSTRAINTS AFTER PARASITICS
# The port budgets count from the register nearest the mean clock arrival
# of its group (at_mean_arrival), which the constraints choose when they are
# read. Sign-off reads them after the extraction; read before any
# parasitics, the ECO chose its reference on bare pin loads, and on trial
# 17b the shift pass met the register port's inputs by 10 ps where sign-off
# then missed them by up to 32 ps (runs/trials_85bf8d1.rst). The design is
# therefore loaded with no constraint, and the pass's constraints are read
# once the parasitics are in place.
set eco_bare $::env(RESULTS_DIR)/5_route_eco_bare$eco_suffix.sdc
set bare [open $eco_bare w]
puts $bare "# No constraint: eco.tcl reads its constraints after the parasitics."
close $bare
load_design $eco_from [file tail $eco_bare]
source $::env(PLATFORM_DIR)/setRC.tcl
# CHAMOIS_ECO_HOLD_WIRE = fastest estimates the nets that the pass changes
# at the fastest of the routing layers (fastest_wire.tcl), for a pass that
# repairs hold only: on trial 17b the shift pass met the scan inputs into
# partition 0 on the average wire, and the long net that its hold buffer
# drives missed by 43.0 ps routed.
if {[chamois_eco_env CHAMOIS_ECO_HOLD_WIRE ""] ne ""} {
  if {$::env(CHAMOIS_ECO_HOLD_WIRE) ne "fastest"} {
    utl::error FLW 923 "CHAMOIS eco$eco_suffix: CHAMOIS_ECO_HOLD_WIRE is $::env(CHAMOIS_ECO_HOLD_WIRE), not fastest"
  }
  source $::env(CHAMOIS_FLOW)/scripts/fastest_wire.tcl
  chamois_fastest_wire
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

source $::env(CHAMOIS_FLOW)/scripts/report_slack.tcl

# ROUTER STATE
# The resizer calls the global router for every net it changes, and the
# router needs its grid and nets in memory first. A global route on the
# routed database builds them without routing any net: every net has wires,
# which count as blockages. With global routing as the parasitic source, a
# changed net is estimated from its new global route and not from the guides
# stored by the first route, which do not reach every pin.
# The level's own layer adjustments apply, and a congested grid stops
# nothing here, since the detailed router decides.
remove_fillers
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -allow_congestion
# CHAMOIS_ECO_PARASITICS names the estimate for the nets that the repair
# changes: global_routing (the default) or placement. On a database that an
# ECO has already routed, the global route built over its wires did not
# reach the pins of some of the first pass's hold buffers, and the shift
# pass stopped in its first repair (RSZ-0074, runs/trials_9a4f408.rst).
set eco_parasitics [chamois_eco_env CHAMOIS_ECO_PARASITICS global_routing]
estimate_parasitics -$eco_parasitics

# EXTRACTED TIMING
# Read back for each corner: annotated straight from the extractor, the
# slow corner showed no setup miss where sign-off found 56.
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
# After an earlier pass without a route, the extraction still describes the
# nets that the earlier pass changed as they were, and knows nothing of its
# new nets: each net without wires is estimated again (on trial 16b's
# functional pass, 209 drivers were partly annotated before and none
# after).
if {[env_var_exists_and_non_empty CHAMOIS_ECO_SPEF_IN]} {
  set estimated 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      utl::error FLW 922 "CHAMOIS eco$eco_suffix: net [$net getName] not found by the timer"
    }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  utl::report "CHAMOIS eco$eco_suffix: $estimated nets without wires estimated on top of the extraction"
}
read_sdc $::env(RESULTS_DIR)/$eco_sdc
set_propagated_clock [all_clocks]
report_chamois_slack eco_before$eco_suffix

# REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set nets_before {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set nets_before [$net getName] [lsort $pins]
}

# The incremental mode records every net that the repair and the placer
# change, and its end gives those nets new guides.
global_route -start_incremental
# CHAMOIS_ECO_SLEW_MARGIN (percent) makes the repair aim below the slew
# limit. The repair finds its violations on the extraction but sizes its
# fixes on the estimate. On trial 16b's top, whose extracted slews ran up to
# 1.5 times the global route's estimate, the functional pass found 32 and
# its route still had 25 pins over the limit, and the shift pass changed
# none of the 21 that it found. With 35% it repaired the 283 nets over 208
# ps (125 resized cells, 226 buffers in 178 nets), after which no pin was
# over the limit on the extraction with the changed nets estimated; routed
# (trial 17c), 75 pins were over the limit, worst 847.8 ps, so the top's
# configuration does not set it (runs/trials_85bf8d1.rst).
set design_margins {}
if {[env_var_exists_and_non_empty CHAMOIS_ECO_SLEW_MARGIN]} {
  lappend design_margins -slew_margin $::env(CHAMOIS_ECO_SLEW_MARGIN)
}
repair_design -verbose {*}$design_margins
# CHAMOIS_ECO_SLEW_SIZE (percent of the limit) sizes up the drivers of the
# pins still over it on the wires as they are (slew_size.tcl), and those of
# the input pins that CHAMOIS_ECO_SLEW_PINS names (pattern and target pairs)
# over their own target.
if {[env_var_exists_and_non_empty CHAMOIS_ECO_SLEW_SIZE]} {
  source $::env(CHAMOIS_FLOW)/scripts/slew_size.tcl
  chamois_slew_size $::env(CHAMOIS_ECO_SLEW_SIZE) 8 $eco_suffix [chamois_eco_env CHAMOIS_ECO_SLEW_PINS {}]
}
# Routed again, the touched nets lose a few picoseconds against their global
# routes (run 11a ended at -6.5 ps from a repair to 0 ps), hence the margin.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# HOLD BUFFER SLEWS
# The hold repair's buffers are BUFx2s, and on a pass that counts on the
# fastest wire their long nets look sharp: in trial 17d a shift-pass hold
# buffer into a partition's scan input ended at 333.6 ps routed, the one
# slew pin left. The nets of the pass's new cells are therefore estimated
# again on the slowest of the routing layers for the sizing step, and on
# the pass's own wire for a further hold repair, which takes back what the
# larger cells gave up and may add buffers of its own; the two alternate up
# to three times, until the sizing changes nothing. In trial 17e, sized
# once on the platform's average wire, a buffer of the last repair stayed a
# BUFx2 and ended at 393.4 ps routed: it sits mid-channel on a 220 um path
# whose detour around the partitions the average wire does not cover.
# It runs with CHAMOIS_ECO_HOLD_SIZE set, which the top does not set: on the
# slowest wire (and with the timer's delays renewed after the estimate) the
# step grew the scan input's west-column repeater to a BUFx24 and still
# found the buffer's input over the limit, a net that no driver size
# mends; that version has no routed trial (runs/trials_dbf9744.rst).
if {[env_var_exists_and_non_empty CHAMOIS_ECO_SLEW_SIZE] && [env_var_exists_and_non_empty CHAMOIS_ECO_HOLD_SIZE]} {
  proc chamois_eco_estimate {names} {
    foreach name $names {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        utl::error FLW 924 "CHAMOIS eco: net $name not found by the timer"
      }
      est::estimate_parasitic_net $net
    }
    # A net estimated again this way keeps its old delays in the timer
    sta::delays_invalid
  }
  set hold_wire [chamois_eco_env CHAMOIS_ECO_HOLD_WIRE ""]
  for {set round 1} {$round <= 3} {incr round} {
    set new_nets {}
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set new_nets [$net getName] 1
        }
      }
    }
    if {$hold_wire ne ""} {
      chamois_fastest_wire slowest
      chamois_eco_estimate [dict keys $new_nets]
    }
    utl::report "CHAMOIS eco$eco_suffix: round $round, [dict size $new_nets] nets of new cells, sized on the slowest wire"
    set hold_sized [chamois_slew_size $::env(CHAMOIS_ECO_SLEW_SIZE) 8 ${eco_suffix}_hold$round [chamois_eco_env CHAMOIS_ECO_SLEW_PINS {}] 1]
    if {$hold_wire ne ""} {
      chamois_fastest_wire
      chamois_eco_estimate [dict keys $new_nets]
    }
    if {!$hold_sized} {
      break
    }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
}
# ROUTE MARKERS
# With CHAMOIS_ECO_MARKER_SHIFT_SITES set, the functional pass reads the
# markers that the detailed route left (its last report,
# 5_route_drc.rpt), moves each cell that a marker names, or else the cell
# of a named net nearest to the marker, by that many sites to the west,
# and takes the wires of every net that a marker names, so that the ECO's
# route lays the spot out again around the moved cell. Run 24's top route
# held the same 5 markers in the south strip from its 16th iteration on
# (runs/signoff_7ce4079.rst): the router changes wires, never cells.
set marker_nets {}
if {$eco_suffix eq "" && [chamois_eco_env CHAMOIS_ECO_MARKER_SHIFT_SITES ""] ne ""} {
  set shift_sites $::env(CHAMOIS_ECO_MARKER_SHIFT_SITES)
  if {![string is integer -strict $shift_sites] || $shift_sites < 1} {
    utl::error FLW 925 "CHAMOIS eco: CHAMOIS_ECO_MARKER_SHIFT_SITES is '$shift_sites', not a whole number of sites"
  }
  set marker_report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![file exists $marker_report]} {
    utl::error FLW 926 "CHAMOIS eco: no report of the detailed route's markers, $marker_report"
  }
  set dbu [$block getDefUnits]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set markers {}
  set sources {}
  set report_file [open $marker_report r]
  while {[gets $report_file line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> list]} {
      # Split on spaces, not read as a Tcl list, which would drop the
      # backslashes of the escaped brackets in the database's names.
      set sources [regexp -all -inline {\S+} $list]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list [expr {($x0 + $x1) / 2.0 * $dbu}] [expr {($y0 + $y1) / 2.0 * $dbu}] $sources]
      set sources {}
    } elseif {[regexp {^\s*violation type:} $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 927 "CHAMOIS eco: unread line in $marker_report: $line"
    }
  }
  close $report_file
  set marker_cells {}
  foreach marker $markers {
    lassign $marker mx my sources
    set named {}
    set nets {}
    foreach source $sources {
      set raw [string range $source [expr {[string first : $source] + 1}] end]
      set name [string map {\\ {}} $raw]
      if {[string match inst:* $source]} {
        set inst [$block findInst $raw]
        if {$inst eq "NULL"} {
          set inst [$block findInst $name]
        }
        if {$inst eq "NULL"} {
          utl::error FLW 928 "CHAMOIS eco: marker cell $name not in the database"
        }
        lappend named $inst
      } elseif {[string match net:* $source]} {
        set net [$block findNet $raw]
        if {$net eq "NULL"} {
          set net [$block findNet $name]
        }
        if {$net eq "NULL"} {
          utl::error FLW 929 "CHAMOIS eco: marker net $name not in the database"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
          dict set marker_nets [$net getName] 1
        }
      }
    }
    if {$named eq {}} {
      set nearest ""
      set best ""
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          set box [$inst getBBox]
          set dx [expr {max([$box xMin] - $mx, $mx - [$box xMax], 0)}]
          set dy [expr {max([$box yMin] - $my, $my - [$box yMax], 0)}]
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $inst
          }
        }
      }
      if {$nearest ne ""} {
        lappend named $nearest
      }
    }
    foreach inst $named {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      dict set marker_cells [$inst getName] $inst
    }
  }
  foreach name [dict keys $marker_cells] {
    set inst [dict get $marker_cells $name]
    set location [$inst getLocation]
    $inst setLocation [expr {[lindex $location 0] - $shift_sites * $site_width}] [lindex $location 1]
    utl::report "CHAMOIS eco: marker cell $name moved $shift_sites sites west"
  }
  utl::report "CHAMOIS eco: [llength $markers] route markers, [dict size $marker_cells] cells moved, [dict size $marker_nets] nets named"
}

# The top legalises only the new and changed cells (CHAMOIS_ECO_INCREMENTAL):
# a whole legalisation on run 14's routed top moved cells all over it by up
# to 7 um (2,495 um in all), and 3,972 nets lost their wires for 98 new
# buffers and 4 resized cells; their detailed route still had 12,120
# markers after its first pass, 45 minutes at 4 threads. The partition
# keeps the whole legalisation with which its ECO was proven (runs 11a to
# 14).
if {[env_var_exists_and_non_empty CHAMOIS_ECO_INCREMENTAL]} {
  detailed_placement -incremental
  # The incremental legalisation left new cells in the resizer's R0 on rows
  # that run mirrored (MX): on trial 16b's top, 11 of the functional pass's
  # 213 new buffers, whose supply pins then missed their rails, and the
  # finishing step's grid check stopped on them (PSM-0069). Each cell
  # whose orientation is not its row's, mirrored or not, takes the row's,
  # at the same place.
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set turned 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $row_orient [$box yMin]]} {
      continue
    }
    set wanted [dict get $row_orient [$box yMin]]
    if {([$inst getOrient] in {MX R180}) != ($wanted in {MX R180})} {
      set x [$box xMin]
      set y [$box yMin]
      $inst setOrient $wanted
      $inst setLocation $x $y
      incr turned
    }
  }
  utl::report "CHAMOIS eco$eco_suffix: $turned cells turned to their rows' orientation"
} else {
  detailed_placement
}
check_placement -verbose
global_route -end_incremental -allow_congestion

# TOUCHED NETS
# Every net whose pins changed, or whose cells moved, flipped or were
# resized, loses its wires. The detailed router routes the nets without
# wires and rewires a few of their neighbours on the way.
set touched 0
set listing [open $::env(REPORTS_DIR)/5_eco_nets$eco_suffix.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    set key [$inst getName]
    if {![dict exists $before $key] ||
        [dict get $before $key] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      set moved 1
    }
  }
  set name [$net getName]
  if {$moved || [dict exists $marker_nets $name] || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $listing $name
    incr touched
  }
}
close $listing
utl::report "CHAMOIS eco$eco_suffix: $touched nets to route again"

# The detailed route runs in a session of its own (eco_route.tcl), after this
# one has ended, so that the two never hold the database together.
orfs_write_db $::env(RESULTS_DIR)/5_route_eco_placed.odb
