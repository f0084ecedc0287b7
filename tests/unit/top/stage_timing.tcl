# Stage timing of the top alone at the slow corner, before placement and wiring.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $build/top_netlist.v
link_design chamois
source $platform/setRC.tcl

# CLOCKS
create_clock -name clk -period 1017.2 [get_ports clk]
create_clock -name reg_clk -period 8138 [get_ports reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk
set_case_analysis 0 [get_ports scan_enable]

# SAMPLE INTERFACE
set_input_delay 460 -clock clk [get_ports {tx_* rx_*}]
set_output_delay 410 -clock clk [get_ports cancel_*]

# REGISTER PORT
set_input_delay 4000 -clock reg_clk [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay 4000 -clock reg_clk [get_ports {reg_ack reg_rdata*}]
set_false_path -from [get_ports reg_rst_n] -to [get_ports reg_ack]

set_load 2.0 [all_outputs]
set_max_fanout 12 [current_design]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
repair_design
repair_timing -setup -skip_pin_swap

report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 1
report_worst_slack -max -digits 1
