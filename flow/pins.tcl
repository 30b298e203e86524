# ============================================================================
# pins.tcl : port placement by edge, band and facing partition pin
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set die_top [microns [$die yMax]]
set layers $::env(PINS_LAYERS)
set end_clearance $::env(PINS_END_CLEARANCE)

# ---------------------------------------------------------------- helpers
proc port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

# Ports whose base name matches one of the patterns, in pattern order and
# then by bit. A port already placed is not taken again.
proc take_ports {patterns} {
  global taken
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      lassign [port_key $name] base bit
      if {[string match $pattern $base] && ![info exists taken($name)]} {
        lappend matched [list $base $bit $name]
        set taken($name) 1
      }
    }
    foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $matched]] {
      lappend ports [lindex $entry 2]
    }
  }
  return $ports
}

# Spreads ports evenly over a stretch of a vertical edge, south to north,
# alternating the pin layers; place_pin takes each to the nearest free track.
proc spread_ports {ports x bottom top} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($top - $bottom) / double($count)}]
  set layer_count [llength $::layers]
  if {$step * $layer_count < $::env(PINS_LEAST_PITCH)} {
    error [format "%d pins don't fit in %.2f um at x %.2f" $count [expr {$top - $bottom}] $x]
  }
  set index 0
  foreach port $ports {
    set y [expr {$bottom + ($index + 0.5) * $step}]
    set layer [lindex $::layers [expr {$index % $layer_count}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Spreads groups of ports over a stretch, each group in a share of it that
# follows its pin count.
proc spread_groups {groups x bottom top} {
  set lists {}
  set total 0
  foreach group $groups {
    set ports [take_ports $group]
    lappend lists $ports
    incr total [llength $ports]
  }
  set y $bottom
  foreach ports $lists {
    set height [expr {($top - $bottom) * [llength $ports] / double(max($total, 1))}]
    spread_ports $ports $x $y [expr {$y + $height}]
    set y [expr {$y + $height}]
  }
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      return [[$shape getTechLayer] getName]
    }
  }
  error "pin [$iterm getName] has no shape"
}

# ---------------------------------------------------------------- partition
if {$::env(FLOORPLAN_STACK_CELL) eq ""} {
  set bottom [expr {$die_bottom + $end_clearance}]
  set top [expr {$die_top - $end_clearance}]
  spread_groups $::env(PINS_WEST) $die_left $bottom $top
  spread_groups $::env(PINS_EAST) $die_right $bottom $top
} else {
  source $::env(FLOW_DIR)/pins_top.tcl
}

set left_over {}
foreach bterm [$block getBTerms] {
  if {![info exists taken([$bterm getName])]} {
    lappend left_over [$bterm getName]
  }
}
if {[llength $left_over] > 0} {
  error "ports in no pin group: [lrange $left_over 0 9]"
}

write_stage
