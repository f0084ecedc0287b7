source $::env(PLATFORM_TCL)
set corner $::env(VIEWS_CORNER)
set design $::env(DESIGN_NAME)
set out $::env(VIEWS_LEVEL_OUT)

# LIBRARIES
# One corner only: with several loaded, write_timing_model gives every view
# the slow clock-to-output.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_ODB)

# A macro without a timing view would be left out of the model's paths.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      error "views: no $corner Liberty view of [$master getName]"
    }
  }
}

# PARASITICS
# The kit has one set of extraction rules, so the slow session extracts the
# parasitics of every corner and the others copy its SPEF. The extractor does
# not annotate the timer, so each session reads the SPEF back. The vias take
# their resistance from the database, which set_layer_rc sets, because the
# rules have none.
set spef $out/${design}_slow.spef
if {$corner eq "slow"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
} else {
  file copy -force $spef $out/${design}_$corner.spef
}
read_spef $spef

# CONSTRAINTS
# Functional mode with the scan enable held low, as sign-off times it. The
# driving cells are left out, because the model would count them into every
# arc.
unset -nocomplain ::env(CHAMOIS_FREE_SCAN_ENABLE)
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
read_sdc $::env(CHAMOIS_SDC)
rename set_driving_cell {}
rename set_driving_cell_in_sdc set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
# A partition's data inputs at the edge of its budget (view_edges.tcl).
source $::env(CHAMOIS_FLOW)/scripts/view_edges.tcl
chamois_view_edges_before
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
chamois_view_edges_after $out/${design}_$corner.lib
