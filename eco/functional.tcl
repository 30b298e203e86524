# ============================================================================
# functional.tcl : new register cones on the routed top
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set prefix $::env(ECO_PREFIX)
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# Routes of the nets that the patch touches are updated at the end.
global_route -start_incremental

# ---------------------------------------------------------------- names
# Names read from a netlist keep their brackets escaped in the database.
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# With ECO_SCAN_JOIN a new register joins a chain, unless its name matches
# a pattern of ECO_SCAN_OUTSIDE: a register that must hold its value while
# the chains shift stays a plain flop.
proc joins_chain {name} {
  return [expr {$::env(ECO_SCAN_JOIN) && ![matches $::env(ECO_SCAN_OUTSIDE) $name]}]
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# Touched nets lose their wires at once, so that the router takes them up
# again in the routing stage.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc connect_pin {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# ---------------------------------------------------------------- leaves
# A register's leaf is the net on its output pin. An input port's leaf is
# the net behind its port buffer, so that no port meets logic unbuffered.
# A tapped net is one of the start that computes a net of the new cones.
proc leaf_net {kind args} {
  switch $kind {
    register {
      lassign $args name pin
      set iterm [find_iterm [find_instance $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net "${::prefix}_[regsub -all {[^A-Za-z0-9]+} $name _]_[string tolower $pin]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      lassign $args name
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no port net $name"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        foreach pattern $::env(PLACE_PORT_BUFFERS) {
          if {[string match $pattern [[$inst getMaster] getName]]} {
            return [[find_iterm $inst Y] getNet]
          }
        }
      }
      return $net
    }
    net {
      lassign $args name
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL"} {
        error "no net $name to tap"
      }
      return $net
    }
    pin {
      lassign $args name pin
      set net [[find_iterm [find_instance $name] $pin] getNet]
      if {$net eq "NULL"} {
        error "no net on $name/$pin"
      }
      return $net
    }
  }
  error "unknown leaf kind $kind"
}

# ---------------------------------------------------------------- patch
set nets [dict create]
set added {}
set removed_cells {}
set new_registers {}
set targets {}
set removed_registers {}
set patch [open $::env(ECO_PATCH)]
foreach line [split [read $patch] \n] {
  set fields [split $line \t]
  set fields [lassign $fields kind]
  switch $kind {
    "" {}
    register {
      lassign $fields name master root
      # A register that joins a chain is its scan twin from the start.
      if {[joins_chain $name]} {
        set master [scan_twin $master]
        if {$master eq ""} {
          error "new register $name has no scan twin"
        }
      }
      # Named with escaped brackets, as the start's registers read from a
      # netlist are, so that the parasitics written for them name them as
      # the layout does (run E15's sign-off found u_regs.tx_renewed_q[3]
      # under two spellings).
      set inst [odb::dbInst_create $block [find_master $master] [string map {[ \\[ ] \\]} $name]]
      lappend added $inst
      lappend new_registers [list $inst $root]
    }
    net {
      dict set nets [lindex $fields 0] [new_net [lindex $fields 0]]
    }
    cell {
      lassign $fields name master
      set inst [odb::dbInst_create $block [find_master $master] $name]
      if {$inst eq "NULL"} {
        error "instance $name exists already"
      }
      lappend added $inst
    }
    leaf {
      lassign $fields identifier leaf_kind
      dict set nets $identifier [leaf_net $leaf_kind {*}[lrange $fields 2 end]]
    }
    connect {
      lassign $fields name pin identifier
      connect_pin [find_iterm [find_instance $name] $pin] [dict get $nets $identifier]
    }
    target {
      lappend targets $fields
    }
    remove {
      lappend removed_registers [lindex $fields 0]
    }
    default {
      error "unknown patch line: $line"
    }
  }
}
close $patch

