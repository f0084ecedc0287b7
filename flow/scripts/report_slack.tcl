# Setup slack at the slow corner and hold slack at the fast one, with the
# worst paths of each in the reports folder.
proc report_chamois_slack {stage} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
  utl::report [format "CHAMOIS %s: slow setup WNS %.1f ps TNS %.1f ps, fast hold WNS %.1f ps" \
    $stage [expr {min($wns, 0)}] $tns [expr {min($hold, 0)}]]
  set reports $::env(REPORTS_DIR)
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > $reports/chamois_${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 > $reports/chamois_${stage}_hold.rpt
  report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 1 > $reports/chamois_${stage}_endpoints.rpt
}
