# INPUT EDGES OF A PARTITION VIEW
# The partition is closed with a BUFx2 driving each of its inputs, and its
# Liberty view holds scalar constraint arcs, taken at one input edge with no
# limit on the edge. The top drove the partitions' inputs with edges of 154
# ps at the median and up to 1.26 ns (run 14, routed, SS: scan_in, scan_enable
# and configuration address pins), which the view neither limited nor saw. In
# flat timing the reset input's hold buffer took 127 ps behind an edge of
# 231 to 311 ps, where the view had taken 31 ps, and the top's setup into the
# partitions' reset missed by 44.9 ps where the view met it by 50.8 ps.
#
# A view is therefore taken with every data input at the edge of the budget
# (CHAMOIS_VIEW_INPUT_SLEW_PS, in the partition's configuration) for its
# setup arcs, and at a sharp edge, as before, for its hold arcs, since a
# slower edge would lower the hold constraint that a faster one must meet; each
# data input pin of the written Liberty carries that edge as its
# max_transition, which the top's repair and sign-off then hold it to. The
# clock input keeps its own tree's limit, which the top's clock check holds.
# Without the variable (the top's own views) nothing changes.

proc chamois_view_budget {} {
  if {[info exists ::env(CHAMOIS_VIEW_INPUT_SLEW_PS)] && $::env(CHAMOIS_VIEW_INPUT_SLEW_PS) ne ""} {
    return $::env(CHAMOIS_VIEW_INPUT_SLEW_PS)
  }
  return ""
}

proc chamois_view_clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return [lsort -unique $ports]
}

# Before the model is written: the data inputs at the budget's edge
proc chamois_view_edges_before {} {
  set budget [chamois_view_budget]
  if {$budget eq ""} {
    return
  }
  set clocks [chamois_view_clock_ports]
  set data {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
      lappend data $port
    }
  }
  set_input_transition -max $budget $data
  utl::report "CHAMOIS view: [llength $data] data inputs taken at a $budget ps edge for setup"
}

# After: the limit written into the Liberty's data input pins
proc chamois_view_edges_after {lib} {
  set budget [chamois_view_budget]
  if {$budget eq ""} {
    return
  }
  set summary [exec python3 $::env(CHAMOIS_FLOW)/scripts/view_edges.py $lib $budget {*}[chamois_view_clock_ports] 2>@ stderr]
  utl::report "CHAMOIS view: $summary"
}
