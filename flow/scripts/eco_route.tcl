# Detailed route of a timing ECO, in a session of its own. A route that
# stopped on a pin without access (DRT-1231) and was started again in the same
# session ran 60 iterations without work and left 187 markers (run 12's
# partition), so each attempt runs in a fresh session.
source $::env(SCRIPTS_DIR)/load.tcl
# The pass's own constraints (eco.tcl, MODES), for its report at the end.
set eco_sdc 5_route.sdc
set eco_suffix ""
if {[env_var_exists_and_non_empty CHAMOIS_ECO_SDC]} {
  set eco_sdc $::env(CHAMOIS_ECO_SDC)
}
if {[env_var_exists_and_non_empty CHAMOIS_ECO_TAG]} {
  set eco_suffix _$::env(CHAMOIS_ECO_TAG)
}
set ::clock_tree_built 1
load_design $::env(CHAMOIS_ECO_INPUT) $eco_sdc
set block [ord::get_db_block]
remove_fillers

set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# PIN ACCESS
# The router can stop on a pin of an untouched net beside a moved cell. The
# instances of every pin that the session names lose their nets' wires, and
# the make target starts the next session on the database written here. Runs
# 13 to 18 stripped only the last pin named, and each stopped once more on a
# pin that the first stop had already named, which cost a session of about
# 17 minutes.
if {[catch {detailed_route {*}$arguments} message]} {
  set log [exec cat $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set insts {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
    }
    if {$inst eq "NULL"} {
      error "CHAMOIS eco: detailed route failed on $pin, an instance that the database does not hold ($message)"
    }
    if {$inst ni $insts} {
      lappend insts $inst
    }
  }
  if {$insts eq {}} {
    error "CHAMOIS eco: detailed route failed ($message)"
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::report "CHAMOIS eco: [$inst getName] has a pin without access, its nets are routed again"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_route_eco_retry.odb
  exit
}
filler_placement $::env(FILL_CELLS)
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# ROUTED TIMING
# Extracted only after the database is written, because the extractor
# reorders its wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_route_eco_after$eco_suffix.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
source $::env(CHAMOIS_FLOW)/scripts/report_slack.tcl
report_chamois_slack eco_after$eco_suffix
