# Every placed instance, macro and signal pin of a level, one a line, for the
# placement picture.
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(DUMP) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![$inst isPlaced] || [string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out "$kind [$inst getName] [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}] [$inst getOrient]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage - [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$bterm getName] [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]"
  }
}
close $out
