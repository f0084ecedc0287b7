# Clock tree procedures for the top's balancing after the tree
# (top_clock_balance.tcl) and for the core tree's balance
# (core_balance.tcl): arrivals, sinks below a pin, delay buffers.
set ::chamois_delay_master [[ord::get_db] findMaster $::env(CHAMOIS_CLOCK_DELAY_CELL)]

proc chamois_sta_pin {iterm} {
  get_pins [string map {[ \[ ] \]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc chamois_arrival {iterm} {
  get_property [chamois_sta_pin $iterm] arrival_max_rise
}

# Flop clock pins below an output pin, through buffers and clock gates
proc chamois_clock_sinks {output} {
  set sinks {}
  set nets [list [$output getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $cell] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $cell] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {$pin eq "CLK" && ![[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc chamois_mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [chamois_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# One delay buffer between an input pin and its net
proc chamois_insert_delay {iterm prefix} {
  set block [ord::get_db_block]
  set index [llength [$block getInsts]]
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $::chamois_delay_master ${prefix}_$index]
  set net [odb::dbNet_create $block ${prefix}_net_$index]
  $net setSigType CLOCK
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Flops on the port nets, through buffers and inverters
proc chamois_port_registers {ports} {
  set block [ord::get_db_block]
  set registers {}
  foreach name $ports {
    set net [[$block findBTerm $name] getNet]
    set forward [expr {[[$block findBTerm $name] getIoType] eq "INPUT"}]
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} {
        continue
      }
      set iterms [expr {$forward ? [$net getITerms] : [list [$net getFirstOutput]]}]
      foreach iterm $iterms {
        if {$iterm eq "NULL" || ($forward && ![$iterm isInputSignal])} {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match BUF* $cell] || [string match INV* $cell]} {
          lappend nets [[$inst findITerm [expr {$forward ? "Y" : "A"}]] getNet]
        } elseif {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
          lappend registers [$inst findITerm CLK]
        }
      }
    }
  }
  return [lsort -unique $registers]
}
