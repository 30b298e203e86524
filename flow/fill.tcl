# ============================================================================
# fill.tcl : filler cells in every gap of the rows
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_stage
