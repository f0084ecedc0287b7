source $::env(CHAMOIS_FLOW)/scripts/scan_stitch.tcl
# New buffers join the supplies before anything is judged.
global_connect

source $::env(CHAMOIS_FLOW)/scripts/report_slack.tcl
report_chamois_slack global_place
