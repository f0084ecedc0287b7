read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

switch $::env(SPOIL) {
  slvt {
    # Every LVT and RVT cell that has an SLVT twin becomes SLVT.
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "spoil: $swapped cells made SLVT"
  }
  utilization {
    # Every other standard cell is removed.
    set removed 0
    set index 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      if {[incr index] % 2} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "spoil: $removed cells removed"
  }
  channels {
    # u_chain4 moves 7 um east, so that it leaves a wide channel to the west
    # and overlaps its eastern neighbour.
    set inst [$block findInst u_chain4]
    set micron [$block getDbUnitsPerMicron]
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {$x + 7 * $micron}] $y
    $inst setPlacementStatus FIRM
    puts "spoil: u_chain4 moved 7 um east"
  }
  default {
    error "unknown SPOIL $::env(SPOIL)"
  }
}
write_db $::env(SPOILED)
