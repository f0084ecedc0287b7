# Traces the scan chains of placed levels and holds them to the plan's scan rules.
# Usage: PARTITION=chain.odb TOP=top.odb [STRUCTURE=1] [ENDS=0] [LIST=flops.txt] openroad -exit scripts/check_chains.tcl

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
source $root/flow/scripts/scan_trees.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

# CHAIN ENDS
# A chain must end on a flop that the reset sets, or its scan_out is unknown
# after reset. OpenSTA holds one level at a time, so each level is checked in
# a session of its own (CHAIN_ENDS names its database). The reset ports are
# held low, the constants are carried through the registers that take the
# reset through buffers and inverters alone (synchronisers and registered
# copies), and the last flop's D pin must then be constant. The functional
# constraints hold scan mode off.
proc reset_source {inst} {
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
    set inst [$object getInst]
    if {![scan_is_repeater $inst]} {
      return [$inst getName]
    }
    set net [scan_input_net $inst A]
  }
  return ""
}

proc constant_at {pin} {
  set value [sta::pin_sim_logic_value [sta::find_pin $pin]]
  expr {$value eq "0" || $value eq "1" ? $value : ""}
}

proc check_ends {path root} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*] {
    if {![string match *SRAM* $library]} {
      read_liberty $library
    }
  }
  foreach memory {fakeram7_64x256 fakeregfile_128x64 fakeram_32x46} {
    read_liberty $platform/lib/NLDM/$memory.lib
  }
  read_db $path
  set block [ord::get_db_block]
  set level [$block getName]
  set ::env(CHAMOIS_FREE_SCAN_ENABLE) 1
  read_sdc $root/flow/constraints/${level}_func.sdc

  set ports [lmap port {rst_n reg_rst_n} {expr {[$block findBTerm $port] ne "NULL" ? $port : [continue]}}]
  set_case_analysis 0 [get_ports $ports]
  set sources {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      dict set sources [$inst getName] [reset_source $inst]
    }
  }
  set carriers {}
  set found 1
  while {$found} {
    set found 0
    dict for {name source} $sources {
      if {[dict exists $carriers $name] || ($source ni $ports && ![dict exists $carriers $source])} {
        continue
      }
      set value [constant_at $name/D]
      if {$value ne ""} {
        sta::set_case_analysis_cmd [sta::find_pin $name/QN] [expr {1 - $value}]
        dict set carriers $name 1
        set found 1
      }
    }
  }

  set top [expr {[$block findBTerm {shift_clk[0]}] ne "NULL"}]
  foreach index [expr {$top ? {32 33} : {0 1 2 3}}] {
    set walk [scan_walk $block $index]
    set last [lindex [lsearch -all -inline -index 0 [dict get $walk elements] flop] end 1]
    if {[dict get $walk error] ne "" || $last eq ""} {
      continue
    }
    set name [$last getName]
    if {[constant_at $name/D] eq ""} {
      fail "$level chain $index ends on $name, which the reset does not set"
    } else {
      pass "$level chain $index ends on $name, which the reset sets"
    }
  }
  puts "chain ends: $::failures failures"
}

if {[info exists ::env(CHAIN_ENDS)]} {
  check_ends $::env(CHAIN_ENDS) $root
  exit [expr {$failures > 0}]
}

# Runs check_ends on one database in a new session and passes its verdicts on.
proc check_ends_session {path} {
  global script
  catch {exec env CHAIN_ENDS=$path openroad -no_splash -exit $script 2>@1} output
  set lines [split $output \n]
  foreach line $lines {
    if {[regexp {^FAIL (.*)} $line -> message]} {
      fail $message
    } elseif {[string match "ok   *" $line]} {
      puts $line
    }
  }
  if {[lsearch -glob $lines "chain ends: *"] < 0} {
    fail "the chain end check of $path did not finish: [join [lrange $lines end-2 end] { / }]"
  }
}


set structure [expr {[info exists ::env(STRUCTURE)] && $::env(STRUCTURE) eq "1"}]
set listing ""
if {[info exists ::env(LIST)]} {
  set listing [open $::env(LIST) w]
}

# Follows a net back through buffers to its port, with the inversions met.
set source_cache {}
proc scan_source {net} {
  global source_cache
  if {![dict exists $source_cache $net]} {
    dict set source_cache $net [scan_source_trace $net]
  }
  return [dict get $source_cache $net]
}

proc scan_source_trace {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq {}} {
      return [list none $inversions]
    }
    lassign $driver kind object
    if {$kind eq "bterm"} {
      return [list [$object getName] $inversions]
    }
    set inst [$object getInst]
    if {![scan_is_repeater $inst]} {
      return [list [$inst getName] $inversions]
    }
    incr inversions [scan_is_inverter $inst]
    set net [[$inst findITerm A] getNet]
  }
  return [list none $inversions]
}

