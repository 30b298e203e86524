# ============================================================================
# scan_stitch.tcl : chains by domain and location
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# ---------------------------------------------------------------- flops by domain
# A flop's domain is the clock that reaches it in the functional mode. Each
# segment runs through the domains in this order, so a chain changes domain
# only at the few places where one domain's run ends. Domains joined by "|"
# share a place in the order, and each segment takes one of them.
set domain_order [lmap group $::env(SCAN_DOMAINS) {split $group |}]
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
  set rank -1
  set member -1
  foreach group $domain_order {
    incr rank
    set member [lsearch -exact $group $domain($name)]
    if {$member >= 0} {
      break
    }
  }
  if {$member < 0} {
    error "scan flop $name is on $domain($name), which is not in the domain order"
  }
  lassign [$inst getLocation] x y
  # Serpentine order: stripes of rows from south to north, west to east in
  # even stripes and back in odd ones.
  set row [expr {$y / $stripe}]
  set along [expr {$row % 2 == 0 ? $x : -$x}]
  lappend flops [list $inst $rank $row $along $y $member]
}

# ---------------------------------------------------------------- segments
# Each domain's flops are cut into as many pieces as there are segments, and
# a segment joins one piece of each domain in the domain order, so every
# segment starts and ends in the same domains. In the top, a flop belongs to
# the band of the partition beside it, and each band's flops form the top
# segments of the chains that run through that partition.
proc serpentine {flops} {
  set ordered [lsort -integer -index 3 $flops]
  return [lsort -integer -index 2 $ordered]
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

proc cut_sizes {flops sizes} {
  set pieces {}
  set start 0
  foreach size $sizes {
    lappend pieces [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $pieces
}

# The domains of a shared place split the segments between them in equal
# runs, so that no segment passes from one of them to another. The largest
# domain that every segment takes is then cut to even out the segments'
# lengths.
proc domain_segments {flops count} {
  set pieces {}
  set filler -1
  set rank 0
  foreach group $::domain_order {
    set members [llength $group]
    if {$count % $members != 0} {
      error "$members domains ($group) can't share $count segments"
    }
    set share [expr {$count / $members}]
    set of_rank [lsearch -all -inline -exact -integer -index 1 $flops $rank]
    set parts {}
    for {set member 0} {$member < $members} {incr member} {
      set own [lsearch -all -inline -exact -integer -index 5 $of_rank $member]
      lappend parts {*}[cut [serpentine $own] $share]
    }
    lappend pieces $parts
    if {$members == 1 && ($filler < 0 || [llength $of_rank] > $filler_flops)} {
      set filler $rank
      set filler_flops [llength $of_rank]
    }
    incr rank
  }

  if {$filler >= 0} {
    set fixed [lrepeat $count 0]
    set rank 0
    foreach parts $pieces {
      if {$rank != $filler} {
        for {set segment 0} {$segment < $count} {incr segment} {
          lset fixed $segment [expr {[lindex $fixed $segment] + [llength [lindex $parts $segment]]}]
        }
      }
      incr rank
    }
    set own [serpentine [concat {*}[lindex $pieces $filler]]]
    set total [expr {[tcl::mathop::+ {*}$fixed] + [llength $own]}]
    set sizes {}
    set left [llength $own]
    for {set segment 0} {$segment < $count} {incr segment} {
      set size [expr {max(0, ($segment + 1) * $total / $count - $segment * $total / $count - [lindex $fixed $segment])}]
      set size [expr {$segment == $count - 1 ? $left : min($size, $left)}]
      lappend sizes $size
      incr left -$size
    }
    lset pieces $filler [cut_sizes $own $sizes]
  }

  set segments [lrepeat $count {}]
  foreach parts $pieces {
    for {set segment 0} {$segment < $count} {incr segment} {
      lset segments $segment [concat [lindex $segments $segment] [lindex $parts $segment]]
    }
  }
  return $segments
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
    lappend segments {*}[domain_segments $band_flops($lane) $::env(SCAN_PARTITION_SEGMENTS)]
  }
} else {
  set segments [domain_segments $flops $::env(SCAN_SEGMENTS)]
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

# True if a net reaches another, directly or through the buffers that the
# placer's repair may have put on the way.
proc reaches {net target} {
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    if {$net eq $target} {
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

# Where a segment's flops start, and the scan output port that it ends on.
# In the top, the scan input port keeps its netlist connection to the
# partition's segment input, and the top's flops follow the partition's
# segment output, which the netlist wires to the port.
proc segment_ends {segment} {
  set in_port [$::block findBTerm "$::env(SCAN_IN)\[$segment\]"]
  set out_port [$::block findBTerm "$::env(SCAN_OUT)\[$segment\]"]
  if {[$in_port getNet] eq "NULL"} {
    error "scan input [$in_port getName] has no net"
  }
  if {$::env(FLOORPLAN_STACK_CELL) eq ""} {
    return [list [$in_port getNet] $out_port]
  }
  set lane [expr {$segment / $::env(SCAN_PARTITION_SEGMENTS)}]
  set partition [dict get $::lanes $lane]
  set local [expr {$segment % $::env(SCAN_PARTITION_SEGMENTS)}]
  set partition_in [$partition findITerm "$::env(SCAN_IN)\[$local\]"]
  set partition_out [$partition findITerm "$::env(SCAN_OUT)\[$local\]"]
  if {![reaches [$in_port getNet] [$partition_in getNet]]} {
    error "[$in_port getName] is not wired to [$partition getName]/[[$partition_in getMTerm] getName]"
  }
  if {![reaches [$partition_out getNet] [$out_port getNet]]} {
    error "[$partition getName]/[[$partition_out getMTerm] getName] is not wired to [$out_port getName]"
  }
  return [list [$partition_out getNet] $out_port]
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

  # Free the scan output port from the feedthrough of the netlist. The
  # partition's segment output keeps its own net, which the dropped port
  # buffers leave without loads.
  lassign [segment_ends $segment] previous out_port
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    drop_dangling $old
  }
  # A partition's segment output may keep the port's net name, which would
  # read as the port's net beside the netlist in the SPEF.
  if {$previous ne "NULL"} {
    set namesake [$block findBTerm [$previous getName]]
    if {$namesake ne "NULL" && [$namesake getNet] ne $previous} {
      $previous rename "scan_partition_${segment}_out"
    }
  }
  set end_net [odb::dbNet_create $block "scan_segment_${segment}_out"]
  $out_port connect $end_net
  if {$previous eq "NULL"} {
    error "segment $segment has no start net"
  }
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

  # The last flop's QN reaches the port through an AND with scan_en. The
  # chain's end is then constant in the functional mode, so the flop's own
  # domain never reaches a scan output there.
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
