# A copy of a placed partition with three faults that the floorplan check must
# find: the history memory mirrored, so that its pins face the core edge, the
# clock pin moved to the north edge, and a die sized for a netlist of half
# the cell area.
read_db $::env(ODB)
set block [ord::get_db_block]
set memory [$block findInst u_history/u_macro]
$memory setPlacementStatus PLACED
$memory setOrient MY
$memory setPlacementStatus FIRM
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {$top - $height}] $x1 $top
set area [odb::dbDoubleProperty_find $block chamois_cell_area]
$area setValue [expr {[$area getValue] / 2}]
write_db $::env(SPOILED)
