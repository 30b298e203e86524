# ============================================================================
# pins_top.tcl : top ports facing the partitions and in lane bands
# ============================================================================

# ---------------------------------------------------------------- east: facing
# Every lane port goes to the height and layer of the partition pin that it
# faces, so the top joins them by one straight wire.
set lanes [partition_lanes $::env(FLOORPLAN_STACK_CELL)]
dict for {lane inst} $lanes {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [port_key [$mterm getName]] base bit
    set port ""
    foreach mapping $::env(PINS_FACING) {
      lassign [split $mapping =] pin_base port_base
      if {$base eq $pin_base} {
        set port [format $port_base $lane]
        if {$bit >= 0} {
          append port "\[$bit\]"
        }
      }
    }
    if {$port eq ""} {
      continue
    }
    if {[$block findBTerm $port] eq "NULL"} {
      error "no port $port to face [$inst getName]/[$mterm getName]"
    }
    set box [$iterm getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name $port -layer [pin_layer $iterm] -location [list $die_right $y] -force_to_die_boundary
    set taken($port) 1
  }
}

# The shared transmit clock and reset enter between lanes 1 and 2.
set upper [[dict get $lanes 1] getBBox]
set lower [[dict get $lanes 2] getBBox]
set middle [microns [expr {([$upper yMin] + [$lower yMax]) / 2}]]
set ports [take_ports $::env(PINS_EAST_MIDDLE)]
set half [expr {[llength $ports] * $::env(PINS_LEAST_PITCH) / 2.0}]
spread_ports $ports $die_right [expr {$middle - $half}] [expr {$middle + $half}]

# ---------------------------------------------------------------- west: bands
# Symbol s of a transmit beat (bits 10s+9:10s) belongs to lane s mod 4. On the
# receive bus, bits 399:0 hold codeword A symbol k, which is pair symbol 2k,
# and bits 799:400 codeword B symbol k, pair symbol 2k+1. The key orders a
# lane's bits by symbol and bit, as the partition's beat pins are ordered.
proc codeword_lane {bus bit} {
  if {$bus eq $::env(PINS_TX_CODEWORD)} {
    set symbol [expr {$bit / 10}]
  } elseif {$bit < 400} {
    set symbol [expr {2 * ($bit / 10)}]
  } else {
    set symbol [expr {2 * (($bit - 400) / 10) + 1}]
  }
  return [list [expr {$symbol % 4}] [expr {($symbol / 4) * 10 + $bit % 10}]]
}

foreach bus [list $::env(PINS_TX_CODEWORD) $::env(PINS_RX_CODEWORD)] {
  foreach bterm [$block getBTerms] {
    lassign [port_key [$bterm getName]] base bit
    if {$base eq $bus} {
      lassign [codeword_lane $bus $bit] lane key
      lappend band($lane,$bus) [list $key [$bterm getName]]
      set taken([$bterm getName]) 1
    }
  }
}

# control window across the middle of the west edge
set control {}
foreach group $::env(PINS_WEST_MIDDLE) {
  lappend control {*}[take_ports $group]
}
set half [expr {[llength $control] * $::env(PINS_LEAST_PITCH) / 2.0}]
set control_bottom [expr {$middle - $half}]
set control_top [expr {$middle + $half}]
spread_ports $control $die_left $control_bottom $control_top

# Each lane's band spans its partition and half of each channel beside it,
# less the control window; transmit bits lie south of receive bits, as the
# partition's beat pins lie south of its word pins.
set lane_count [dict size $lanes]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set box [[dict get $lanes $lane] getBBox]
  set channel_half [expr {$::env(FLOORPLAN_CHANNEL) / 2.0}]
  set bottom [expr {[microns [$box yMin]] - $channel_half}]
  set top [expr {[microns [$box yMax]] + $channel_half}]
  if {$lane == $lane_count - 1} {
    set bottom [expr {$die_bottom + $end_clearance}]
  }
  if {$lane == 0} {
    set top [expr {$die_top - $end_clearance}]
  }
  if {$top > $control_bottom && $bottom < $control_bottom} {
    set top $control_bottom
  }
  if {$bottom < $control_top && $top > $control_top} {
    set bottom $control_top
  }
  set ports {}
  foreach bus [list $::env(PINS_TX_CODEWORD) $::env(PINS_RX_CODEWORD)] {
    foreach entry [lsort -integer -index 0 $band($lane,$bus)] {
      lappend ports [lindex $entry 1]
    }
  }
  spread_ports $ports $die_left $bottom $top
}
