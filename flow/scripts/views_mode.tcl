source $::env(PLATFORM_TCL)
set design $::env(DESIGN_NAME)
set out $::env(VIEWS_LEVEL_OUT)
set mode $::env(VIEWS_MODE)

# LIBRARIES
# Every corner is loaded, so that each port budget is counted from a register
# near the mean clock arrival at all of them.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
read_spef $out/${design}_slow.spef

# CONSTRAINTS
# The mode's file as sign-off reads it, on the built clock tree, with the scan
# enable held as the mode holds it.
unset -nocomplain ::env(CHAMOIS_FREE_SCAN_ENABLE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/${design}_$mode.sdc
