source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# The partition clock is its own shift clock here. The top keeps 2.5 ns of each
# shift cycle for its scan ports and wiring, and the scan enable is timed as data.
set outside [at_mean_arrival clk]

# sample interface
set_input_delay {*}$outside -max 2500 [get_ports {txb_* rx_*}]
set_input_delay {*}$outside -min 0 [get_ports {txb_* rx_*}]
set_output_delay {*}$outside -max 2500 [get_ports cancel_*]
set_output_delay {*}$outside -min 0 [get_ports cancel_*]

# register interface
set_input_delay {*}$outside -max 2500 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max 2500 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata*}]

# reset, adaptation and BIST
set_input_delay {*}$outside -max 2500 [get_ports {rst_n adapt_enable adapt_frame adapt_update adapt_flush adapt_swap bist_start}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n adapt_enable adapt_frame adapt_update adapt_flush adapt_swap bist_start}]
set_output_delay {*}$outside -max 2500 [get_ports {adapt_ready adapt_overrun bist_busy bist_pass}]
set_output_delay {*}$outside -min 0 [get_ports {adapt_ready adapt_overrun bist_busy bist_pass}]

# scan
set_input_delay {*}$outside -max 2500 [get_ports scan_enable]
set_input_delay {*}$outside -min 0 [get_ports scan_enable]
set_input_delay {*}$outside -max 2500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
