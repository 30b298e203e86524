# ============================================================================
# hold.tcl : hold on the new paths, at every corner in both modes
# ============================================================================

set ::env(LAYOUT_CORNERS) $::env(ECO_CORNERS)
source $::env(FLOW_DIR)/corners.tcl
source $::env(ECO_DIR)/legalize.tcl
source $::env(ECO_DIR)/reroute.tcl
unset_dont_use $::env(HOLD_CELLS)

set rules $::env(PLATFORM_DIR)/$::env(ECO_EXTRACTION_RULES)
set spef $::env(STAGE_OUTPUT).spef
set reports $::env(LAYOUT_DIR)/reports

# The database is written before each extraction, which drops the router's
# metal patches.
proc extract {} {
  write_stage
  extract_parasitics -ext_model_file $::rules
  write_spef $::spef
  read_spef $::spef
}

# ---------------------------------------------------------------- new paths
# The ends of the new cones and of the new registers, and every end in the
# fan-out of a new register.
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

proc sta_pin {inst pin} {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if {$found eq ""} {
    error "no pin [$inst getName]/$pin for the timer"
  }
  return $found
}

set new_registers {}
set ends {}
set patch [open $::env(ECO_PATCH)]
foreach line [split [read $patch] \n] {
  set fields [lassign [split $line \t] kind]
  if {$kind eq "register"} {
    lappend new_registers [lindex $fields 0]
  } elseif {$kind eq "target"} {
    lassign $fields target_kind name pin
    if {$target_kind eq "port"} {
      set net [[$block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ends [sta_pin [$iterm getInst] A]
        }
      }
    } else {
      lappend ends [sta_pin [find_instance $name] $pin]
    }
  }
}
close $patch
foreach name $new_registers {
  set inst [find_instance $name]
  lappend ends [sta_pin $inst D] [sta_pin $inst SI]
  foreach pin [get_fanout -from [sta_pin $inst QN] -endpoints_only] {
    lappend ends $pin
  }
}
set new_ends [dict create]
foreach pin $ends {
  if {$pin ne ""} {
    dict set new_ends [get_full_name $pin] $pin
  }
}
puts "hold: [dict size $new_ends] ends of new paths"

# Worst hold and setup over the new ends in each mode, at every corner, in
# ps.
proc new_path_slack {side} {
  set worst ""
  foreach mode {func shift} {
    set_mode $mode
    foreach path [find_timing_paths -to [dict values $::new_ends] -path_delay $side \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  set_mode func
  return $worst
}

# ---------------------------------------------------------------- rounds
# Ends of the release that lie under the margin are taken out of hold
# repair, so that repair pads the new paths alone.
proc fence_old_ends {} {
  set count 0
  foreach mode {func shift} {
    set_mode $mode
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN_NEW) \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {![dict exists $::new_ends [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] > 0} {
      set_false_path -hold -to $pins
      incr count [llength $pins]
    }
  }
  set_mode func
  return $count
}

extract
read_modes
set report [open $reports/eco_hold.txt w]
puts $report [format "%-10s %12s %12s %8s" round new_hold_ps new_setup_ps cells]
puts $report [format "%-10s %12.1f %12.1f %8s" routed \
  [new_path_slack min] [new_path_slack max] -]

for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
  if {[new_path_slack min] >= $::env(ECO_HOLD_MARGIN_NEW)} {
    break
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  puts "hold: [fence_old_ends] ends of the release fenced off"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NEW) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) -verbose

  # New and changed cells; every net on them is routed again.
  set added {}
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]} {
      if {[dict get $places $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        continue
      }
    } else {
      lappend added $inst
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  make_room $added
  legalize_new $added
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "hold: round $round, [llength $added] cells added, [dict size $touched] nets rerouted"

  route_clean hold_$round

  extract
  read_modes
  puts $report [format "%-10s %12.1f %12.1f %8d" "round $round" \
    [new_path_slack min] [new_path_slack max] [llength $added]]
}
close $report

# ---------------------------------------------------------------- reports
set_mode func
report_checks -to [dict values $new_ends] -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $reports/eco_new.hold
report_checks -to [dict values $new_ends] -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $reports/eco_new.setup
set_mode shift
report_checks -to [dict values $new_ends] -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $reports/eco_new_shift.hold
set_mode func
check_antennas

write_stage
