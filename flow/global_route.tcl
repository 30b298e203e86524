# ============================================================================
# global_route.tcl : global routes, repair on routed wires, antennas
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl

# Both modes are read on placement estimates. Read after the global routes'
# estimates, they took eight minutes at the top and timed setup 4.5 ns worse
# than the functional mode alone on the same routes.
estimate_parasitics -placement
read_modes

# ---------------------------------------------------------------- global route
# No overflow is accepted, so the stage stops here rather than hand the
# detailed router a congested design.
global_route -verbose \
  -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(LAYOUT_DIR)/reports/congestion_route.rpt

# ---------------------------------------------------------------- repair
estimate_parasitics -global_routing
unset_dont_use $::env(HOLD_CELLS)

global_route -start_incremental
if {$::env(ROUTE_REPAIR_DESIGN)} {
  repair_design
}
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_route -end_incremental

# ---------------------------------------------------------------- antennas
check_antennas
if {[ant::antenna_violation_count] > 0} {
  repair_antennas
  check_antennas
}

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
set_mode func
source $::env(FLOW_DIR)/reports.tcl
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $::env(LAYOUT_DIR)/reports/global_route.hold

write_stage