# CROSSINGS
# Shift clock k rises k quarters of a period into the tester cycle. A chain
# that changes clock tree needs a lockup latch on the launching tree. Within
# one shift clock it must be a DLL, which holds the bit while the clock is
# high. From a later shift clock to an earlier one it must be a DHL, which
# closes on the bit as the capturing clock rises (a DLL would open at that
# edge). A flop on a later shift clock behind one on an earlier clock takes
# the bit launched in the same cycle, and no latch can prevent that.
proc shift_phase {shift} {
  if {![regexp {^shift_clk\[(\d)\]$} $shift -> phase]} {
    return 0
  }
  return $phase
}

proc check_crossing {label from to latch} {
  set name [[dict get $to inst] getName]
  set launch [dict get $from shift]
  set capture [dict get $to shift]
  if {[dict get $from tree] eq [dict get $to tree]} {
    if {$latch ne ""} {
      fail "$label: lockup [$latch getName] stands between two flops of one tree"
    }
    return
  }
  if {[shift_phase $launch] < [shift_phase $capture]} {
    fail "$label passes from $launch to $capture at $name, which takes the bit launched in the same tester cycle"
    return
  }
  if {$latch eq ""} {
    fail "$label crosses from [dict get $from tree] to [dict get $to tree] at $name without a lockup latch"
    return
  }
  set needed [expr {$launch eq $capture ? "DLL" : "DHL"}]
  set master [[$latch getMaster] getName]
  if {![string match ${needed}x* $master]} {
    fail "$label: lockup [$latch getName] from $launch to $capture is a $master, where a $needed is needed"
  }
}

# LEVEL
# Checks one database and returns its chains' lengths as {index length ...}.
proc check_level {path} {
  global listing
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set level [$block getName]
  set top [expr {[$block findBTerm {shift_clk[0]}] ne "NULL"}]
  set indexes [expr {$top ? {32 33} : {0 1 2 3}}]
  puts "$level ($path)"

  # CHAINS
  set lengths {}
  set on_chain {}
  foreach index $indexes {
    set walk [scan_walk $block $index]
    set elements [dict get $walk elements]
    set label "$level chain $index"
    if {[dict get $walk error] ne ""} {
      fail "$label [dict get $walk error]"
      continue
    }
    set tail [dict get $walk tail]
    if {$tail ne "scan_out\[$index\]"} {
      fail "$label runs from scan_in\[$index\] to $tail"
      continue
    }

    set before $::failures
    set length 0
    set lockups {}
    set trees {}
    set previous ""
    set latch ""
    set position 0
    foreach element $elements {
      lassign $element kind inst
      set name [$inst getName]
      set clock [scan_clock [$inst findITerm CLK]]
      set tree [dict get $clock tree]
      set shift [dict get $clock shift]
      incr position
      if {$listing ne ""} {
        puts $listing "$level $index $position $kind $name $shift $tree"
      }
      if {$kind eq "lockup"} {
        if {$previous eq "" || $tree ne [dict get $previous tree]} {
          fail "$label: lockup $name is not clocked by the tree of the flop before it"
        }
        if {$previous ne "" && [scan_is_sync_first [dict get $previous inst]]} {
          fail "$label: a synchroniser's first stage [[dict get $previous inst] getName] launches into lockup $name"
        }
        lappend lockups "$name ([[$inst getMaster] getName]) after flop $length ($tree)"
        set latch $inst
        continue
      }
      incr length
      dict set on_chain $name $index
      dict incr trees $tree
      set current [dict create tree $tree shift $shift inst $inst]
      if {$previous eq ""} {
        set head $current
      } else {
        check_crossing $label $previous $current $latch
      }
      set previous $current
      set latch ""
    }
    if {$previous ne "" && [scan_is_sync_first [dict get $previous inst]]} {
      fail "$label ends on the synchroniser's first stage [[dict get $previous inst] getName]"
    }

    # The scan ports are timed on the port's shift clock.
    set port_clock [expr {$top ? [dict get {32 shift_clk[1] 33 shift_clk[3]} $index] : "clk"}]
    set shifts ""
    if {$previous ne ""} {
      set shifts [dict get $head shift]
      if {[dict get $previous shift] ne $shifts} {
        append shifts " to [dict get $previous shift]"
      }
      if {[dict get $previous shift] ne $port_clock} {
        fail "$label ends on [dict get $previous shift], but scan_out\[$index\] is timed on $port_clock"
      }
    }
    set parity [expr {[dict get $walk inversions] % 2 ? "inverted" : "true"}]
    set summary "$label: scan_in\[$index\] to $tail, $length flops, [llength $lockups] lockups, shift clock $shifts, output $parity"
    if {$::failures == $before} {
      pass $summary
    } else {
      puts "     $summary"
    }
    puts "     trees: [join [lmap {tree count} $trees {string cat $tree " " $count}] {, }]"
    if {$previous ne ""} {
      puts "     $label: first flop on [dict get $head shift], last flop on [dict get $previous shift]"
    }
    foreach lockup $lockups {
      puts "     lockup: $lockup"
    }
    lappend lengths $index $length
  }

  if {![info exists ::env(ENDS)] || $::env(ENDS) ne "0"} {
    check_ends_session $path
  } else {
    puts "note: chain ends not checked (ENDS=0)"
  }

  # FLOPS OFF THE CHAINS
  # They must be exactly the listed exclusions, every one of which exists at
  # the top.
  set excluded {}
  set lost 0
  set mislaid 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFFL|SDFL)} $master] || ([scan_is_latch $inst] && ![string match scan_lockup* $name])} {
      fail "$level: $name is a $master, which no rising-edge chain can hold"
    }
    if {![scan_is_flop $inst]} {
      continue
    }
    if {[dict exists $on_chain $name]} {
      if {[scan_excluded $name]} {
        fail "$level: $name is a listed exclusion but lies on chain [dict get $on_chain $name]"
      }
      set source [scan_source [[$inst findITerm SE] getNet]]
      if {[lindex $source 0] ne "scan_enable" || [lindex $source 1] % 2} {
        incr mislaid
        if {$mislaid <= 10} {
          fail "$level: $name takes SE from [lindex $source 0] with [lindex $source 1] inversions"
        }
      }
    } elseif {[scan_excluded $name]} {
      lappend excluded $name
    } else {
      incr lost
      if {$lost <= 10} {
        fail "$level: $name ($master) is on no chain"
      }
    }
  }
  if {$lost > 10} {
    fail "$level: [expr {$lost - 10}] more flops on no chain"
  }
  if {$mislaid > 10} {
    fail "$level: [expr {$mislaid - 10}] more flops with SE off scan_enable"
  }
  if {$top} {
    foreach pattern $::scan_exclusions {
      if {[lsearch -glob $excluded $pattern] < 0} {
        fail "$level: listed exclusion $pattern matches no flop"
      }
    }
  }
  if {$lost == 0} {
    pass "$level: every flop is on a chain but [llength $excluded] listed exclusions"
  }
  if {$mislaid == 0} {
    pass "$level: every chained flop takes SE from scan_enable"
  }
  foreach name $excluded {
    puts "     off the chains: $name"
  }
  if {[llength $lengths]} {
    set figures [spread [dict values $lengths]]
    if {!$top} {
      puts "     $figures inside $level"
    } elseif {[within [dict values $lengths]]} {
      pass "$level: chains [join [dict keys $lengths] { and }] within 10%: $figures"
    } else {
      fail "$level: chains [join [dict keys $lengths] { and }] not within 10%: $figures"
    }
  }
  return $lengths
}

