# ============================================================================
# timing.tcl : extracted timing of a routed level, one mode and corner
# ============================================================================

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

set report [open $::env(TIMING_REPORT) w]
puts $report "mode $::env(TIMING_MODE) corner $::env(TIMING_CORNER)"

# ---------------------------------------------------------------- slack by clock
# Worst setup and hold slack of the paths that each clock captures, and of
# those that it launches itself.
proc worst {paths} {
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

puts $report ""
puts $report [format "%-10s %10s %10s %10s %10s" clock setup setup_own hold hold_own]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set row [list $name]
  foreach side {max min} {
    lappend row [worst [find_timing_paths -path_group $name -path_delay $side -group_path_count 1]]
    lappend row [worst [find_timing_paths -from $clock -to $clock -path_delay $side -group_path_count 1]]
  }
  puts $report [format "%-10s %10s %10s %10s %10s" {*}$row]
}
puts $report [format "worst setup %.1f ps, worst hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ---------------------------------------------------------------- clock trees
# A register's arrival is taken midway between its early and late arrival,
# as the port budgets take it. Macros and clock gates are no tree sinks.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

set registers [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match $::env(SCAN_CLOCK_GATE) [$master getName]]} {
      continue
    }
    dict set registers [get_name $clock] [get_full_name [$pin instance]] $pin
  }
}

# Registers on port paths, outside the scan ports.
set scan_ports [get_ports [list $::env(SCAN_IN)* $::env(SCAN_OUT)*]]
set inputs [lmap port [all_inputs -no_clocks] {expr {$port in $scan_ports ? [continue] : $port}}]
set port_cells [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [[get_property $path endpoint] instance]] 1
}
set outputs [lmap port [all_outputs] {expr {$port in $scan_ports ? [continue] : $port}}]
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [[get_property $path startpoint] instance]] 1
}

puts $report ""
puts $report [format "%-10s %7s %9s %9s %9s %9s %7s %9s" \
  clock sinks first_ps last_ps spread_ps insert_ps ports port_off]
dict for {name pins} $registers {
  set times {}
  set late 0.0
  dict for {cell pin} $pins {
    lappend times [arrival $pin]
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  set ports 0
  set offset 0.0
  dict for {cell pin} $pins {
    if {[dict exists $port_cells $cell]} {
      incr ports
      set offset [expr {max($offset, abs([arrival $pin] - $mean))}]
    }
  }
  puts $report [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f %7d %9.1f" \
    $name [llength $times] $first $last [expr {$last - $first}] $late $ports $offset]
}
close $report

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1 > $::env(TIMING_REPORT).setup
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1 > $::env(TIMING_REPORT).hold
