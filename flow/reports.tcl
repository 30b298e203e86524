# ============================================================================
# reports.tcl : timing, area and congestion of a placed stage
# ============================================================================

set report_dir $::env(LAYOUT_DIR)/reports
file mkdir $report_dir
set stage [file tail $::env(STAGE_OUTPUT)]

# ---------------------------------------------------------------- slack by clock
# Paths are grouped by their capturing clock. Those that end on a scan input
# or scan enable are kept apart: the functional mode holds scan_en low, but
# the timer still checks them, across domains too, where a chain changes
# domain or leaves a port.
set summary [open $report_dir/$stage.slack w]
puts $summary [format "%-12s %12s %12s" clock functional scan]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set functional ""
  set scan ""
  foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[string match */SI $endpoint] || [string match */SE $endpoint]} {
      if {$scan eq ""} {
        set scan $slack
      }
    } elseif {$functional eq ""} {
      set functional $slack
      report_checks -path_delay max -to [get_property $path endpoint] \
        -fields {fanout capacitance slew} -digits 1 > $report_dir/$stage.$name.path
    }
  }
  if {$functional eq ""} {
    error "clock $name: no functional path among its 2000 worst"
  }
  if {$scan ne ""} {
    set scan [format %.1f $scan]
  }
  puts $summary [format "%-12s %12.1f %12s" $name $functional $scan]
  puts [format "slack: %-12s %10.1f ps functional, scan %s" $name $functional $scan]
}
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/$stage.paths
report_tns -digits 1 > $report_dir/$stage.tns
report_design_area > $report_dir/$stage.area
