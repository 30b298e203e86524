# ============================================================================
# layout_figures.tcl : clock trees, Vt mix and hold account of a level
# ============================================================================

set level  $::env(FIGURES_LEVEL)
set corner $::env(FIGURES_CORNER)
set report [open $::env(FIGURES_REPORT) w]

foreach lib $::env(FIGURES_LIBS) {
  read_liberty $lib
}
read_db $::env(FIGURES_DB)
read_spef $::env(FIGURES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)

source [file join [file dirname [info script]] annotation.tcl]
lassign [missing_parasitics] unannotated partial
puts $report "FIGURE layout.$level.$corner.unannotated_drivers $unannotated"
puts $report "FIGURE layout.$level.$corner.partially_annotated_drivers $partial"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc is_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# A register's arrival is taken midway between early and late, as the port
# budgets take it.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# ---------------------------------------------------------------- clock trees
# Skew is the spread of the registers' arrivals and insertion the latest
# arrival, from the clock pin of the level. Macros, partitions and clock
# gates are no tree sinks. A clock whose registers all see the same arrival
# has no built tree, which fails.
foreach name $::env(FIGURES_TREE_CLOCKS) {
  set arrivals {}
  set insertion 0.0
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match $::env(FIGURES_CLOCK_GATES) [$master getName]]} {
      continue
    }
    lappend arrivals [arrival $pin]
    set insertion [expr {max($insertion, [get_property $pin arrival_max_rise])}]
  }
  if {[llength $arrivals] == 0} {
    error "$name clocks no register"
  }
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  if {$insertion <= 0.0 || $skew <= 0.0} {
    error "$name has no built tree: insertion $insertion ps, skew $skew ps"
  }
  puts $report "FIGURE layout.$level.$corner.$name.sinks [llength $arrivals]"
  puts $report [format "FIGURE layout.%s.%s.%s.skew %.1f ps" $level $corner $name $skew]
  puts $report [format "FIGURE layout.%s.%s.%s.insertion %.1f ps" $level $corner $name $insertion]
}

# ---------------------------------------------------------------- balance at partition pins
# The spread of one clock's arrival at the clock pins of every partition.
foreach name $::env(FIGURES_BALANCE_CLOCKS) {
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(FIGURES_PARTITION)} {
      continue
    }
    lappend arrivals [arrival [get_pins [$inst getName]/$name]]
  }
  if {[llength $arrivals] == 0} {
    error "no $::env(FIGURES_PARTITION) pin $name"
  }
  puts $report "FIGURE layout.$level.$corner.$name.partition_pins [llength $arrivals]"
  puts $report [format "FIGURE layout.%s.%s.%s.balance %.1f ps" $level $corner $name \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}

# The Vt mix and the hold account do not change with the corner, so only
# one session of a level reports them.
if {!$::env(FIGURES_ACCOUNT)} {
  close $report
  exit
}

