set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {u_chain0 u_chain1 u_chain2 u_chain3 u_chain4 u_chain5 u_chain6 u_chain7}

# LIBRARIES
# One corner a session. The memories have a typical view only, which stands
# in at both corners, as in the flow.
set process [dict get {slow SS fast FF} $corner]
set families {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {L R SL} {
  dict for {family date} $families {
    set library [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${process}_nldm_${date}.lib*]
    read_liberty $library
  }
}
foreach memory {fakeram7_64x256 fakeregfile_128x64 fakeram_32x46} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# NETLISTS
# The partition's netlist defines chamois_chain, which the top's leaves open.
read_verilog $::env(CHAIN_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design chamois
foreach partition $partitions {
  set cell [get_cells $partition]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "chamois_chain"} {
    error "$partition is not a linked chamois_chain"
  }
}
puts "flat netlist: [llength [get_cells -hierarchical *]] instances"

# PARASITICS
# The partition's SPEF is read once for each instance. Without SPEF the
# timing uses no wire load, which is for development only.
set extracted [expr {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""}]
if {$extracted} {
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(CHAIN_SPEF)
  }
} else {
  puts "note: no SPEF, so nets carry no parasitics"
}

# CONSTRAINTS
# After the tree the SDC takes propagated clocks and budgets ports from the
# mean arrival. The memories' 10% derate comes from the partition's SDC,
# which flat timing does not read.
if {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : $extracted} {
  set ::clock_tree_built 1
}
cd $root
source flow/constraints/chamois_$mode.sdc
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# CHECKS
# An unclocked register, an unconstrained endpoint or a net that the SPEF
# missed would hide a miss, so each fails as a violation does.
set failures 0
with_output_to_variable setup_report { check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks }
if {[string trim $setup_report] ne ""} {
  puts $setup_report
}
# Findings of the top alone are left to the top's own sign-off. Those inside
# a partition, or any loop or clock finding, only flat timing shows.
set inside [regexp -all -line {^\s+u_chain\d} $setup_report]
set other [regexp -all -line {^Warning: .*(loop|clock)} $setup_report]
if {$inside || $other} {
  puts "FAIL check_setup: $inside findings inside partitions, $other on loops or clocks"
  incr failures
} elseif {[string trim $setup_report] ne ""} {
  puts "note: check_setup findings above lie in the top alone"
}
if {$extracted} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  # The list can hold most of the nets, which a regular expression over the
  # whole report takes minutes to cut out.
  set first [string first " unannotated drivers.\n" $annotation]
  set last [string first "Found " $annotation [expr {$first + 1}]]
  if {$first < 0 || $last < 0 || ![regexp {Found (\d+)$} [string range $annotation 0 [expr {$first - 1}]] -> count]} {
    error "unparsed parasitic annotation report"
  }
  set names [string range $annotation [expr {$first + 22}] [expr {$last - 1}]]
  # Drivers that load nothing have no parasitics to annotate: unused input
  # ports (reg_addr[1:0], scan_in[33:32]) and the tree's dummy loads. Five
  # loaded ones are enough to fail the run.
  set missing {}
  set unloaded 0
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
      set loads 0
    } elseif {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set loads -1
    } else {
      set net {}
      set loads 1
    }
    if {[llength $net]} {
      incr loads [llength [get_pins -quiet -of_objects $net]]
    }
    if {$loads <= 0} {
      incr unloaded
      continue
    }
    lappend missing $name
    if {[llength $missing] == 5} break
  }
  if {[llength $missing]} {
    puts "FAIL nets without parasitics: $count drivers unannotated, such as [join $missing]"
    incr failures
  } else {
    puts "note: $unloaded unannotated drivers load nothing"
  }
}

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  if {$wns eq "" || $wns > 1e20} {
    puts "FAIL $check: no constrained path"
    incr failures
    continue
  }
  set verdict [expr {$wns >= 0 ? "ok  " : "FAIL"}]
  if {$wns < 0} {
    incr failures
  }
  puts [format "%s %-5s %-7s %-4s WNS %9.1f ps  TNS %11.1f ps" $verdict $check $mode $corner $wns $tns]
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts [format "%s flat timing %s %s%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
  [expr {$failures == 0 ? "PASS" : "FAIL"}] $mode $corner [expr {$extracted ? "" : " (no SPEF)"}] \
  $setup_wns $setup_tns $hold_wns $hold_tns]
exit [expr {$failures == 0 ? 0 : 1}]
