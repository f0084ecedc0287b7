source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1017.2 -waveform {0 508.6} [get_ports clk]
create_clock -name reg_clk -period 8138 -waveform {0 4069} [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# MODE
# Capture mode: the scan enable pin is low, so every clock mux passes the
# capture pulses of the core or register clock.
set_case_analysis 0 [get_ports scan_enable]
# Scan mode is on. Its flop and the flop that carries it into the register
# clock domain have only an inverted output, which is low.
set_case_analysis 0 [get_pins {u_test_control/scan_mode$*/QN}]
set_case_analysis 0 [get_pins {u_test_control/u_scan_mode_sync/q$*/QN}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CROSSINGS
# clk and reg_clk are asynchronous. The register port passes request and
# acknowledge through two-flop synchronisers and holds its data still around
# them, so the data needs only a bound of one core cycle and no hold check.
set_max_delay -ignore_clock_latency 1017.2 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 1017.2 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# RESETS
# Both resets are asserted asynchronously at the pins and released through
# synchronisers, so their paths get a bound of one core cycle and no hold check.
set_max_delay -ignore_clock_latency 1017.2 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
# reg_rst_n also masks reg_ack directly, which then has one register clock
# cycle less the host's budget.
set_max_delay -ignore_clock_latency 8138 -from [get_ports reg_rst_n] -to [get_ports reg_ack]

# PORT BUDGETS
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# sample interface
set_input_delay {*}$core -max 460 [get_ports {tx_* rx_*}]
set_input_delay {*}$core -min 0 [get_ports {tx_* rx_*}]
set_output_delay {*}$core -max 410 [get_ports cancel_*]
set_output_delay {*}$core -min 0 [get_ports cancel_*]

# register port
set_input_delay {*}$register -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# scan, held to the sample budgets outside shift
set_input_delay {*}$core -max 460 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 410 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# The scan ports are at the west edge, up to 650 um from the partitions' own
# scan pins. Outside shift, scan_enable is 0, so no flop takes its scan input
# and the tester reads no scan output, and both are given a second cycle.
set_multicycle_path 2 -setup -from [get_ports scan_in*]
set_multicycle_path 1 -hold -from [get_ports scan_in*]
set_multicycle_path 2 -setup -to [get_ports scan_out*]
set_multicycle_path 1 -hold -to [get_ports scan_out*]