# ---------------------------------------------------------------- targets
# Each register's data pin, port buffer input or block pin leaves its old
# cone for the new one. The old nets are swept below.
set old_nets {}
foreach target $targets {
  lassign $target kind name pin identifier
  switch $kind {
    register {
      set iterm [find_iterm [find_instance $name] $pin]
    }
    pin {
      set iterm [find_iterm [find_instance $name] $pin]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        error "output $name has no driver"
      }
      set buffered 0
      foreach pattern $::env(PLACE_PORT_BUFFERS) {
        if {[string match $pattern [[$driver getMaster] getName]]} {
          set buffered 1
        }
      }
      if {!$buffered} {
        error "output $name has no port buffer"
      }
      set iterm [find_iterm $driver A]
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
  }
  connect_pin $iterm [dict get $nets $identifier]
}
puts "functional: [llength $targets] pins take new cones, [llength $added] cells added"

# ---------------------------------------------------------------- removed registers
# A removed register's scan successor takes its scan input instead.
foreach name $removed_registers {
  set inst [find_instance $name]
  set scan_net [[find_iterm $inst SI] getNet]
  set output [[find_iterm $inst QN] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set sink_name [[$iterm getMTerm] getName]
      if {$sink_name ne "SI" && ![matches $::env(ECO_SCAN_PATH_CELLS) [[[$iterm getInst] getMaster] getName]]} {
        error "removed register $name still drives [[$iterm getInst] getName]/$sink_name"
      }
      connect_pin $iterm $scan_net
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend old_nets [[$iterm getNet] getName]
      touch [$iterm getNet]
    }
  }
  puts "functional: removed register $name"
  lappend removed_cells [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# ---------------------------------------------------------------- dead cones
# Gates left without loads go, back to the registers, ports and blocks.
# Taps, fill, clock-tree cells, registers and blocks always stay.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return 0
  }
  foreach pattern $::env(ECO_KEEP_CELLS) {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        return 0
      }
    }
  }
  return 1
}

set work $old_nets
while {[llength $work] > 0} {
  set work [lassign $work name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach inst $drivers {
    if {![removable $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal]} {
        lappend work [$input getName]
        touch $input
      }
    }
    lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "functional: [llength $removed_cells] cells removed"

set out [open $reports/eco_removed.txt w]
foreach entry $removed_cells {
  puts $out [join $entry \t]
}
close $out

# ---------------------------------------------------------------- places
# Each new cell starts at the mean of the pins that it connects, found a few
# times over so that chains of new cells settle between their leaves.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_new [dict create]
foreach inst $added {
  dict set is_new [$inst getName] 1
}
set place [dict create]
foreach inst $added {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours [$other getInst]
      }
    }
  }
  dict set place [$inst getName] [list $inst $neighbours]
}

set core [$block getCoreArea]
set position [dict create]
for {set round 0} {$round < 16} {incr round} {
  dict for {name entry} $place {
    lassign $entry inst neighbours
    set sx 0
    set sy 0
    set count 0
    foreach other $neighbours {
      set other_name [$other getName]
      if {[dict exists $is_new $other_name]} {
        if {![dict exists $position $other_name]} {
          continue
        }
        lassign [dict get $position $other_name] x y
      } else {
        lassign [centre $other] x y
      }
      incr sx $x
      incr sy $y
      incr count
    }
    if {$count > 0} {
      dict set position $name [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
}
# Cells of a patch pull each other together, and a dense heap of them left
# the router stuck in violations between their pins. Each bin of
# ECO_SPREAD_BIN um takes new cells up to ECO_SPREAD_SHARE of its area, and
# the rest go to the nearest bins with room.
set bin [dbu $::env(ECO_SPREAD_BIN)]
set room [expr {$::env(ECO_SPREAD_SHARE) * double($bin) * $bin}]
set used [dict create]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getMaster] getWidth] < [[$b getMaster] getWidth]}}}} $added] {
  set name [$inst getName]
  if {![dict exists $position $name]} {
    error "new cell $name has no placed neighbour"
  }
  lassign [dict get $position $name] x y
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  set placed 0
  for {set reach 0} {$reach < 12 && !$placed} {incr reach} {
    for {set dx -$reach} {$dx <= $reach && !$placed} {incr dx} {
      for {set dy -$reach} {$dy <= $reach && !$placed} {incr dy} {
        if {max(abs($dx), abs($dy)) != $reach} {
          continue
        }
        set key "[expr {$column + $dx}],[expr {$row + $dy}]"
        set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
        if {$taken + $area <= $room} {
          dict set used $key [expr {$taken + $area}]
          if {$reach > 0} {
            dict set position $name [list [expr {($column + $dx) * $bin + $bin / 2}] [expr {($row + $dy) * $bin + $bin / 2}]]
          }
          set placed 1
        }
      }
    }
  }
}

