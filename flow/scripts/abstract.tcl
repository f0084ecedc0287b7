# Abstract of a placed partition for the top: its LEF, and a Liberty view of
# the one corner named in CORNERS. A session holds one corner only, because
# with several loaded every view gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The model would count the boundary's driving cells into every arc, so the
# constraints are read without them.
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
# The views are those of functional mode, with the scan enable held low as
# sign-off holds it. Left free, it gave the partition's scan_enable pin setup
# and hold arcs to clk, and the top's tree builder then delayed the top's
# registers by over 8 ns.
unset -nocomplain ::env(CHAMOIS_FREE_SCAN_ENABLE)
read_sdc $::env(CHAMOIS_SDC)
rename set_driving_cell {}
rename set_driving_cell_in_sdc set_driving_cell

# A routed partition is extracted, a placed one estimated.
# The extractor does not annotate the timer by itself: run 11's views were
# timed with pin loads alone (clock-to-output 419 ps at SS for 699 with the
# wires). Its parasitics are therefore written and read back.
if {[string index $stage 0] >= 5} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/abstract_$corner.spef
  write_spef $spef
  read_spef $spef
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
source $::env(CHAMOIS_FLOW)/scripts/view_edges.tcl
chamois_view_edges_before
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
chamois_view_edges_after $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # OPEN LAYER
  # A routed partition carries little but its supply straps on the open
  # layer, so its whole-layer obstruction there is cut down to the tiles
  # that its own wires and vias touch. The top can then route across it.
  if {[string index $stage 0] >= 5 && [env_var_exists_and_non_empty CHAMOIS_OPEN_LAYER]} {
    set layer $::env(CHAMOIS_OPEN_LAYER)
    set def $::env(OBJECTS_DIR)/abstract_$stage.def
    write_def $def
    set summary [exec python3 $::env(CHAMOIS_FLOW)/scripts/open_layer.py $def $::env(TECH_LEF) $layer $lef 2>@ stderr]
    utl::report "CHAMOIS abstract: $summary"
  }
}
