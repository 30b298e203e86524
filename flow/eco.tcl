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

# Cells are repaired on the extracted wires. Every net whose pins changed or
# moved loses its wires, and the router reroutes those alone.
set repair [misses]
if {[llength [short_scan_inputs]] > 0} {
  puts "eco: [llength [short_scan_inputs]] scan inputs below $::env(ECO_SCAN_IN_MARGIN) ps of hold"
  set repair 1
}
if {$repair && $::env(ECO_ROUNDS) > 0} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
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
