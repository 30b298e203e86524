# ============================================================================
# legalize.tcl : room and legal places for new cells
# ============================================================================

# ---------------------------------------------------------------- room
# Fillers give way only in a window around each new cell: ECO_FILL_WINDOW
# um to either side and ECO_FILL_ROWS rows above and below.
proc make_room {cells} {
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set window_x [dbu $::env(ECO_FILL_WINDOW)]
  set window_y [expr {$::env(ECO_FILL_ROWS) * $row_height}]

  set rows [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict lappend rows [lindex [$inst getLocation] 1] $inst
    }
  }

  set removed 0
  foreach cell $cells {
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $window_x}]
    set x1 [expr {[$box xMax] + $window_x}]
    set y0 [expr {[$box yMin] - $window_y}]
    set y1 [expr {[$box yMax] + $window_y}]
    dict for {y fillers} $rows {
      if {$y < $y0 || $y >= $y1} {
        continue
      }
      set kept {}
      foreach filler $fillers {
        lassign [$filler getLocation] fx
        set fx1 [expr {$fx + [[$filler getMaster] getWidth]}]
        if {$fx1 > $x0 && $fx < $x1} {
          odb::dbInst_destroy $filler
          incr removed
        } else {
          lappend kept $filler
        }
      }
      dict set rows $y $kept
    }
  }
  puts "legalize: $removed fillers removed around [llength $cells] new cells"
  return $removed
}

# ---------------------------------------------------------------- legal places
# Every other cell is locked while the new ones are legalized, so that no
# cell of the start moves, and gets its own status back after.
proc legalize_new {cells} {
  set new [dict create]
  foreach cell $cells {
    dict set new [$cell getName] 1
  }
  set status [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $new [$inst getName]]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$::block findInst $name] setPlacementStatus $placement
  }
  check_placement -verbose
}
