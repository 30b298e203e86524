# ============================================================================
# config.mk : pcs_lane layout settings by stage
# ============================================================================

# ---------------------------------------------------------------- design
export LAYOUT_SIGNAL_LAYERS = M2-M6
export LAYOUT_CLOCK_LAYERS  = M4-M6
LAYOUT_VIEWS = $(addprefix $(LAYOUT_DIR)/views/pcs_lane,.lef _SS.lib _TT.lib _FF.lib)
# Inputs whose hold checks the timing views keep, although the functional
# constraints drop them: the top times them in shift mode.
export VIEW_HOLD_INPUTS = cfg_* clr_toggle[*] rx_rst_n

# ---------------------------------------------------------------- floorplan
# 264 rows give the 73.44 um tall outline that four partitions stack in.
export FLOORPLAN_UTILIZATION = 58
export FLOORPLAN_ROWS        = 264
export FLOORPLAN_MARGIN      = 1.08
export FLOORPLAN_SITE        = asap7sc7p5t
export FLOORPLAN_BLOCK_GRID  = 0.192
export FLOORPLAN_HALO        = 0.54
export FLOORPLAN_STACK_CELL  =

# ---------------------------------------------------------------- pins
# Groups run south to north. The transmit half of the partition lies to the
# south and the receive half to the north, on both edges.
export PINS_LAYERS         = M4 M6
export PINS_LEAST_PITCH    = 0.192
export PINS_END_CLEARANCE  = 1.5
export PINS_WEST = {core_tx_beat_* core_tx_level} \
                   {tx_stat_*} \
                   {cfg_* clr_*} \
                   {core_tx_rst core_clk scan_en test_mode scan_in scan_out core_rx_rst} \
                   {rx_stat_* rx_in_reset} \
                   {core_rx_*}
export PINS_EAST = {lane_tx_data} \
                   {tx_in_reset tx_start tx_rst tx_clk} \
                   {rx_clk rx_rst_n} \
                   {lane_rx_data}

# ---------------------------------------------------------------- macros
export MACROS_TAP_CELL     = TAPCELL_ASAP7_75t_R
export MACROS_TAP_DISTANCE = 25

# ---------------------------------------------------------------- power grid
# Straps: layer, width, spacing, pitch and offset in um. The M6 straps are the
# partition's supply pins, which the top joins from M7.
export PDN_PIN_LAYER = M6
export PDN_STRAPS    = {M5 0.12 0.072 5.4 0.300} \
                       {M6 0.288 0.096 5.4 0.513}
export PDN_CONNECTS  = {M1 M2} {M2 M5} {M5 M6}

# ---------------------------------------------------------------- scan
export SCAN_ENABLE       = scan_en
export SCAN_IN           = scan_in
export SCAN_OUT          = scan_out
export SCAN_SEGMENTS     = 4
# Two segments run from rx_clk and two from tx_clk flops to core_clk flops,
# so each one that the top continues leaves the partition on core_clk, the
# domain of the top's first flops of that chain, and no segment passes
# between the two lane clocks, which have no exception between them.
export SCAN_DOMAINS      = rx_clk|tx_clk core_clk
export SCAN_FLOPS        = SDF*
export SCAN_CLOCK_GATE   = ICG*
export SCAN_TIE_CELLS    = TIE*
export SCAN_INVERTER     = INVx2_ASAP7_75t_R
export SCAN_END_GATE     = AND2x2_ASAP7_75t_R
export SCAN_SYNC_FIRST   = *stage1_q*
export SCAN_STRIPE       = 4.32

# ---------------------------------------------------------------- placement
export PLACE_DENSITY        = 0.66
export PLACE_PAD            = 0
export PLACE_KEEP_RESIZE   = 1
export PLACE_REPAIR_TIMING  = 1
# Every switching port gets a buffer beside its pin. Clocks get trees, and
# scan_en and test_mode are constant under case analysis.
export PLACE_CASE_LIFTED      = scan_en
export PLACE_PORT_BUFFER      = BUFx4_ASAP7_75t_R
export PLACE_PORT_BUFFERS     = BUF* HB*
export PLACE_PORTS_UNBUFFERED = core_clk tx_clk rx_clk scan_en test_mode

