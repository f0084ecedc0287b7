set design $::env(DESIGN_NAME)
set out $::env(VIEWS_LEVEL_OUT)
set work $::env(OBJECTS_DIR)
read_db $::env(VIEWS_ODB)

# DEF
# The database as the view checks read it, and the open-layer trim below.
set def $work/$design.def
write_def $def

# LEF
set lef $out/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# The partition's obstruction on its open layer is cut down to the tiles that
# its own wires touch, as the flow's abstract does, so that the top can route
# across the rest.
if {[info exists ::env(CHAMOIS_OPEN_LAYER)] && $::env(CHAMOIS_OPEN_LAYER) ne ""} {
  set summary [exec python3 $::env(CHAMOIS_FLOW)/scripts/open_layer.py $def $::env(TECH_LEF) \
    $::env(CHAMOIS_OPEN_LAYER) $lef 2>@ stderr]
  utl::report "views: $summary"
}

# NETLISTS
# The logical netlist leaves out fill, decap and taps, which have no signal
# pins. Tie cells stay, because they drive the constant nets. The physical
# netlist has every instance and its supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
utl::report "views: [llength $physical] physical-only masters left out of $design.v"
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v
