# ============================================================================
# floorplan.tcl : outline and rows from the netlist's cell area
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# ---------------------------------------------------------------- measured area
# Flops count at the area of their scan twins, which replace them after this
# stage, so that the utilization holds for the netlist as it is placed.
set cell_area 0.0
set scan_growth 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [find_master $twin]
    set twin_area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
if {$cell_area == 0.0} {
  error "the netlist has no standard cells"
}
set logic_area [expr {$cell_area + $scan_growth}]
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]

# ---------------------------------------------------------------- site and grid
set site_name $::env(FLOORPLAN_SITE)
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set margin $::env(FLOORPLAN_MARGIN)
set block_grid $::env(FLOORPLAN_BLOCK_GRID)

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ---------------------------------------------------------------- outline
set stack_cell $::env(FLOORPLAN_STACK_CELL)
if {$stack_cell eq ""} {
  set core_height [expr {$::env(FLOORPLAN_ROWS) * $row_height}]
  set core_width [expr {$logic_area / $utilization / $core_height}]
  set usable_area [expr {$core_width * $core_height}]
} else {
  # Partitions stack on the east edge, lane 0 to the north. The width left
  # to the west gives the top's own logic its utilization over the area where
  # cells may stand: the partitions' column (channels included, which only
  # clock and repair buffers may use) and the macros with their halos are
  # left out. The strip can't be narrower than two macro columns with their
  # pin channels and the gap to the partitions.
  set lanes [partition_lanes $stack_cell]
  set lane_count [dict size $lanes]
  set stack_master [find_master $stack_cell]
  set part_width [microns [$stack_master getWidth]]
  set part_height [microns [$stack_master getHeight]]
  set channel $::env(FLOORPLAN_CHANNEL)
  set part_pitch [expr {$part_height + $channel}]
  if {abs($part_pitch / $block_grid - round($part_pitch / $block_grid)) > 1e-6} {
    error "partition pitch $part_pitch um is off the $block_grid um block grid"
  }
  set stack_height [expr {$lane_count * $part_height + ($lane_count - 1) * $channel}]
  set core_height [snap_up [expr {$stack_height + $block_grid}] $row_height]

  set halo $::env(FLOORPLAN_HALO)
  set macro_master [find_master $::env(FLOORPLAN_MACRO_CELL)]
  set macro_width [microns [$macro_master getWidth]]
  set macro_height [microns [$macro_master getHeight]]
  set macro_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(FLOORPLAN_MACRO_CELL)} {
      incr macro_count
    }
  }
  set macro_keepout [expr {$macro_count * ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]

  # The gap between each band's east macro column and its partition is kept
  # free of placed logic for the routes to the partition's west pins.
  set gap_keepout [expr {$lane_count * ($::env(FLOORPLAN_PARTITION_GAP) - $halo) * $part_height}]
  set macro_keepout [expr {$macro_keepout + $gap_keepout}]
  set column_width [expr {$part_width + $halo + $block_grid}]
  set strip_by_area [expr {($logic_area / $utilization + $macro_keepout) / $core_height}]
  set strip_least [expr {2 * ($macro_width + $::env(FLOORPLAN_PIN_CHANNEL)) + $::env(FLOORPLAN_PARTITION_GAP)}]
  set core_width [expr {max($strip_by_area, $strip_least) + $column_width}]
  set usable_area [expr {max($strip_by_area, $strip_least) * $core_height - $macro_keepout}]
  puts [format "floorplan: strip %.2f um by area, %.2f um least" $strip_by_area $strip_least]
}

set die_width [snap_up [expr {$core_width + 2 * $margin}] $site_width]
set die_height [snap_up [expr {$core_height + 2 * $margin}] $row_height]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# ---------------------------------------------------------------- partitions
if {$stack_cell ne ""} {
  set x [snap_down [expr {$die_width - $margin - $part_width}] $block_grid]
  set y [snap_up $margin $block_grid]
  for {set lane [expr {$lane_count - 1}]} {$lane >= 0} {incr lane -1} {
    set inst [dict get $lanes $lane]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + $part_pitch}]
  }
}

# ---------------------------------------------------------------- report
puts [format "floorplan: die %.3f x %.3f um, cell area %.1f um2 + scan %.1f um2, blocks %.1f um2" \
  $die_width $die_height $cell_area $scan_growth $block_area]
puts [format "floorplan: utilization %.1f%% of %.1f um2 usable core area" \
  [expr {100.0 * $logic_area / $usable_area}] $usable_area]

write_stage
