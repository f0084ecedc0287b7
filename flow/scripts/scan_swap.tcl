# Every flop that shifts becomes its scan twin, enable on the level's scan_enable.
source $::env(CHAMOIS_FLOW)/scripts/scan_trees.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_enable] getNet]

# CHECKS
# A falling-edge flop or a latch would need a chain of its own.
foreach inst [$block getInsts] {
  if {[regexp {^(DFFL|SDFL|DHL|DLL)} [[$inst getMaster] getName]]} {
    utl::error FLW 931 "[$inst getName] ([[$inst getMaster] getName]) cannot join a rising-edge chain"
  }
}

# SWAP
# The scan flop has two more pins, so odb cannot swap the master in place.
# The instance is made again under its own name on the same nets.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {![scan_shift_clock $block [scan_clock [$inst findITerm CLK]]]} {
    lappend kept $name
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable
  incr swapped
}

# Flops that stay plain must be the listed exclusions.
foreach name $kept {
  if {![scan_excluded $name]} {
    utl::error FLW 932 "$name is on no shift clock and is not a listed exclusion"
  }
}
puts "CHAMOIS scan: $swapped flops swapped for scan flops, [llength $kept] kept off the chains"
