# ============================================================================
# place.tcl : timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_stage
