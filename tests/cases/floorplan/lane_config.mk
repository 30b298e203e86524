# ============================================================================
# lane_config.mk : settings of the floorplan check's test case
# ============================================================================

export LAYOUT_SIGNAL_LAYERS  = M2-M6
export LAYOUT_CLOCK_LAYERS   = M4-M6
export FLOORPLAN_UTILIZATION = 58
export FLOORPLAN_STACK_CELL  =
export PINS_WEST = {data_in} \
                   {clk_a clk_b scan_in scan_out}
export PINS_EAST = {data_out}
export FLOORPLAN_HALO     = 0.54
export PDN_PIN_LAYER   = M6
export SCAN_IN         = scan_in
export SCAN_OUT        = scan_out
export SCAN_SEGMENTS   = 2
export SCAN_DOMAINS    = clk_a clk_b
export SCAN_FLOPS      = SDF*
export SCAN_SYNC_FIRST = *stage1_q*
