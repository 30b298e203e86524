# ============================================================================
# eco.tcl : last timing repair on the routed and filled design
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
unset_dont_use $::env(HOLD_CELLS)

set rules $::env(PLATFORM_DIR)/$::env(ECO_EXTRACTION_RULES)
set spef $::env(STAGE_OUTPUT).spef

proc extract {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  return [expr {$setup < 0 || $hold < 0}]
}

# ---------------------------------------------------------------- timing as routed
# Both modes are read on placement estimates, as in the global route stage.
estimate_parasitics -placement
read_modes

# The stage is written before each extraction, which drops the router's
# metal patches.
write_stage
extract $rules $spef
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $::env(LAYOUT_DIR)/reports/eco_before.hold
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > $::env(LAYOUT_DIR)/reports/eco_before.setup

# ---------------------------------------------------------------- repair
# Scan inputs whose shift-mode hold lies below ECO_SCAN_IN_MARGIN, paths
# from a scan_in port to a scan flop's SI pin.
proc short_scan_inputs {} {
  set pins {}
  set_mode shift
  foreach path [find_timing_paths -from [get_ports $::env(SCAN_IN)*] -path_delay min \
                  -slack_max $::env(ECO_SCAN_IN_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[string match */SI [get_full_name $end]]} {
      lappend pins $end
    }
  }
  set_mode func
  return $pins
}

# Data pins of core_clk registers that a lane clock launches into, whose
# shift-mode hold lies below ECO_CROSS_HOLD_MARGIN. In the shift mode the
# top drives the partition's clock pins apart, so these paths need a margin
# that the partition, timed with its pins at one arrival, does not see.
proc short_cross_ends {} {
  set pins {}
  if {$::env(ECO_CROSS_HOLD_MARGIN) eq ""} {
    return $pins
  }
  set_mode func
  set from [all_registers -clock [get_clocks $::env(ECO_CROSS_FROM_CLOCKS)] -clock_pins]
  set to [all_registers -clock [get_clocks $::env(ECO_CROSS_TO_CLOCK)] -data_pins]
  set_mode shift
  foreach path [find_timing_paths -from $from -to $to -path_delay min \
                  -slack_max $::env(ECO_CROSS_HOLD_MARGIN) -group_path_count 5000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  set_mode func
  return $pins
}

# Both modes hold scan_en by case analysis, so no repair after the
# placement sees the slew on its tree, and the global route stage's sizing
# left a BUFx2 driving 47 scan enables at 435 ps against 320 ps in run T.
# Its slew is counted with the case lifted in both modes.
proc scan_enable_case {lifted} {
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    if {$lifted} {
      unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    } else {
      set_case_analysis $value [get_ports $::env(SCAN_ENABLE)]
    }
  }
  set_mode func
}

proc scan_enable_slew_misses {} {
  scan_enable_case 1
  set count [sta::max_slew_violation_count]
  scan_enable_case 0
  return $count
}

# The tree stage sizes the last cell in front of each partition's pin of a
# clock in ECO_TRIM_CLOCKS for the pins' mean on estimated wires, and the
# routed wires can move the pins apart again (run AM: tx_clk 12.8 ps apart
# at SS). Where they lie more than ECO_TRIM_SPREAD apart at SS, those cells
# are sized again here on the extracted wires, to the combination that
# leaves the pins least far apart.
set partitions {}
if {$::env(FLOORPLAN_STACK_CELL) ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(FLOORPLAN_STACK_CELL)} {
      lappend partitions [$inst getName]
    }
  }
}

proc slow_arrivals {pin_name} {
  return [lmap name $::partitions {get_property [get_pins $name/$pin_name] arrival_max_rise}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc spread_clocks {} {
  set clocks {}
  foreach pin_name $::env(ECO_TRIM_CLOCKS) {
    if {[spread [slow_arrivals $pin_name]] > $::env(ECO_TRIM_SPREAD)} {
      lappend clocks $pin_name
    }
  }
  return $clocks
}

# The arrival at each pin with each cell of ECO_TRIM_CELLS in front of it,
# tried one pin at a time, and the cell of each pin that is kept in the end.
proc trim_options {pin_name} {
  set options [dict create]
  foreach name $::partitions {
    set pin [get_pins $name/$pin_name]
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match partition_clk_align* [[$driver getInst] getName]]} {
      error "[get_full_name $pin] is driven by no alignment cell"
    }
    set inst [sta::db_to_sta_inst [$driver getInst]]
    set first [[[$driver getInst] getMaster] getName]
    foreach master $::env(ECO_TRIM_CELLS) {
      replace_cell $inst $master
      dict set options $name $master [get_property $pin arrival_max_rise]
    }
    replace_cell $inst $first
    dict set options $name inst $inst
  }
  return $options
}

# The cells that leave the pins least far apart, over every combination.
proc trim_choice {options} {
  set choices {{}}
  foreach name $::partitions {
    set next {}
    foreach choice $choices {
      foreach master $::env(ECO_TRIM_CELLS) {
        lappend next [concat $choice [list $master]]
      }
    }
    set choices $next
  }
  set best ""
  set best_spread 0.0
  foreach choice $choices {
    set arrivals [lmap name $::partitions master $choice {dict get $options $name $master}]
    set value [spread $arrivals]
    if {$best eq "" || $value < $best_spread} {
      set best $choice
      set best_spread $value
    }
  }
  return $best
}

