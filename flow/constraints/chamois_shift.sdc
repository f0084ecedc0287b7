source /opt/signoff/sdc.tcl

# CLOCKS
# The tester's four shift clocks are one family, staggered by a quarter
# period, so the paths between them are timed. clk and reg_clk keep running
# for the scan-mode bit, the reset synchronisers and the capture controllers.
create_clock -name shift_clk0 -period 5000 -waveform {0 2500} [get_ports {shift_clk[0]}]
create_clock -name shift_clk1 -period 5000 -waveform {1250 3750} [get_ports {shift_clk[1]}]
create_clock -name shift_clk2 -period 5000 -waveform {2500 5000} [get_ports {shift_clk[2]}]
create_clock -name shift_clk3 -period 5000 -waveform {3750 6250} [get_ports {shift_clk[3]}]
create_clock -name clk -period 1017.2 -waveform {0 508.6} [get_ports clk]
create_clock -name reg_clk -period 8138 -waveform {0 4069} [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: scan mode is on, and the scan enable turns every clock mux to
# its shift clock. The selects are held, not the pin, so that the scan enable
# stays timed as data to the flops.
set_case_analysis 0 [get_pins {u_test_control/scan_mode$*/QN}]
set_case_analysis 0 [get_pins {u_test_control/u_scan_mode_sync/q$*/QN}]
set_case_analysis 1 [get_pins {u_test_control/*clock_mux/u_mux/A1}]
set_case_analysis 1 [get_pins {u_test_control/*clock_mux/u_select_invert/A}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CROSSINGS
# The free-running register clock is asynchronous to the tester's clocks: its
# reset synchroniser releases the register port, which shifts on shift_clk3.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks reg_clk] -to [get_clocks shift_clk3]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks shift_clk3]
# The capture controllers sample the scan enable on the free-running clk and
# reg_clk through synchronisers, asynchronously to the tester.
set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_enable] -to [get_clocks {clk reg_clk}]
set_false_path -hold -from [get_ports scan_enable] -to [get_clocks {clk reg_clk}]

# RESETS
# Both resets are asserted asynchronously at the pins and released through
# synchronisers, so their paths get a bound of one core cycle and no hold check.
set_max_delay -ignore_clock_latency 1017.2 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
# reg_rst_n also masks reg_ack directly, which then has one register clock
# cycle less the host's budget.
set_max_delay -ignore_clock_latency 8138 -from [get_ports reg_rst_n] -to [get_ports reg_ack]

# SCAN ENABLE
# The tester changes the scan enable only in a cycle without shift pulses and
# leaves two empty shift cycles around every change, so its paths have two
# shift cycles to settle, and none of its flops can catch it early.
set_multicycle_path -setup 2 -from [get_ports scan_enable]
set_multicycle_path -hold 1 -from [get_ports scan_enable]

# PORT BUDGETS
set strip [at_mean_arrival shift_clk1]
set core [at_mean_arrival shift_clk3]

# The scan enable is counted from the core group's mean arrival, because it
# belongs to test control, which shifts with that group on shift_clk3.
set_input_delay {*}$core -max 2000 [get_ports scan_enable]
set_input_delay {*}$core -min 0 [get_ports scan_enable]

# scan: chain k of partition c shifts with shift_clk[c mod 4], chain 32 ends
# in the strip and chain 33 in the core group
# No register of the top runs on shift_clk[0] or shift_clk[2], so the ports of
# those partitions count from the partition's own clock pin, where its
# Liberty view takes the edge. Counted from the port, they lost the top's
# insertion delay.
for {set bit 0} {$bit < 34} {incr bit} {
  set partition [expr {$bit / 4}]
  set shift [expr {$partition % 4}]
  if {$bit == 32} {
    set chain $strip
  } elseif {$bit == 33} {
    set chain $core
  } elseif {$shift == 1} {
    set chain $strip
  } elseif {$shift == 3} {
    set chain $core
  } else {
    set reference [get_pins u_chain$partition/clk]
    # In the flat netlist that pin is hierarchical, which OpenSTA cannot take
    # as a reference (it crashed), so the partition's first clock buffer
    # stands in for it.
    if {[get_property [get_cells u_chain$partition] is_hierarchical]} {
      foreach pin [get_pins -of_objects [get_nets u_chain$partition/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
          set reference $pin
          break
        }
      }
    }
    set chain [list -clock shift_clk$shift -reference_pin $reference]
  }
  # Chain 32 starts with core flops and passes to the strip through its
  # lockup latch, so its input counts from the core group.
  set first [expr {$bit == 32 ? $core : $chain}]
  set_input_delay {*}$first -max 2000 [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$first -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$chain -max 2000 [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$chain -min 0 [get_ports "scan_out\[$bit\]"]
}

# sample interface, on the strip's flops
set_input_delay {*}$strip -max 2000 [get_ports {tx_* rx_*}]
set_input_delay {*}$strip -min 0 [get_ports {tx_* rx_*}]
set_output_delay {*}$strip -max 2000 [get_ports cancel_*]
set_output_delay {*}$strip -min 0 [get_ports cancel_*]

# register port, on the core group's flops
set_input_delay {*}$core -max 2000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$core -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$core -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$core -min 0 [get_ports {reg_ack reg_rdata*}]
