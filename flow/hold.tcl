# ============================================================================
# hold.tcl : hold repair in both modes at the fast corner
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl

estimate_parasitics -placement
read_sdc -mode func $::env(LAYOUT_SDC)
skip_hold_ends func

# ---------------------------------------------------------------- delay cells
# The kit's HB delay cells are freed for hold alone. The platform's list
# bars them with every other xp cell.
unset_dont_use $::env(HOLD_CELLS)

proc cell_names {} {
  set names [dict create]
  foreach inst [$::block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc new_cells {before} {
  set added {}
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  return $added
}

# ---------------------------------------------------------------- functional mode
set before [cell_names]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) -verbose
set functional [new_cells $before]

# ---------------------------------------------------------------- both modes
# In shift mode every domain and the ports run on scan_clk, so each domain
# change along a chain and each crossing becomes a hold path between trees
# of different insertion. Both modes stay in view, so that no shift repair
# takes setup slack that the functional mode needs.
read_modes
set before [cell_names]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) -verbose
set shift [new_cells $before]

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- hold account
# Functional buffers that drive a macro pin, directly or through other
# repair buffers, count as macro-pin repair.
proc drives_macro {inst depth} {
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {$sink eq $iterm} {
        continue
      }
      set master [[$sink getInst] getMaster]
      if {[$master getName] eq $::env(CTS_MACRO_CELL) || [drives_macro [$sink getInst] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set total_area [expr {$total_area + [cell_area $inst]}]
  }
}

set account [dict create macro {0 0.0} same {0 0.0} shift {0 0.0}]
foreach {group cells} [list functional $functional shift $shift] {
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {$group eq "shift"} {
      set kind shift
    } elseif {[drives_macro $inst 6]} {
      set kind macro
    } else {
      set kind same
    }
    lassign [dict get $account $kind] count area
    dict set account $kind [list [incr count] [expr {$area + [cell_area $inst]}]]
  }
}

set report [open $::env(LAYOUT_DIR)/reports/hold_account.txt w]
puts $report [format "%-24s %8s %10s %8s" paths buffers area_um2 share]
set hold_count 0
set hold_area 0.0
foreach {kind label} {same same_domain macro macro_pin shift cross_domain_shift} {
  lassign [dict get $account $kind] count area
  puts $report [format "%-24s %8d %10.2f %7.2f%%" $label $count $area [expr {100.0 * $area / $total_area}]]
  incr hold_count $count
  set hold_area [expr {$hold_area + $area}]
}
puts $report [format "%-24s %8d %10.2f %7.2f%%" total $hold_count $hold_area [expr {100.0 * $hold_area / $total_area}]]
puts $report [format "%-24s %8s %10.2f" cell_area "" $total_area]
close $report
puts [format "hold: %d buffers, %.2f um2, %.2f%% of %.1f um2 cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $total_area}] $total_area]

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
set_mode func
source $::env(FLOW_DIR)/reports.tcl
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $::env(LAYOUT_DIR)/reports/hold.paths

write_stage
