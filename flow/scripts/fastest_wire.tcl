# Fastest wire: signal wires estimated with the least resistance and the
# least capacitance per micron of any routing layer from MIN_ROUTING_LAYER to
# MAX_ROUTING_LAYER, as the platform's RC table gives them at each corner,
# for hold repairs that must count on no wire delay that a route on an upper
# layer would not give (mode_hold.tcl, eco.tcl). Sourced after setRC.tcl.
# With BOUND slowest it takes the most resistance and capacitance instead,
# for a sizing step that must count on no route better than the worst layer.
proc chamois_fastest_wire {{bound fastest}} {
  set layers [list]
  set inside 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
      set inside 1
    }
    if {$inside} {
      lappend layers $layer
    }
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
      break
    }
  }
  if {![llength $layers]} {
    utl::error FLW 912 "CHAMOIS hold: no routing layer from $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
  }
  foreach name [sta::scenes] {
    set corner [sta::find_scene $name]
    set resistance {}
    set capacitance {}
    foreach layer $layers {
      set r [est::layer_resistance $layer $corner]
      set c [est::layer_capacitance $layer $corner]
      if {$r <= 0 || $c <= 0} {
        utl::error FLW 911 "CHAMOIS hold: no wire RC for [$layer getName] at corner $name"
      }
      if {$resistance eq "" || ($bound eq "fastest" ? $r < $resistance : $r > $resistance)} {
        set resistance $r
      }
      if {$capacitance eq "" || ($bound eq "fastest" ? $c < $capacitance : $c > $capacitance)} {
        set capacitance $c
      }
    }
    # The RC table holds SI units (ohm and farad a metre); the command
    # takes kohm and fF a micron.
    set_wire_rc -signal -corner $name -resistance [expr {$resistance * 1e-9}] -capacitance [expr {$capacitance * 1e9}]
    utl::report "CHAMOIS hold: signal wires at [format %.4g [expr {$resistance * 1e-6}]] ohm and [format %.4g [expr {$capacitance * 1e9}]] fF a micron at corner $name, the $bound of [llength $layers] routing layers"
  }
}