# The plan allows 10% between the longest and the shortest chain.
proc within {values} {
  set longest [tcl::mathfunc::max {*}$values]
  expr {$longest - [tcl::mathfunc::min {*}$values] <= 0.10 * $longest}
}

proc spread {values} {
  set longest [tcl::mathfunc::max {*}$values]
  set shortest [tcl::mathfunc::min {*}$values]
  format "longest %d, shortest %d, %.1f%% apart" $longest $shortest [expr {100.0 * ($longest - $shortest) / $longest}]
}

# LEVELS
# Partition chain k stands for chains 4c+k of the top.
set lengths {}
set levels 0
if {[info exists ::env(PARTITION)]} {
  foreach {index length} [check_level $::env(PARTITION)] {
    for {set copy 0} {$copy < 8} {incr copy} {
      dict set lengths [expr {4 * $copy + $index}] $length
    }
  }
  incr levels
}
if {[info exists ::env(TOP)]} {
  set lengths [dict merge $lengths [check_level $::env(TOP)]]
  incr levels
}
if {$levels == 0} {
  fail "no database given (PARTITION, TOP)"
}

# LENGTHS
# Over both levels. A chain as short as the top's can only come within 10%
# of the partition's with padding.
if {[dict size $lengths]} {
  set values [dict values $lengths]
  set longest [tcl::mathfunc::max {*}$values]
  puts "lengths: [join [lmap {index length} [lsort -integer -stride 2 $lengths] {string cat $index ":" $length}]]"
  set figures [spread $values]
  set needed [expr {$longest - $longest / 10}]
  if {[within $values]} {
    pass "chain lengths within 10%: $figures"
  } elseif {$structure} {
    puts "MISS chain lengths not within 10%: $figures, each chain needs $needed flops or more (not judged in a structure check)"
  } else {
    puts "MISS chain lengths not within 10%: $figures, each chain needs $needed flops or more"
    incr failures
  }
}

if {$listing ne ""} {
  close $listing
}
if {$failures} {
  puts "check_chains: $failures failures"
  exit 1
}
puts "check_chains: passed"