# ---------------------------------------------------------------- threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {![is_cell $inst]} {
    continue
  }
  incr cells
  if {[string match $::env(FIGURES_SLVT_CELLS) [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts $report "FIGURE layout.$level.cells $cells"
puts $report "FIGURE layout.$level.slvt_cells $slvt"
puts $report [format "FIGURE layout.%s.slvt_share %.2f %%" $level [expr {100.0 * $slvt / $cells}]]

# ---------------------------------------------------------------- hold account
# Hold buffers are the repair's delay cells and the buffers that it named for
# hold. Each is booked by the ends of the paths that run through it: a macro
# pin first, then shift paths, which end on a chain link or join two
# functional clocks, and the rest, which stay in one clock. Domains are
# those of the functional mode, in which an asynchronous input has none and
# is timed for hold only in shift.
proc is_hold_buffer {inst} {
  set name [$inst getName]
  foreach pattern $::env(FIGURES_HOLD_NAMES) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return [expr {[[$inst getMaster] getName] in $::env(FIGURES_HOLD_CELLS)}]
}

# Clocks at a path's start (from) or end (to): a register's own clock, a
# partition's clock pin, or the clock that the constraints give a port or a
# partition's data pin.
proc pin_clocks {pin direction} {
  if {![$pin is_top_level_port]} {
    set clock_pin [[$pin instance] find_pin CLK]
    if {$clock_pin ne "NULL"} {
      return [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    }
    set own [get_property $pin clocks]
    if {$direction eq "from" && [llength $own] > 0} {
      return [lmap clock $own {get_name $clock}]
    }
  }
  set key [get_full_name $pin]
  if {![dict exists $::clock_cache $key]} {
    set side [dict get {from startpoint to endpoint} $direction]
    set clocks {}
    foreach path [find_timing_paths -$direction $pin -path_delay min -group_path_count 1] {
      set clock [get_property $path ${side}_clock]
      if {$clock ne "" && $clock ne "NULL"} {
        lappend clocks [get_name $clock]
      }
    }
    dict set ::clock_cache $key $clocks
  }
  return [dict get $::clock_cache $key]
}

proc is_scan_end {pin} {
  set name [get_full_name $pin]
  foreach pattern $::env(FIGURES_SCAN_ENDS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_scan_end_name {name} {
  foreach pattern $::env(FIGURES_SCAN_ENDS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Pins of hardened blocks that an instance drives, through single-input
# cells, as INSTANCE/PIN names, read from the database.
proc block_loads {inst depth} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set load_inst [$load getInst]
      set master [$load_inst getMaster]
      if {[$master isBlock]} {
        lappend found "[$load_inst getName]/[[$load getMTerm] getName]"
      } elseif {$depth > 0 && [llength [lmap term [$master getMTerms] {
                   expr {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL" ? 1 : [continue]}
                 }]] == 1} {
        lappend found {*}[block_loads $load_inst [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set clock_cache [dict create]
set account [dict create same_domain {0 0.0} macro_pin {0 0.0} cross_domain_shift {0 0.0}]
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![is_cell $inst]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $inst]}]
  if {![is_hold_buffer $inst]} {
    continue
  }
  set sta_inst [sta::db_to_sta_inst $inst]
  set input [get_pins -of_objects $sta_inst -filter "direction == input"]
  set output [get_pins -of_objects $sta_inst -filter "direction == output"]
  set starts [get_fanin -to $input -flat -startpoints_only]
  set ends [get_fanout -from $output -flat -endpoints_only]
  if {[llength $ends] == 0} {
    # A partition pin that the functional view gives no check, such as a
    # scan input, ends the path itself.
    foreach pin [get_fanout -from $output -flat] {
      if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend ends $pin
      }
    }
  }
  # A buffer between a segment's end gate and a partition's scan input is
  # constant in the functional mode, and the partition's view gives its scan
  # inputs no check, so the buffer has no start or no end there; it is a
  # shift-mode cell by the partition pins that it drives.
  set block_loads [block_loads $inst 8]
  set scan_only [expr {([llength $starts] == 0 || [llength $ends] == 0) && [llength $block_loads] > 0}]
  foreach name $block_loads {
    if {![is_scan_end_name $name]} {
      set scan_only 0
    }
  }
  if {$scan_only} {
    lassign [dict get $account cross_domain_shift] count total
    dict set account cross_domain_shift [list [incr count] [expr {$total + [area $inst]}]]
    continue
  }
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    error "hold buffer [$inst getName] lies on no path"
  }

  set kind same_domain
  set clocks {}
  foreach pin $ends {
    if {![$pin is_top_level_port]
        && [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] eq $::env(FIGURES_MACRO)} {
      set kind macro_pin
      break
    }
    if {[is_scan_end $pin]} {
      set kind cross_domain_shift
    }
    lappend clocks {*}[pin_clocks $pin to]
  }
  if {$kind eq "same_domain"} {
    foreach pin $starts {
      set start_clocks [pin_clocks $pin from]
      lappend clocks {*}[expr {[llength $start_clocks] ? $start_clocks : "unclocked"}]
    }
    if {[llength [lsort -unique $clocks]] > 1} {
      set kind cross_domain_shift
    }
  }
  lassign [dict get $account $kind] count total
  dict set account $kind [list [incr count] [expr {$total + [area $inst]}]]
}

set hold_count 0
set hold_area 0.0
dict for {kind entry} $account {
  lassign $entry count total
  puts $report "FIGURE layout.$level.hold.$kind.buffers $count"
  puts $report [format "FIGURE layout.%s.hold.%s.area %.2f um2" $level $kind $total]
  incr hold_count $count
  set hold_area [expr {$hold_area + $total}]
}
puts $report "FIGURE layout.$level.hold.total.buffers $hold_count"
puts $report [format "FIGURE layout.%s.hold.total.area %.2f um2" $level $hold_area]
puts $report [format "FIGURE layout.%s.cell_area %.2f um2" $level $cell_area]
puts $report [format "FIGURE layout.%s.hold.total.share %.2f %%" $level [expr {100.0 * $hold_area / $cell_area}]]

close $report
