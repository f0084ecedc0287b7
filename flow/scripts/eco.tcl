# Timing ECO on a routed database. Reads 5_route_routed.odb, the routed copy
# that the make target keeps, and writes 5_route.odb for the finishing steps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

source $::env(CHAMOIS_FLOW)/scripts/report_slack.tcl

# EXTRACTED TIMING
# Extracted once and read back for each corner: annotated straight from the
# extractor, the slow corner showed no setup miss where sign-off found 56.
define_process_corner -ext_model_index 0 X
proc eco_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_route_$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

eco_parasitics eco_before
report_chamois_slack eco_before

# REPAIR
# Repair works on the extracted parasitics. Every net whose pins change or
# move loses its wires and is routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set nets_before [$net getName] [lsort $pins]
}

remove_fillers
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    set key [$inst getName]
    if {![dict exists $before $key] ||
        [dict get $before $key] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      set moved 1
    }
  }
  set name [$net getName]
  if {$moved || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::report "CHAMOIS eco: $touched nets to route again"

# ROUTING
global_route -start_incremental
global_route -end_incremental
set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments
filler_placement $::env(FILL_CELLS)

eco_parasitics eco_after
report_chamois_slack eco_after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
