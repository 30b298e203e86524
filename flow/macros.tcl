# ============================================================================
# macros.tcl : deskew macro columns, row cuts and taps
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# ---------------------------------------------------------------- helpers
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Partition output pin reached first when tracing back from a macro input
# through the cells that feed it, or "" within the depth limit.
proc trace_to_partition {iterm stack_cell depth} {
  set frontier [list $iterm]
  set seen [dict create]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach sink $frontier {
      set net [$sink getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $stack_cell} {
          return $driver
        }
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# A column's pin edge is moved west until it stands just west of a strap
# pair of the given layer. The pairs' via stacks down to the M2 rails block
# M4 tracks in every row, so the pin channel in front of the macro pins is
# kept clear of them.
proc clear_of_straps {x layer clearance grid} {
  foreach strap $::env(PDN_STRAPS) {
    lassign $strap strap_layer width spacing pitch offset
    if {$strap_layer eq $layer} {
      set origin [expr {[microns [[$::block getCoreArea] xMin]] + $offset}]
      set strap_x [expr {$origin + floor(($x + $clearance - $origin) / $pitch) * $pitch}]
      return [snap_down [expr {$strap_x - $clearance}] $grid]
    }
  }
  error "no $layer straps in PDN_STRAPS"
}

# ---------------------------------------------------------------- deskew macros
# Each macro is traced back from its write data to the partition word bit
# that fills it, which gives its lane and its bank (64 bits a bank).
set stack_cell $::env(FLOORPLAN_STACK_CELL)
if {$stack_cell ne ""} {
  set lanes [partition_lanes $stack_cell]
  set macro_cell $::env(FLOORPLAN_MACRO_CELL)
  set macro_master [find_master $macro_cell]
  set macro_width [microns [$macro_master getWidth]]
  set macro_height [microns [$macro_master getHeight]]
  set grid $::env(FLOORPLAN_BLOCK_GRID)

  set lane_of_inst [dict create]
  dict for {lane inst} $lanes {
    dict set lane_of_inst [$inst getName] $lane
  }

  set slots [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_cell} {
      continue
    }
    set driver [trace_to_partition [$inst findITerm {wdata_in[0]}] $stack_cell $::env(MACROS_TRACE_DEPTH)]
    if {$driver eq ""} {
      error "macro [$inst getName]: no partition within $::env(MACROS_TRACE_DEPTH) cells of wdata_in\[0\]"
    }
    set lane [dict get $lane_of_inst [[$driver getInst] getName]]
    if {![regexp {\[(\d+)\]$} [[$driver getMTerm] getName] -> bit]} {
      error "macro [$inst getName]: traced to [[$driver getMTerm] getName], no word bit"
    }
    set bank [expr {$bit / 64}]
    if {[dict exists $slots $lane,$bank]} {
      error "macros [$inst getName] and [[dict get $slots $lane,$bank] getName] both hold lane $lane bank $bank"
    }
    dict set slots $lane,$bank $inst
  }

  # Two columns of two west of each partition, pins to the west. Banks 0 and
  # 1 form the east column, 2 and 3 the west one, south before north; the pin
  # channel lies west of each column.
  dict for {lane partition} $lanes {
    set box [$partition getBBox]
    set part_left [microns [$box xMin]]
    set part_bottom [microns [$box yMin]]
    set part_top [microns [$box yMax]]
    set east_x [clear_of_straps [expr {$part_left - $::env(FLOORPLAN_PARTITION_GAP) - $macro_width}] \
      $::env(MACROS_STRAP_LAYER) $::env(MACROS_STRAP_CLEARANCE) $grid]
    set west_x [clear_of_straps [expr {$east_x - $::env(FLOORPLAN_PIN_CHANNEL) - $macro_width}] \
      $::env(MACROS_STRAP_LAYER) $::env(MACROS_STRAP_CLEARANCE) $grid]
    set south_y [snap_up $part_bottom $grid]
    set north_y [snap_down [expr {$part_top - $macro_height}] $grid]
    for {set bank 0} {$bank < 4} {incr bank} {
      if {![dict exists $slots $lane,$bank]} {
        error "no macro holds lane $lane bank $bank"
      }
      set inst [dict get $slots $lane,$bank]
      set x [expr {$bank < 2 ? $east_x : $west_x}]
      set y [expr {$bank % 2 == 0 ? $south_y : $north_y}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
      $inst setPlacementStatus FIRM
      puts [format "macros: lane %d bank %d %s at %.3f %.3f" $lane $bank [$inst getName] $x $y]
    }
  }
}

# ---------------------------------------------------------------- channels
# Every horizontal route of the top that crosses the partitions' columns
# must use a channel, because the partitions block M1 to M6 and M7 runs
# vertically. A soft blockage keeps the global placer's cells out of them
# and leaves them to clock and repair buffers.
if {$stack_cell ne ""} {
  for {set lane 1} {$lane < [dict size $lanes]} {incr lane} {
    set upper [[dict get $lanes [expr {$lane - 1}]] getBBox]
    set lower [[dict get $lanes $lane] getBBox]
    create_blockage -region [list [microns [$lower xMin]] [microns [$lower yMax]] \
      [microns [$lower xMax]] [microns [$upper yMin]]] -soft
  }
}

# Between each east column and its partition, the nets to the partition's
# west pins step down from M6 to their M4 and M6 pins, so the placer keeps
# its cells out of that gap as well.
if {$stack_cell ne ""} {
  dict for {lane partition} $lanes {
    set box [$partition getBBox]
    set part_left [microns [$box xMin]]
    create_blockage -region [list [expr {$part_left - $::env(FLOORPLAN_PARTITION_GAP) + $::env(FLOORPLAN_HALO)}] \
      [microns [$box yMin]] $part_left [microns [$box yMax]]] -soft
  }
}

# ---------------------------------------------------------------- rows and taps
tapcell -distance $::env(MACROS_TAP_DISTANCE) \
  -tapcell_master $::env(MACROS_TAP_CELL) \
  -endcap_master $::env(MACROS_TAP_CELL) \
  -halo_width_x $::env(FLOORPLAN_HALO) \
  -halo_width_y $::env(FLOORPLAN_HALO)

write_stage