# Cells are repaired on the extracted wires. Every net whose pins changed or
# moved loses its wires, and the router reroutes those alone.
set repair [misses]
set slew_misses [scan_enable_slew_misses]
puts "eco: $slew_misses slew misses with scan_en free"
if {$slew_misses > 0} {
  set repair 1
}
if {[llength [short_scan_inputs]] > 0} {
  puts "eco: [llength [short_scan_inputs]] scan inputs below $::env(ECO_SCAN_IN_MARGIN) ps of hold"
  set repair 1
}
foreach pin_name [spread_clocks] {
  puts [format "eco: %s %.1f ps apart at the partition pins" $pin_name [spread [slow_arrivals $pin_name]]]
  set repair 1
}
if {[llength [short_cross_ends]] > 0} {
  puts "eco: [llength [short_cross_ends]] lane-to-core ends below $::env(ECO_CROSS_HOLD_MARGIN) ps of shift-mode hold"
  set repair 1
}
if {$repair && $::env(ECO_ROUNDS) > 0} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
  # The scan enable's buffers and the chains' end gates that drive a pin
  # over the slew limit get the stronger cell, a round at a time. A whole
  # repair_design here also cut the long wires of timed paths and cost
  # 175 ps of setup (run U's first form).
  for {set round 0} {$round < 3 && [scan_enable_slew_misses] > 0} {incr round} {
    scan_enable_case 1
    set drivers [dict create]
    with_output_to_variable text {report_check_types -max_slew -violators}
    foreach line [split $text "\n"] {
      if {![string match *VIOLATED* $line]} {
        continue
      }
      set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} [lindex $line 0]]]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [$driver instance]] 1
      }
    }
    scan_enable_case 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        replace_cell [get_cells $name] $::env(ECO_SCAN_ENABLE_BUFFER)
      } elseif {$master eq $::env(SCAN_END_GATE)} {
        replace_cell [get_cells $name] $::env(ECO_SCAN_END_GATE)
      }
    }
    puts "eco: round $round, [dict size $drivers] drivers of slew misses made stronger"
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)

  # The functional mode times scan_in to the scan input of a register in
  # another domain as a synchronous path, although scan_en is held low, so
  # repair keeps that path's setup and leaves its shift-mode hold miss.
  # Delay cells go in front of those scan inputs alone, until each has the
  # level's margin.
  for {set round 0} {$round < $::env(ECO_SCAN_DELAY_ROUNDS)} {incr round} {
    set pins [short_scan_inputs]
    if {[llength $pins] == 0} {
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $::env(ECO_SCAN_DELAY_CELL) -load_pins $pin \
        -buffer_name eco_scan_delay -net_name eco_scan_delay
    }
    puts "eco: round $round, [llength $pins] scan inputs delayed"
  }

  foreach pin_name [spread_clocks] {
    set options [trim_options $pin_name]
    set choice [trim_choice $options]
    foreach name $partitions master $choice {
      replace_cell [dict get $options $name inst] $master
    }
    foreach name $partitions master $choice {
      puts [format "eco: %s/%s driven by %s, %.1f ps" $name $pin_name $master \
        [get_property [get_pins $name/$pin_name] arrival_max_rise]]
    }
  }

  # Delay cells go in front of the lane-to-core ends in the same way.
  for {set round 0} {$round < $::env(ECO_CROSS_DELAY_ROUNDS)} {incr round} {
    set pins [short_cross_ends]
    if {[llength $pins] == 0} {
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $::env(ECO_SCAN_DELAY_CELL) -load_pins $pin \
        -buffer_name eco_cross_delay -net_name eco_cross_delay
    }
    puts "eco: round $round, [llength $pins] lane-to-core ends delayed"
  }
  set_mode func

  detailed_placement
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental

  detailed_route \
    -output_drc $::env(LAYOUT_DIR)/reports/eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    error "the rerouted design has $violations violations"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  write_stage
  extract $rules $spef
  misses
  puts "eco: [scan_enable_slew_misses] slew misses with scan_en free after repair"
  if {[llength [short_cross_ends]] > 0} {
    puts "eco: [llength [short_cross_ends]] lane-to-core ends still below $::env(ECO_CROSS_HOLD_MARGIN) ps"
  }
  foreach pin_name $::env(ECO_TRIM_CLOCKS) {
    puts [format "eco: %s %.1f ps apart at the partition pins after repair" $pin_name [spread [slow_arrivals $pin_name]]]
  }
}

# ---------------------------------------------------------------- port buffers
if {$::env(PLACE_PORT_BUFFER) ne ""} {
  set unbuffered [unbuffered_ports]
  puts "port buffers: [llength $unbuffered] ports without one"
  if {[llength $unbuffered] > 0} {
    error "ports without a buffer: [lmap bterm [lrange $unbuffered 0 9] {$bterm getName}]"
  }
}

# ---------------------------------------------------------------- reports
check_antennas
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $::env(LAYOUT_DIR)/reports/eco_after.hold
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > $::env(LAYOUT_DIR)/reports/eco_after.setup
