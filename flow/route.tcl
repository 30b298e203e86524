# ============================================================================
# route.tcl : detailed route to a clean design
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

# Without a time limit the router ends a route that it judges will not
# close after four rounds; with one it goes on with new starts while they
# gain.
set limit {}
if {$::env(DROUTE_TIME_LIMIT) > 0} {
  set limit [list -droute_time_limit $::env(DROUTE_TIME_LIMIT)]
}
detailed_route \
  -output_drc $::env(LAYOUT_DIR)/reports/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1 {*}$limit

# ---------------------------------------------------------------- checks
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"
check_antennas
if {$violations > 0} {
  write_db $::env(STAGE_OUTPUT)_unclean.odb
  write_def $::env(STAGE_OUTPUT)_unclean.def
  error "detailed route ended with $violations violations"
}

write_stage
