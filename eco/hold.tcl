# ============================================================================
# hold.tcl : setup and hold on the new paths, every corner and mode
# ============================================================================

set ::env(LAYOUT_CORNERS) $::env(ECO_CORNERS)
source $::env(FLOW_DIR)/corners.tcl
source $::env(ECO_DIR)/legalize.tcl
source $::env(ECO_DIR)/reroute.tcl
unset_dont_use $::env(HOLD_CELLS)

set rules $::env(PLATFORM_DIR)/$::env(ECO_EXTRACTION_RULES)
set spef $::env(STAGE_OUTPUT).spef
set reports $::env(LAYOUT_DIR)/reports
set prefix $::env(ECO_PREFIX)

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
      set inst [find_instance $name]
      lappend ends [sta_pin $inst $pin]
      # A gate of the start whose input moved to a new net (a substituted
      # load) starts new paths through its cone: their ends are new ends.
      if {![[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            foreach end [get_fanout -from [sta_pin $inst [[$iterm getMTerm] getName]] -endpoints_only] {
              lappend ends $end
            }
          }
        }
      }
    }
  }
}
close $patch
set register_ends [dict create]
foreach name $new_registers {
  set inst [find_instance $name]
  lappend ends [sta_pin $inst D]
  dict set register_ends [get_full_name [sta_pin $inst D]] 1
  # A register kept outside the chains (ECO_SCAN_OUTSIDE) has no scan input.
  set scan_in [get_pins -quiet "[$inst getName]/SI"]
  if {$scan_in ne ""} {
    lappend ends $scan_in
  }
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
# Delay cells go in front of each new end whose hold lies under the margin,
# one a step, timed again after each step. repair_timing was tried first:
# for 16 such ends it sized 102 cells of the start and added 709 buffers,
# chasing ends of the release that its sizing had made shorter.
proc end_slacks {side} {
  set worst [dict create]
  foreach mode {func shift} {
    set_mode $mode
    foreach path [find_timing_paths -to [dict values $::new_ends] -path_delay $side \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
  set_mode func
  return $worst
}

# The synthesized cones leave their buffers to layout: a patch net can
# drive dozens of pins over Liberty's slew limit.
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

extract
read_modes
# Each hold stage writes its own reports: eco_hold* for the stage of every
# corner, eco_hold_fast* for the fast corner alone.
set tag [expr {[string match *_fast [file tail $::env(STAGE_OUTPUT)]] ? "_fast" : ""}]
set report [open $reports/eco_hold$tag.txt w]
puts $report [format "%-10s %12s %12s %8s %8s" round new_hold_ps new_setup_ps cells misses]
puts $report [format "%-10s %12.1f %12.1f %8s %8d" routed [new_path_slack min] [new_path_slack max] - [electrical_misses]]

# Slew and load, then setup on the new cones are repaired first, by sizing,
# buffering and moving the new cells alone. Every cell of the start is held
# by dont_touch and locked meanwhile: with dont_touch alone, setup repair
# moved 38 of them. For slew and load every net that no new cell drives is
# held too: repair_design otherwise added 3,829 buffers on nets of the start
# and left 430 ends of the release missing setup. Setup repair may buffer
# them, since the new paths start on registers of the start.
proc guard_start {flag {nets 0}} {
  foreach inst [$::block getInsts] {
    if {[string match ${::prefix}_* [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    if {$flag} {
      dict set ::guarded $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
    } elseif {[dict exists $::guarded $name]} {
      $inst setPlacementStatus [dict get $::guarded $name]
      $inst setDoNotTouch 0
    }
  }
  foreach net [expr {$nets || !$flag ? [$::block getNets] : {}}] {
    if {$flag} {
      set own 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ${::prefix}_* [[$iterm getInst] getName]]} {
          set own 1
        }
      }
      if {!$own && ![$net isDoNotTouch]} {
        dict set ::guarded_nets [$net getName] 1
        $net setDoNotTouch 1
      }
    } elseif {[dict exists $::guarded_nets [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  if {!$flag} {
    set ::guarded [dict create]
    set ::guarded_nets [dict create]
  }
}
set guarded [dict create]
set guarded_nets [dict create]

# A net of the start that breaks the slew limit once new cells load it,
# such as a register's output that the new read path taps far away, gives
# its new loads to a buffer beside its driver. repair_design, which leaves
# nets of the start alone, can then repair the buffer's net.
proc isolate_new_loads {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} [lindex $line 0]]]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] [sta::sta_to_db_net $net]
      }
    }
  }
  set count 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match ${::prefix}_* [$inst getName]]} {
        lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$driver eq "" || [string match ${::prefix}_* [$driver getName]] || [llength $loads] == 0} {
      continue
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $::env(ECO_TAP_BUFFER) -load_pins $loads \
      -location [list [microns $x] [microns $y]] -buffer_name ${::prefix}_tap -net_name ${::prefix}_tap
    incr count
  }
  puts "hold: $count nets of the start give their new loads to a buffer"
}

# Where sizing the new cells leaves a new end under the setup margin, the
# start's logic cells on its worst path take the next faster threshold
# voltage of the same footprint (L to SL, R to L): no cell moves and no wire
# changes. Registers, clock cells and blocks stay.
proc faster_vt {master} {
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
    return $faster
  }
  return ""
}

