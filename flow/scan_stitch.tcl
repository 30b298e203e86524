# ============================================================================
# scan_stitch.tcl : chains by domain and location
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# ---------------------------------------------------------------- flops by domain
# A flop's domain is the clock that reaches it in the functional mode. Each
# segment runs through the domains in this order, so a chain changes domain
# only at the few places where one domain's run ends.
set domain_order $::env(SCAN_DOMAINS)
array set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set domain([[sta::sta_to_db_inst $cell] getName]) [get_name $clock]
  }
}

set stripe [dbu $::env(SCAN_STRIPE)]
set flops {}
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_FLOPS) [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![info exists domain($name)]} {
    error "scan flop $name has no clock"
  }
  set rank [lsearch -exact $domain_order $domain($name)]
  if {$rank < 0} {
    error "scan flop $name is on $domain($name), which is not in the domain order"
  }
  lassign [$inst getLocation] x y
  # Serpentine order: stripes of rows from south to north, west to east in
  # even stripes and back in odd ones.
  set row [expr {$y / $stripe}]
  set along [expr {$row % 2 == 0 ? $x : -$x}]
  lappend flops [list $inst $rank $row $along $y]
}

# ---------------------------------------------------------------- segments
# In the top, a flop belongs to the band of the partition beside it, and each
# band's flops form the top segments of the chains that enter that
# partition, so a chain stays in its band. A partition's flops are cut into
# its segments in one piece.
proc serpentine {flops} {
  set ordered [lsort -integer -index 3 $flops]
  set ordered [lsort -integer -index 2 $ordered]
  return [lsort -integer -index 1 $ordered]
}

proc cut {flops count} {
  set pieces {}
  set total [llength $flops]
  set start 0
  for {set piece 0} {$piece < $count} {incr piece} {
    set end [expr {($piece + 1) * $total / $count}]
    lappend pieces [lrange $flops $start [expr {$end - 1}]]
    set start $end
  }
  return $pieces
}

set stack_cell $::env(FLOORPLAN_STACK_CELL)
set segments {}
if {$stack_cell ne ""} {
  set lanes [partition_lanes $stack_cell]
  set lane_count [dict size $lanes]
  set channel [dbu $::env(FLOORPLAN_CHANNEL)]
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set band_flops($lane) {}
  }
  foreach flop $flops {
    set y [lindex $flop 4]
    set band [expr {$lane_count - 1}]
    dict for {lane partition} $lanes {
      if {$y >= [[$partition getBBox] yMin] - $channel} {
        set band [expr {min($band, $lane)}]
      }
    }
    lappend band_flops($band) $flop
  }
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend segments {*}[cut [serpentine $band_flops($lane)] $::env(SCAN_PARTITION_SEGMENTS)]
  }
} else {
  set segments [cut [serpentine $flops] $::env(SCAN_SEGMENTS)]
}
if {[llength $segments] != $::env(SCAN_SEGMENTS)} {
  error "[llength $segments] segments, not $::env(SCAN_SEGMENTS)"
}

# ---------------------------------------------------------------- stitching
set scan_enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan enable port $::env(SCAN_ENABLE) has no net"
}
proc connect_new {iterm name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  $iterm connect $net
  return $net
}

# What a segment ends on: the scan output port, or in the top the
# partition's segment input, whose segment output must already drive the port.
proc segment_end {segment} {
  set out_port [$::block findBTerm "$::env(SCAN_OUT)\[$segment\]"]
  if {$::env(FLOORPLAN_STACK_CELL) eq ""} {
    return [list $out_port "" $out_port]
  }
  set lane [expr {$segment / $::env(SCAN_PARTITION_SEGMENTS)}]
  set partition [dict get $::lanes $lane]
  set local [expr {$segment % $::env(SCAN_PARTITION_SEGMENTS)}]
  return [list [$partition findITerm "$::env(SCAN_IN)\[$local\]"] \
    [$partition findITerm "$::env(SCAN_OUT)\[$local\]"] $out_port]
}

# True if a pin drives the port, directly or through the buffers that the
# placer's repair may have put on the way.
proc reaches {pin port} {
  set net [$pin getNet]
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    if {[$port getNet] eq $net} {
      return 1
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set outputs {}
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal]} {
          lappend outputs $other
        }
      }
      if {[llength $outputs] == 1} {
        set next [[lindex $outputs 0] getNet]
      }
    }
    set net $next
  }
  return 0
}

# Removes a net left without loads, and the buffers that only fed it.
proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      lappend drivers $iterm
    }
    set input "NULL"
    foreach driver $drivers {
      set inst [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return
      }
      set input [[lindex $inputs 0] getNet]
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $input
  }
}

set report [open $::env(LAYOUT_DIR)/reports/scan_chains.txt w]
puts $report [format "%-8s %6s  %-40s %-40s %s" segment flops first last domains]
for {set segment 0} {$segment < $::env(SCAN_SEGMENTS)} {incr segment} {
  set chain [lindex $segments $segment]
  if {[llength $chain] == 0} {
    error "segment $segment has no flops"
  }

  # No segment ends on a synchronizer's first stage: such a flop moves up
  # ahead of the last flop of its own domain run.
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match $::env(SCAN_SYNC_FIRST) [[lindex $chain $index 0] getName]]} {
      break
    }
  }
  if {$index != $last} {
    set tail [lindex $chain $index]
    set chain [linsert [lreplace $chain $index $index] end $tail]
  }

  set in_port [$block findBTerm "$::env(SCAN_IN)\[$segment\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    error "scan input $::env(SCAN_IN)\[$segment\] has no net"
  }

  # Free the segment's end from the feedthrough of the netlist.
  lassign [segment_end $segment] end_pin out_pin out_port
  set old [$end_pin getNet]
  if {$old ne "NULL"} {
    $end_pin disconnect
    drop_dangling $old
  }
  set end_net [odb::dbNet_create $block "scan_segment_${segment}_out"]
  $end_pin connect $end_net
  if {$out_pin ne "" && ![reaches $out_pin $out_port]} {
    error "[[$out_pin getInst] getName]/[[$out_pin getMTerm] getName] is not wired to [$out_port getName]"
  }

  set previous $in_net
  set domains {}
  foreach entry $chain {
    set inst [lindex $entry 0]
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [connect_new $qn "[$inst getName]_qn"]
    }
    set name $domain([$inst getName])
    if {[lindex $domains end] ne $name} {
      lappend domains $name
    }
  }

  # The last flop's QN reaches the end through an AND with scan_en. The
  # chain's end is then constant in the functional mode, so the flop's own
  # domain never reaches a scan output or the next segment there.
  set gate [odb::dbInst_create $block [find_master $::env(SCAN_END_GATE)] "scan_segment_${segment}_end"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm Y] connect $end_net
  $gate setLocation {*}[[lindex $chain end 0] getLocation]
  $gate setPlacementStatus PLACED

  puts $report [format "%-8d %6d  %-40s %-40s %s" $segment [llength $chain] \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName] [join $domains ,]]
}
close $report

global_connect

puts "scan_stitch: [llength $flops] flops in $::env(SCAN_SEGMENTS) segments"
write_stage
