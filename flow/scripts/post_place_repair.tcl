# New buffers join the supplies before anything is judged.
global_connect

source $::env(CHAMOIS_FLOW)/scripts/report_slack.tcl
report_chamois_slack place_repair
