# Hold repair in another mode's constraints, on the database after the tree.
# The flow's own repair sees the functional constraints only. In shift mode
# the register and core trees both run on shift_clk[3], and the paths
# between them, which are crossings in functional mode, missed hold by up to
# 117 ps at the fast corner even with the trees balanced (the derates on the
# register tree's delay chain). Repairing them here adds delay only on those
# paths, whose functional constraint is a maximum delay with a wide margin.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(CHAMOIS_MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/4_cts.odb
