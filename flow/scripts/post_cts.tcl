# Port budgets count from the built tree, so the constraints are read again
# before any repair. The flow's own SDC_FILE is gone by this stage.
set ::clock_tree_built 1
read_sdc $::env(CHAMOIS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
source $::env(CHAMOIS_FLOW)/scripts/report_slack.tcl
report_chamois_slack cts
