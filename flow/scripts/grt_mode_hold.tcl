# Hold repair on the global route's parasitics, in the constraints that
# CHAMOIS_MODE_SDC names and with the flow's hold margin
# (HOLD_SLACK_MARGIN), on 5_1_grt.odb, which it writes back, when the
# top's route-top runs with CHAMOIS_GRT_SHIFT_HOLD set. The flow's own
# repair at global route reads the functional constraints only, and the
# shift-mode repair after the tree (mode_hold.tcl) works on the placed
# estimate: in trial 16b
# it met shift-mode hold there (+8.9 ps) and left no buffer on the scan
# inputs into partition 0, where the routed top missed hold by 79.0 ps at
# SS (scan_in[1] into u_chain0/scan_in[1], 48 endpoints), behind a wire of
# 39.7 fF that the placed estimate had not seen. A repair on the routed
# database (eco-top) needs a detailed route of its own, which took over an
# hour for 186 nets. The guides of the nets that the repair changes are
# written with the database, which the detailed route reads.
#
# Switched off: in trial 16e the repair started at -74.7 ps on
# u_chain0/scan_in[2], whose input buffers stand in the west column,
# logged legalisations of the whole top (about 20,500 cells) between its
# iterations and made no progress in 10 minutes; on trial 16d's global
# route it met 81 endpoints with 101 buffers in under a minute
# (runs/trials_0a41bb1.rst).
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
file copy -force $::env(CHAMOIS_MODE_SDC) $::env(RESULTS_DIR)/5_1_grt_mode.sdc
load_design 5_1_grt.odb 5_1_grt_mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement -verbose
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
file delete $::env(RESULTS_DIR)/5_1_grt_mode.sdc
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
