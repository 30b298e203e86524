# ============================================================================
# route.tcl : detailed route to a clean design
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

detailed_route \
  -output_drc $::env(LAYOUT_DIR)/reports/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1

# ---------------------------------------------------------------- checks
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"
check_antennas
if {$violations > 0} {
  error "detailed route ended with $violations violations"
}

write_stage