proc kept_cell {master} {
  foreach pattern $::env(ECO_KEEP_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc faster_start_cells {margin} {
  set swapped 0
  dict for {name slack} [end_slacks max] {
    if {$slack >= $margin} {
      continue
    }
    foreach mode {func shift} {
      set_mode $mode
      foreach path [find_timing_paths -to [dict get $::new_ends $name] -path_delay max -group_path_count 1] {
        if {[get_property $path slack] >= $margin} {
          continue
        }
        foreach point [get_property $path points] {
          # A port has no instance of the database.
          if {[catch {sta::sta_to_db_inst [[get_property $point pin] instance]} inst]
              || $inst eq "NULL" || $inst eq "" || [string match ${::prefix}_* [$inst getName]]} {
            continue
          }
          set master [[$inst getMaster] getName]
          if {[[$inst getMaster] isBlock] || [kept_cell $master] || [on_clock $inst]} {
            continue
          }
          set faster [faster_vt $master]
          if {$faster ne "" && [[ord::get_db] findMaster $faster] ne "NULL"} {
            replace_cell [$inst getName] $faster
            puts "hold: [$inst getName] $master to $faster for $name"
            incr swapped
          }
        }
      }
    }
  }
  set_mode func
  puts "hold: $swapped cells of the start to a faster threshold voltage"
}

set margin $::env(ECO_HOLD_MARGIN_NEW)
set setup_margin $::env(ECO_SETUP_MARGIN_NEW)

# The data pins of the new registers keep a wider hold margin. They hang
# on the nearest leaf of their tree by a new clock wire, and sign-off read
# the launch clock of u_tx_start.test_mode_delay_q[5] 17 ps earlier and its
# clock-to-output 7 ps faster than this stage's timer did (run E12: -9.4 ps
# at u_tx_start.u_core_test_mode_sync.stage1_q in shift at FF, where this
# stage read +22.0 ps).
proc short_ends {} {
  set short {}
  dict for {name slack} [end_slacks min] {
    if {$slack < [end_margin $name]} {
      lappend short $name
    }
  }
  return $short
}

proc end_margin {name} {
  if {[dict exists $::register_ends $name]} {
    return $::env(ECO_HOLD_MARGIN_REGISTERS)
  }
  return $::margin
}
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set misses [electrical_misses]
  puts "hold: round $round, $misses slew and load misses"
  if {[llength [short_ends]] == 0 && [new_path_slack max] >= $setup_margin && $misses == 0} {
    break
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  set net_names [dict create]
  foreach net [$block getNets] {
    dict set net_names [$net getName] 1
  }
  global_route -start_incremental

  if {$misses > 0} {
    isolate_new_loads
    guard_start 1 1
    repair_design -verbose
    guard_start 0
  }
  if {[new_path_slack max] < $setup_margin} {
    guard_start 1
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -verbose
    guard_start 0
    faster_start_cells $setup_margin
  }

  for {set step 0} {$step < $::env(ECO_HOLD_STEPS)} {incr step} {
    set short [short_ends]
    if {[llength $short] == 0} {
      break
    }
    set setup [end_slacks max]
    foreach name $short {
      if {[dict exists $setup $name] && [dict get $setup $name] < $::env(ECO_HOLD_SETUP_ROOM)} {
        puts "hold: $name keeps its hold miss, with [dict get $setup $name] ps of setup"
        continue
      }
      set pin [dict get $new_ends $name]
      set load [sta::sta_to_db_inst [$pin instance]]
      lassign [$load getLocation] x y
      insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
        -location [list [microns $x] [microns $y]] \
        -buffer_name ${prefix}_hold -net_name ${prefix}_hold
    }
    puts "hold: round $round, step $step, [llength $short] new ends under $margin ps"
  }

  # New, sized and moved cells; every net on them is routed again.
  set added {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {![dict exists $places $name]} {
      lappend added $inst
      lappend changed $inst
    } elseif {[dict get $places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed $inst
    }
  }
  # Repair names its cells and nets itself; they take the ECO's prefix.
  foreach inst $added {
    if {![string match ${prefix}_* [$inst getName]]} {
      $inst rename ${prefix}_[$inst getName]
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $net_names [$net getName]] && ![string match ${prefix}_* [$net getName]]} {
      $net rename ${prefix}_[$net getName]
    }
  }

  make_room $changed
  legalize_new $changed
  set touched [dict create]
  foreach inst $changed {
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
  global_route -end_incremental
  puts "hold: round $round, [llength $added] cells added, [llength $changed] placed, [dict size $touched] nets rerouted"

  route_clean hold_$round
  extract
  read_modes
  puts $report [format "%-10s %12.1f %12.1f %8d %8d" "round $round" [new_path_slack min] [new_path_slack max] \
    [llength $added] [electrical_misses]]
}
close $report

# ---------------------------------------------------------------- reports
set_mode func
report_checks -to [dict values $new_ends] -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $reports/eco_new$tag.hold
report_checks -to [dict values $new_ends] -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $reports/eco_new$tag.setup
set_mode shift
report_checks -to [dict values $new_ends] -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $reports/eco_new_shift$tag.hold
set_mode func
check_antennas

write_stage
