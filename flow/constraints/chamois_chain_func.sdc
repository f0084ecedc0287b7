source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 1017.2 -waveform {0 508.6} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The flow leaves the scan enable free (CHAMOIS_FREE_SCAN_ENABLE), so that its
# net is buffered and the shift paths get hold repair.
if {![info exists ::env(CHAMOIS_FREE_SCAN_ENABLE)]} {
  # Functional mode: the scan enable is held low, so only the flops' data inputs are timed.
  set_case_analysis 0 [get_ports scan_enable]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# PORT BUDGETS
# The top registers both ends of every port, so it keeps 250 ps of each cycle
# and leaves the partition 767 ps.
set outside [at_mean_arrival clk]

# sample interface
set_input_delay {*}$outside -max 250 [get_ports {txb_* rx_*}]
set_input_delay {*}$outside -min 0 [get_ports {txb_* rx_*}]
set_output_delay {*}$outside -max 250 [get_ports cancel_*]
set_output_delay {*}$outside -min 0 [get_ports cancel_*]

# register interface
set_input_delay {*}$outside -max 250 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max 250 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata*}]

# reset, adaptation and BIST
set_input_delay {*}$outside -max 250 [get_ports {rst_n adapt_enable adapt_frame adapt_update adapt_flush adapt_swap bist_start}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n adapt_enable adapt_frame adapt_update adapt_flush adapt_swap bist_start}]
set_output_delay {*}$outside -max 250 [get_ports {adapt_ready adapt_overrun bist_busy bist_pass}]
set_output_delay {*}$outside -min 0 [get_ports {adapt_ready adapt_overrun bist_busy bist_pass}]

# scan enable, timed in the flow only
if {[info exists ::env(CHAMOIS_FREE_SCAN_ENABLE)]} {
  set_input_delay {*}$outside -max 250 [get_ports scan_enable]
  set_input_delay {*}$outside -min 0 [get_ports scan_enable]
}

# scan
set_input_delay {*}$outside -max 250 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
