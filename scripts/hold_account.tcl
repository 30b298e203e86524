# ============================================================================
# hold_account.tcl : hold cells of a routed level by class
# ============================================================================

# Sourced by layout_figures.tcl once the level's database, Liberty and
# functional constraints are read; writes its figures to that report.

# ---------------------------------------------------------------- hold cells
# Hold cells are the cells that hold repair and the ECO stage named (hold*,
# eco_scan_delay*) and every other instance of the HB delay cells, which the
# flow frees for hold alone: port buffers that repair resized into delay
# cells, and delay cells that later repairs took once they were freed.
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc on_port_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal]) && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# The kind of a cell, or "" for a cell that is no hold cell.
proc hold_kind {inst} {
  set name [$inst getName]
  set delay_cell [expr {[[$inst getMaster] getName] in $::env(FIGURES_HOLD_CELLS)}]
  if {[matches_any $::env(FIGURES_SCAN_DELAY_NAMES) $name]} {
    return scan_delay
  }
  # Buffers that a slew repair named as its own are no hold cells, whatever
  # their master: a functional ECO's slew repair took delay cells too.
  if {[info exists ::env(FIGURES_SLEW_NAMES)] && [matches_any $::env(FIGURES_SLEW_NAMES) $name]} {
    return ""
  }
  if {[matches_any $::env(FIGURES_HOLD_NAMES) $name]} {
    return [expr {$delay_cell ? "repair_delay" : "repair_buffer"}]
  }
  if {!$delay_cell} {
    return ""
  }
  return [expr {[on_port_net $inst] ? "port_delay" : "other_delay"}]
}

# ---------------------------------------------------------------- clocks at path ends
# Clocks at a path's start (from) or end (to): a register's own clock, a
# partition's clock pin, or the clock that the constraints give a port or a
# partition's data pin. Domains are those of the functional mode, in which
# an asynchronous input has none and is timed for hold only in shift.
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

# Pins of hardened blocks and ports that an instance drives, through
# single-input cells, as INSTANCE/PIN and port names, read from the database.
proc block_loads {inst depth} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend found [$bterm getName]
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

# ---------------------------------------------------------------- classes served
# Every start in the fan-in of a cell reaches every end in its fan-out
# through it, so the classes that a cell serves follow from those two sets:
# a macro pin among the ends; a chain link or scan port among the ends, or a
# start and an end in different clocks, for a cross-domain shift path; and
# an end in the clock of one of the starts for a same-domain path. An end
# that the constraints give no clock takes the clocks of the starts.
proc served_classes {inst} {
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

  # A buffer behind a segment's end gate, before a scan output port or a
  # partition's scan input, is constant in the functional mode, so it has no
  # start or no end there. It is a shift-mode cell by the scan ends that it
  # drives.
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    set loads [block_loads $inst 8]
    if {[llength $loads] > 0 && [llength [lmap name $loads {expr {[matches_any $::env(FIGURES_SCAN_ENDS) $name] ? [continue] : $name}}]] == 0} {
      return cross_domain_shift
    }
    error "hold cell [$inst getName] lies on no path"
  }

  set start_clocks {}
  foreach pin $starts {
    set clocks [pin_clocks $pin from]
    lappend start_clocks {*}[expr {[llength $clocks] ? $clocks : "unclocked"}]
  }
  set start_clocks [lsort -unique $start_clocks]

  set classes {}
  foreach pin $ends {
    if {![$pin is_top_level_port]
        && [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] eq $::env(FIGURES_MACRO)} {
      lappend classes macro_pin
      continue
    }
    if {[matches_any $::env(FIGURES_SCAN_ENDS) [get_full_name $pin]]} {
      lappend classes cross_domain_shift
      continue
    }
    set end_clocks [pin_clocks $pin to]
    if {[llength $end_clocks] == 0} {
      set end_clocks $start_clocks
    }
    foreach clock $end_clocks {
      if {$clock in $start_clocks} {
        lappend classes same_domain
      }
      if {[llength [lsearch -all -inline -exact -not $start_clocks $clock]] > 0} {
        lappend classes cross_domain_shift
      }
    }
  }
  return [lsort -unique $classes]
}

# ---------------------------------------------------------------- account
# A cell that serves more than one class is counted once, in the first of
# macro pin, cross-domain shift and same domain that it serves.
set classes {macro_pin cross_domain_shift same_domain}
set kinds {repair_delay repair_buffer scan_delay port_delay other_delay}
set clock_cache [dict create]
set account [dict create]
set overlaps [dict create]
foreach class $classes {
  dict set account $class {0 0.0}
  dict set account $class.shared {0 0.0}
  foreach kind $kinds {
    dict set account $class.$kind {0 0.0}
  }
}

proc book {key cell_area} {
  lassign [dict get $::account $key] count total
  dict set ::account $key [list [incr count] [expr {$total + $cell_area}]]
}

set cell_area 0.0
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FIGURES_PARTITION)} {
    incr partitions
  }
  if {![is_cell $inst]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $inst]}]
  set kind [hold_kind $inst]
  if {$kind eq ""} {
    continue
  }
  set served [served_classes $inst]
  set class [lindex [lmap name $classes {expr {$name in $served ? $name : [continue]}}] 0]
  book $class [area $inst]
  book $class.$kind [area $inst]
  if {[llength $served] > 1} {
    book $class.shared [area $inst]
    dict incr overlaps [join [lmap name $classes {expr {$name in $served ? $name : [continue]}}] .]
  }
}

# ---------------------------------------------------------------- figures
set hold_count 0
set hold_area 0.0
foreach class $classes {
  lassign [dict get $account $class] count total
  puts $report "FIGURE layout.$level.hold.$class.buffers $count"
  puts $report [format "FIGURE layout.%s.hold.%s.area %.2f um2" $level $class $total]
  lassign [dict get $account $class.shared] shared shared_area
  puts $report "FIGURE layout.$level.hold.$class.shared_buffers $shared"
  foreach kind $kinds {
    lassign [dict get $account $class.$kind] kind_count kind_area
    puts $report "FIGURE layout.$level.hold.$class.$kind.buffers $kind_count"
    puts $report [format "FIGURE layout.%s.hold.%s.%s.area %.2f um2" $level $class $kind $kind_area]
  }
  incr hold_count $count
  set hold_area [expr {$hold_area + $total}]
}
foreach combination [lsort [dict keys $overlaps]] {
  puts $report "FIGURE layout.$level.hold.serves.$combination.buffers [dict get $overlaps $combination]"
}
puts $report "FIGURE layout.$level.hold.total.buffers $hold_count"
puts $report [format "FIGURE layout.%s.hold.total.area %.2f um2" $level $hold_area]
puts $report [format "FIGURE layout.%s.cell_area %.2f um2" $level $cell_area]
puts $report "FIGURE layout.$level.partition_copies $partitions"
puts $report [format "FIGURE layout.%s.hold.total.share %.2f %%" $level [expr {100.0 * $hold_area / $cell_area}]]