foreach inst $added {
  set name [$inst getName]
  lassign [dict get $position $name] x y
  set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
  set y [expr {$y - [[$inst getMaster] getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- new register clocks
# A new register takes the leaf net of its clock whose driver stands
# nearest, found down the tree from the clock port through buffers alone,
# so that no clock gate lies on the way.
proc clock_leaves {port} {
  set leaves {}
  set work [list [[$::block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $work] > 0} {
    set work [lassign $work net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend work [[find_iterm $inst Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ([string match DFF* $master] || [string match $::env(SCAN_FLOPS) $master])} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaves [dict create]
foreach entry $new_registers {
  set root [lindex $entry 1]
  if {![dict exists $leaves $root]} {
    dict set leaves $root [clock_leaves $root]
  }
}

set clock_report [open $reports/eco_clocks.txt w]
foreach entry $new_registers {
  lassign $entry inst root
  lassign [centre $inst] x y
  set best ""
  foreach net [dict get $leaves $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $net $distance]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no leaf net of $root for [$inst getName]"
  }
  connect_pin [find_iterm $inst CLK] [lindex $best 0]
  # A register further than ECO_CLOCK_REACH um from its leaf's driver
  # moves beside it, as the tree builder would have put the leaf by it: the
  # test_mode delay line hung 72 to 104 um from its leaf (run E15), whose
  # clock pins sign-off read at 77.5 ps of slew at TT, over 60.
  if {[lindex $best 1] > [dbu $::env(ECO_CLOCK_REACH)]} {
    foreach iterm [[lindex $best 0] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] dx dy
      }
    }
    $inst setLocation [expr {$dx - [[$inst getMaster] getWidth] / 2}] [expr {$dy - [[$inst getMaster] getHeight] / 2}]
    puts $clock_report [format "%-48s moved beside its leaf's driver" [$inst getName]]
  }
  puts $clock_report [format "%-48s %-12s %-32s %8.1f" [$inst getName] $root [[lindex $best 0] getName] [microns [lindex $best 1]]]
}
close $clock_report

# ---------------------------------------------------------------- scan
# With ECO_SCAN_JOIN, a new register becomes its scan twin and follows the
# nearest scan flop of its own clock in that flop's chain, ahead of the
# flop's successor; the hold cells before the successor stay in front of it.
# The last flop of a segment is passed over, so that no segment gets a new
# end.
proc scan_successor {flop} {
  set output [[find_iterm $flop QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $flop || [$iterm isOutputSignal]} {
      continue
    }
    set start $iterm
    set hops 0
    while {$hops < 16} {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {($pin eq "SI" && [string match $::env(SCAN_FLOPS) $master])
          || [string match scan_segment_*_end [$inst getName]]} {
        return [list $start $inst]
      }
      if {![matches $::env(ECO_SCAN_PATH_CELLS) $master]} {
        break
      }
      set next [[find_iterm $inst Y] getNet]
      set loads [lmap other [$next getITerms] {expr {[$other isOutputSignal] ? [continue] : $other}}]
      if {[llength $loads] != 1} {
        break
      }
      set iterm [lindex $loads 0]
      incr hops
    }
  }
  return ""
}

# The next scan flop or segment end behind a flop, through buffers of any
# fan-out.
proc scan_next {flop} {
  set found {}
  set work [list [[find_iterm $flop QN] getNet]]
  while {[llength $work] > 0} {
    set work [lassign $work net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {([[$iterm getMTerm] getName] eq "SI" && [string match $::env(SCAN_FLOPS) $master])
          || [string match scan_segment_*_end [$inst getName]]} {
        lappend found $inst
      } elseif {[matches $::env(ECO_SCAN_PATH_CELLS) $master]} {
        lappend work [[find_iterm $inst Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$flop getName] is followed by [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

set scan_report [open $reports/eco_scan.txt w]
set joined_segments [dict create]
foreach entry $new_registers {
  lassign $entry inst root
  if {![joins_chain [$inst getName]]} {
    puts $scan_report "[$inst getName] outside the chains"
    continue
  }
  set clock_net [[find_iterm $inst CLK] getNet]
  lassign [centre $inst] x y
  set candidates {}
  foreach flop [$block getInsts] {
    if {$flop eq $inst || ![string match $::env(SCAN_FLOPS) [[$flop getMaster] getName]]} {
      continue
    }
    set flop_clock [[find_iterm $flop CLK] getNet]
    if {$flop_clock eq "NULL" || [lsearch -exact [dict get $leaves $root] $flop_clock] < 0} {
      continue
    }
    lassign [centre $flop] fx fy
    lappend candidates [list $flop [expr {abs($fx - $x) + abs($fy - $y)}]]
  }
  set joined 0
  foreach candidate [lsort -integer -index 1 $candidates] {
    set flop [lindex $candidate 0]
    set successor [scan_successor $flop]
    if {$successor eq "" || [string match scan_segment_*_end [[lindex $successor 1] getName]]} {
      continue
    }
    lassign $successor scan_pin next_flop
    connect_pin [find_iterm $inst SI] [[find_iterm $flop QN] getNet]
    connect_pin [find_iterm $inst SE] [[find_iterm $flop SE] getNet]
    connect_pin $scan_pin [leaf_net register [$inst getName] QN]
    puts $scan_report "[$inst getName] after [$flop getName], before [$next_flop getName]"
    set joined 1
    break
  }
  if {!$joined} {
    error "no chain found for [$inst getName]"
  }

  # The segment that the register joined, found down its chain through any
  # buffers on the way.
  set step $inst
  for {set hops 0} {$hops < 100000} {incr hops} {
    set step [scan_next $step]
    if {$step eq "" || [regexp {^scan_segment_(\d+)_end$} [$step getName]]} {
      break
    }
  }
  if {$step eq "" || ![regexp {^scan_segment_(\d+)_end$} [$step getName] -> segment]} {
    error "the chain of [$inst getName] reaches no segment end"
  }
  dict incr joined_segments $segment
}
close $scan_report

# The chain record of the start, with the new registers counted. Its first
# and last flops stay, since no register joins at a segment's end.
set record_in [open $::env(ECO_START_CHAINS)]
set record_out [open $reports/scan_chains.txt w]
foreach line [split [string trimright [read $record_in] \n] \n] {
  set fields [regexp -inline -all {\S+} $line]
  if {[string is integer -strict [lindex $fields 0]] && [dict exists $joined_segments [lindex $fields 0]]} {
    set count [expr {[lindex $fields 1] + [dict get $joined_segments [lindex $fields 0]]}]
    set line [format "%-8d %6d  %-40s %-40s %s" [lindex $fields 0] $count {*}[lrange $fields 2 end]]
  }
  puts $record_out $line
}
close $record_in
close $record_out

# ---------------------------------------------------------------- legal places
source $::env(ECO_DIR)/legalize.tcl
make_room $added
legalize_new $added

set moved 0
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  lassign [centre $inst] px py
  set moved [expr {max($moved, abs($px - $x) + abs($py - $y))}]
}
puts [format "functional: new cells placed within %.1f um of their aim" [microns $moved]]

# ---------------------------------------------------------------- checks
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
set out [open $reports/eco_added.txt w]
foreach inst $added {
  puts $out "[$inst getName]\t[[$inst getMaster] getName]"
}
close $out

dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set out [open $reports/eco_touched.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
puts "functional: [dict size $touched] nets touched"
global_route -end_incremental

write_stage