# ---------------------------------------------------------------- clock tree
# Skew is held well under the 80 ps limit, so that the lane port registers
# stay within 30 ps of their clock's mean arrival.
export CTS_WIRE_LAYER        = M5
export CTS_DIRECT_PORTS      = 
export CTS_DIRECT_BUFFERS    = BUF*
export CTS_BUFFERS           = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER       = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW          = 25
export CTS_CLUSTER_SIZE      = 24
export CTS_CLUSTER_DIAMETER  = 20
export CTS_NDR               = root_only
export CTS_SETUP_MARGIN      = 10
export CTS_MACRO_CELL        =
export CTS_MACRO_CLOCK_PINS  =
export CTS_MACRO_DATA_PIN    =
export CTS_MACRO_LEVEL       = 0
export CTS_MACRO_TRACE_DEPTH = 0
export CTS_MACRO_BUFFER        =
export CTS_MACRO_BUFFER_OFFSET = 0
export CTS_GATE_OUTPUT           = GCLK
export CTS_GATED_DELAY_CELL      =
export CTS_PARTITION_DELAY_PINS  =
export CTS_PARTITION_DELAY_CELLS =
export CTS_PARTITION_ALIGN_TO       =
export CTS_PARTITION_ALIGN_STEPS    =
export CTS_PARTITION_ALIGN_CELL     =
export CTS_PARTITION_ALIGN_TRIM_CELLS =
export CTS_PARTITION_ALIGN_MAX      = 0
export CTS_PARTITION_ALIGN_STEP     = 0

# ---------------------------------------------------------------- hold
# Hold is repaired at SS and FF in both modes, with the HB delay cells. The
# margin covers the shift-mode paths from input ports to the rx_clk
# synchronizers, which read up to 15 ps worse in a session of one mode and
# corner, as sign-off times them, than in the flow's sessions of both modes.
export LAYOUT_CORNERS          = SS FF
export HOLD_CELLS              = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_MARGIN             = 15
export HOLD_MAX_BUFFER_PERCENT = 20
export HOLD_SKIP_FROM          =
export HOLD_SKIP_TO            = 

# ---------------------------------------------------------------- routing
export ROUTE_REPAIR_DESIGN         = 1
export ROUTE_CONGESTION_ITERATIONS = 100
export ROUTE_SETUP_MARGIN          = 10
export ROUTE_HOLD_MARGIN           = 3
export ROUTE_END_ITERATION         = 64
export DROUTE_TIME_LIMIT           = 0

# ---------------------------------------------------------------- fill
export FILL_CELLS = FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*

# ---------------------------------------------------------------- ECO
export ECO_EXTRACTION_RULES  = rcx_patterns.rules
export ECO_ROUNDS            = 1
export ECO_SETUP_MARGIN      = 0
export ECO_HOLD_MARGIN       = 2
export ECO_SCAN_DELAY_CELL   = HB1xp67_ASAP7_75t_R
export ECO_SCAN_DELAY_ROUNDS = 3
export ECO_SCAN_IN_MARGIN   = 0

# In the shift mode the top's tree brings each partition's core_clk pin up
# to 30 ps after its rx_clk pin at FF (layout run AI), where the partition
# times its pins at one arrival. The receive FIFO's read registers missed
# hold there by 2.1 ps in flat timing with 29.0 ps in the partition's own
# sign-off and 20.5 ps in this stage's reading, so the lane-to-core ends
# keep 35 ps here.
export ECO_CROSS_HOLD_MARGIN  = 35
export ECO_TRIM_CLOCKS        =
export ECO_TRIM_SPREAD        = 0
export ECO_TRIM_CELLS         =
export ECO_CROSS_FROM_CLOCKS  = rx_clk tx_clk
export ECO_CROSS_TO_CLOCK     = core_clk
export ECO_CROSS_DELAY_ROUNDS = 3
export ECO_SCAN_ENABLE_BUFFER = BUFx6f_ASAP7_75t_R
export ECO_SCAN_END_GATE      = AND2x6_ASAP7_75t_R

# ---------------------------------------------------------------- hold account
# Names of the cells that hold repair and the ECO insert, and how many cells
# deep the count looks for the pins that they serve.
export ACCOUNT_CELLS = hold* eco_scan_delay* eco_cross_delay*
export ACCOUNT_DEPTH = 8

# ---------------------------------------------------------------- GDS
export GDS_ALLOW_EMPTY =
export GDS_PIN_LAYERS  = 19 20 30 40 50 60
