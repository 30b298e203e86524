# ============================================================================
# reports.tcl : timing, area and congestion of a placed stage
# ============================================================================

set report_dir $::env(LAYOUT_DIR)/reports
file mkdir $report_dir
set stage [file tail $::env(STAGE_OUTPUT)]

# ---------------------------------------------------------------- slack by clock
# Paths are grouped by their capturing clock and split three ways. Paths
# launched by the same clock come first. Crossings and port paths follow,
# whose bounds are the constraints' own. Paths that end on a scan input, a
# scan enable or a scan output are kept apart: the functional mode holds
# scan_en low, but the timer still checks them, across domains too, where a
# chain changes domain or leaves a port.
proc scan_end {path} {
  set endpoint [get_full_name [get_property $path endpoint]]
  return [expr {[string match */SI $endpoint] || [string match */SE $endpoint]
                || [string match "$::env(SCAN_OUT)\\\[*" $endpoint]}]
}

proc first_slack {paths report} {
  foreach path $paths {
    if {![scan_end $path]} {
      report_checks -path_delay max -to [get_property $path endpoint] \
        -fields {fanout capacitance slew} -digits 1 > $report
      return [format %.1f [get_property $path slack]]
    }
  }
  return ""
}

set summary [open $report_dir/$stage.slack w]
puts $summary [format "%-12s %12s %12s %12s" clock same_clock crossing scan]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set same [first_slack [find_timing_paths -from $clock -to $clock -path_delay max \
    -group_path_count 2000 -endpoint_path_count 1] $report_dir/$stage.$name.path]
  set group [find_timing_paths -path_group $name -path_delay max -group_path_count 2000 -endpoint_path_count 1]
  set crossing [first_slack $group $report_dir/$stage.$name.crossing]
  set scan ""
  foreach path $group {
    if {[scan_end $path]} {
      set scan [format %.1f [get_property $path slack]]
      break
    }
  }
  puts $summary [format "%-12s %12s %12s %12s" $name $same $crossing $scan]
  puts "slack: $name same clock $same, all functional $crossing, scan $scan"
}
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/$stage.paths
report_tns -digits 1 > $report_dir/$stage.tns
report_design_area > $report_dir/$stage.area
