# Every port of a chain is on the south edge, in five groups from west to east.
# The sample group lies under the reader and MAC, the register group under the
# history memory.
proc bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc south {from to names} {
  set block [ord::get_db_block]
  set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$from * $width}] [expr {$to * $width}]] \
    -pin_names $names -group -order
}

# SAMPLE INTERFACE
south 0.02 0.46 [concat [bits rx_valid] [bits rx_data*] [bits cancel_valid] [bits cancel_data*] \
  [bits txb_valid] [bits txb_index*] [bits txb_data*]]

# CLOCK
south 0.48 0.50 [bits clk]

# RESET, ADAPTATION AND BIST
south 0.52 0.62 [concat [bits rst_n] [bits adapt_*] [bits bist_*]]

# REGISTER INTERFACE
south 0.64 0.90 [concat [bits cfg_req] [bits cfg_write] [bits cfg_addr*] [bits cfg_wdata*] \
  [bits cfg_ack] [bits cfg_rdata*]]

# SCAN
south 0.92 0.98 [concat [bits scan_enable] [bits scan_in*] [bits scan_out*]]
