# South edge: the valid strobes, then each chain's transmit, receive and
# cancelled slices (I before Q) under its own partition. West edge, from the
# south: clocks and resets, the register port, then scan.
proc bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc slice {bus chain} {
  set names {}
  for {set bit [expr {24 * $chain + 23}]} {$bit >= 24 * $chain} {incr bit -1} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# SOUTH EDGE
set first [[[$block findInst u_chain0] getBBox] xMin]
set_io_pin_constraint -region "bottom:[expr {[[$block getCoreArea] xMin] / $micron}]-[expr {$first / $micron - 1.0}]" \
  -pin_names [concat [bits tx_valid] [bits rx_valid] [bits cancel_valid]] -group -order
foreach chain {0 1 2 3 4 5 6 7} {
  set box [[$block findInst u_chain$chain] getBBox]
  set_io_pin_constraint -region "bottom:[expr {[$box xMin] / $micron + 2.0}]-[expr {[$box xMax] / $micron - 2.0}]" \
    -pin_names [concat [slice tx_data $chain] [slice rx_data $chain] [slice cancel_data $chain]] -group -order
}

# WEST EDGE
set height [expr {[[$block getDieArea] dy] / $micron}]
proc west {from to names} {
  set_io_pin_constraint -region "left:$from-$to" -pin_names $names -group -order
}
west 10 [expr {0.2 * $height}] [concat [bits clk] [bits rst_n] [bits reg_clk] [bits reg_rst_n]]
west [expr {0.22 * $height}] [expr {0.6 * $height}] [concat [bits reg_req] [bits reg_write] [bits reg_addr*] \
  [bits reg_wdata*] [bits reg_ack] [bits reg_rdata*]]
west [expr {0.62 * $height}] [expr {$height - 10}] [concat [bits scan_enable] [bits shift_clk*] [bits scan_in*] [bits scan_out*]]
