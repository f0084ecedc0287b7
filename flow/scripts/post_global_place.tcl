if {[env_var_exists_and_non_empty CHAMOIS_COLUMN_MODULES]} {
  source $::env(CHAMOIS_FLOW)/scripts/top_column.tcl
}
source $::env(CHAMOIS_FLOW)/scripts/scan_stitch.tcl
# New buffers join the supplies before anything is judged.
global_connect

source $::env(CHAMOIS_FLOW)/scripts/report_slack.tcl
report_chamois_slack global_place
