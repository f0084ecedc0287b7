# Sizes of the partition and of the top, as derived in the flow notes. The
# floorplan steps of both levels and the floorplan check read them here.

# PARTITION
set ::chamois_utilization 0.54           ;# grown cells over the free core
set ::chamois_growth 1.10                ;# clock tree, hold buffers and repair
set ::chamois_scan_flop 0.0729           ;# um2 that a scan flop adds, five sites
set ::chamois_margin 1.08                ;# die edge to core, four rows
set ::chamois_step_x 0.432               ;# sites of 0.054 um and M5 tracks of 0.048 um
set ::chamois_row 0.27
# The outline is frozen with the RTL. Routed, run 9 filled 53.9% of this core
# with cells and macros, and one site column less would not hold them at 54%.
set ::chamois_outline {81.648 341.01}

# TOP
set ::chamois_strip 11.88                ;# south strip, core edge to the partition row
set ::chamois_column 11.88               ;# west column, core edge to the first partition
set ::chamois_channel 6.0                ;# between two partitions
set ::chamois_step_y 2.16                ;# partition origins, so that their pins meet the top's tracks
set ::chamois_partitions 8

# Up to a whole number of steps, on the 1 nm grid
proc round_up {value step} {
  return [expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}]
}

# Partition origins and die of the top, for a partition of width x height um.
proc top_floorplan {width height} {
  global chamois_margin chamois_column chamois_strip chamois_channel chamois_step_x chamois_step_y chamois_partitions
  set x0 [round_up [expr {$chamois_margin + $chamois_column}] $chamois_step_x]
  set y0 [round_up [expr {$chamois_margin + $chamois_strip}] $chamois_step_y]
  set pitch [round_up [expr {$width + $chamois_channel}] $chamois_step_x]
  set die_width [expr {round(($x0 + ($chamois_partitions - 1) * $pitch + $width + $chamois_margin) * 1000) / 1000.0}]
  set die_height [expr {round(($y0 + $height + $chamois_margin) * 1000) / 1000.0}]
  return [dict create x0 $x0 y0 $y0 pitch $pitch width $die_width height $die_height]
}

# Partition die for a netlist of cell_area um2 of standard cells and flops
# flops, whose macros and their keep-outs take blocked_area um2. Its height
# makes the top twice as wide as it is tall.
proc partition_floorplan {cell_area flops blocked_area} {
  global chamois_utilization chamois_growth chamois_scan_flop chamois_margin chamois_step_x chamois_row
  set grown [expr {$cell_area * $chamois_growth + $flops * $chamois_scan_flop}]
  set core [expr {$grown / $chamois_utilization + $blocked_area}]

  # The top's height is the partition's plus a fixed strip, and its width eight
  # partitions plus fixed channels. Both are linear in the partition's size,
  # so height = slope x width + offset, and the core area is quadratic in width.
  set top0 [top_floorplan 0.0 0.0]
  set top1 [top_floorplan [expr {100 * $chamois_step_x}] 0.0]
  set slope [expr {([dict get $top1 width] - [dict get $top0 width]) / (100 * $chamois_step_x) / 2.0}]
  set offset [expr {[dict get $top0 width] / 2.0 - [dict get $top0 height]}]
  set m [expr {2 * $chamois_margin}]
  set a $slope
  set b [expr {$offset - $m - $slope * $m}]
  set c [expr {-$m * ($offset - $m) - $core}]
  set width [round_up [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}] $chamois_step_x]
  set height [round_up [expr {$slope * $width + $offset}] $chamois_row]
  set derived [list $width $height]
  if {[info exists ::chamois_outline]} {
    lassign $::chamois_outline width height
  }
  set frozen_core [expr {($width - $m) * ($height - $m)}]
  return [dict create width $width height $height core_needed $core growth [expr {$grown / $cell_area - 1}] \
    core $frozen_core slope $slope offset $offset derived $derived fits [expr {$frozen_core >= $core}]]
}

# Standard-cell area, flops, and macro area with keep-outs of halo_x by
# halo_y um, of the loaded block
proc netlist_areas {halo_x halo_y} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set flops 0
  set blocked 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / $micron}]
    set height [expr {[$master getHeight] / $micron}]
    if {[$master isBlock]} {
      set blocked [expr {$blocked + ($width + 2 * $halo_x) * ($height + 2 * $halo_y)}]
    } else {
      set cells [expr {$cells + $width * $height}]
      if {[$master isSequential]} {
        incr flops
      }
    }
  }
  return [dict create cells $cells flops $flops blocked $blocked]
}
