# ============================================================================
# route.tcl : detailed route of the patched nets
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_DIR)/reroute.tcl

route_clean route
check_antennas

write_stage
