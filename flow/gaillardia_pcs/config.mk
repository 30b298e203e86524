# ============================================================================
# config.mk : gaillardia_pcs layout settings by stage
# ============================================================================

# ---------------------------------------------------------------- design
# Hand-off views of the block: its abstract and a timing view for each
# corner, written as the partition's are. The name keeps them out of the
# stages' settings, which no view changes.
HANDOFF_VIEWS = $(addprefix $(LAYOUT_DIR)/views/gaillardia_pcs,.lef _SS.lib _TT.lib _FF.lib)
export VIEW_HOLD_INPUTS =
PARTITION_VIEWS         = build/layout/pcs_lane/views
# The deskew macro's abstract is a run-time copy of the kit's, with its M4
# supply rails started 0.072 um clear of its signal pins (the technology's
# wide-metal spacing), since the kit's rails come within 0.024 um of 131 of
# its 210 pins and every wire that ends on one of them broke the rule.
MACRO_ABSTRACT_DIR      = build/layout/abstracts
MACRO_ABSTRACT_SPACING  = 0.072
MACRO_ABSTRACT_GRID     = 0.001
LAYOUT_BLOCK_LEFS       = $(PARTITION_VIEWS)/pcs_lane.lef $(MACRO_ABSTRACT_DIR)/fakeregfile_128x64.lef
LAYOUT_BLOCK_LIBS_SS    = $(PARTITION_VIEWS)/pcs_lane_SS.lib $(LIB_DIR)/fakeregfile_128x64.lib
LAYOUT_BLOCK_LIBS_TT    = $(PARTITION_VIEWS)/pcs_lane_TT.lib $(LIB_DIR)/fakeregfile_128x64.lib
LAYOUT_BLOCK_LIBS_FF    = $(PARTITION_VIEWS)/pcs_lane_FF.lib $(LIB_DIR)/fakeregfile_128x64.lib
export LAYOUT_SIGNAL_LAYERS = M2-M7
export LAYOUT_CLOCK_LAYERS  = M4-M7

# ---------------------------------------------------------------- floorplan
# The partitions stack on the east edge with 4.32 um channels, which keeps
# their pitch (77.76 um) on the 0.192 um block grid of M4 to M7 tracks.
# 52% of the free area gave a die of 177.390 um by 309.150 um with release
# 1.2's partition, 0.108 um wider than at RTL freeze, over the outline limit
# of 54,800 um2. 52.3% keeps the outline of RTL freeze, 177.174 um wide.
export FLOORPLAN_UTILIZATION   = 52.3
export FLOORPLAN_MARGIN        = 1.08
export FLOORPLAN_SITE          = asap7sc7p5t
export FLOORPLAN_BLOCK_GRID    = 0.192
export FLOORPLAN_HALO          = 0.54
export FLOORPLAN_STACK_CELL    = pcs_lane
export FLOORPLAN_MACRO_CELL    = fakeregfile_128x64
export FLOORPLAN_CHANNEL       = 4.32
export FLOORPLAN_PIN_CHANNEL   = 4.32
# The partition gap carries each band's 672 west pin nets from M6 over the
# east column down to their pins. At 2.16 um, 625 of them had to cross an
# edge of 687 tracks there.
export FLOORPLAN_PARTITION_GAP = 6.48

# ---------------------------------------------------------------- pins
export PINS_LAYERS        = M4 M6
export PINS_LEAST_PITCH   = 0.192
export PINS_END_CLEARANCE = 1.5
export PINS_FACING        = lane_tx_data=lane%d_tx_data lane_rx_data=lane%d_rx_data \
                            rx_clk=rx_clk%d rx_rst_n=rx_rst_n%d
export PINS_EAST_MIDDLE   = tx_clk tx_rst_n
export PINS_TX_CODEWORD   = tx_cw_data
export PINS_RX_CODEWORD   = rx_cw_data
export PINS_WEST_MIDDLE   = {scan_in scan_out scan_en test_mode} \
                            {tx_cw_valid tx_cw_first tx_cw_ready rx_cw_valid rx_cw_first} \
                            {core_clk core_rst_n} \
                            {apb_*}

# ---------------------------------------------------------------- macros
export MACROS_TAP_CELL        = TAPCELL_ASAP7_75t_R
export MACROS_TAP_DISTANCE    = 25
export MACROS_TRACE_DEPTH     = 4
export MACROS_STRAP_LAYER     = M5
export MACROS_STRAP_CLEARANCE = 0.3

# ---------------------------------------------------------------- power grid
# Straps: layer, width, spacing, pitch and offset in um. The grid ends on
# M7, the top's routing limit, and its M7 straps are the supply pins, which
# run over the partitions and join their M6 pins.
export PDN_PIN_LAYER           = M7
export PDN_STRAPS              = {M5 0.12 0.072 5.4 0.300} \
                                 {M6 0.288 0.096 5.4 0.513} \
                                 {M7 0.544 0.192 10.8 1.0}
export PDN_CONNECTS            = {M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078}
export PDN_PARTITION_LAYERS    = M6 M7
export PDN_PARTITION_CUT_PITCH = 0.078

# ---------------------------------------------------------------- scan
export SCAN_ENABLE             = scan_en
export SCAN_IN                 = scan_in
export SCAN_OUT                = scan_out
export SCAN_SEGMENTS           = 16
export SCAN_PARTITION_SEGMENTS = 4
export SCAN_DOMAINS            = core_clk apb_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3
export SCAN_FLOPS              = SDF*
export SCAN_CLOCK_GATE         = ICG*
export SCAN_TIE_CELLS          = TIE*
export SCAN_INVERTER           = INVx2_ASAP7_75t_R
export SCAN_END_GATE           = AND2x2_ASAP7_75t_R
export SCAN_SYNC_FIRST         = *stage1_q*
export SCAN_STRIPE             = 4.32

# ---------------------------------------------------------------- placement
# Buffers for slew, load and timing are planned on the finished placement.
# Planned at the placer's coarse stage, they took 1.4 points more of the
# rows at the top.
export PLACE_DENSITY       = 0.60
export PLACE_PAD           = 0
export PLACE_KEEP_RESIZE   = 0
export PLACE_REPAIR_TIMING = 1
# Every switching port of the top's own logic gets a buffer beside its pin;
# in run M repair had left nine of them (apb_paddr[0] among them) meeting
# logic directly. The lane data ports face their partition pins 1.1 um away
# and keep no buffer of their own (see the clock tree's direct ports): the
# partition's own port buffer stands behind each of those pins. The clocks
# and the test controls are left out, as in the partition.
# test_mode reaches the transmit start unit's masks and the ready hold
# across the top; left under its case in repair, its net read up to 793 ps
# of slew against 320 in layout run AL.
export PLACE_CASE_LIFTED      = scan_en test_mode
export PLACE_PORT_BUFFER      = BUFx4_ASAP7_75t_R
export PLACE_PORT_BUFFERS     = BUF* HB*
export PLACE_PORTS_UNBUFFERED = core_clk tx_clk apb_clk rx_clk? scan_en test_mode \
                                lane?_tx_data* lane?_rx_data*

# ---------------------------------------------------------------- clock tree
# The partitions' clock pins are sinks whose own insertion the tree builder
# takes from their timing views. The deskew macros hang on the branch of the
# register that writes them.
export CTS_WIRE_LAYER        = M5
export CTS_DIRECT_PORTS      = lane*_tx_data[*] lane*_rx_data[*]
export CTS_DIRECT_BUFFERS    = BUF*
export CTS_BUFFERS           = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER       = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW          = 30
export CTS_CLUSTER_SIZE      = 24
export CTS_CLUSTER_DIAMETER  = 20
export CTS_NDR               = root_only
export CTS_SETUP_MARGIN      = 10
export CTS_MACRO_CELL        = fakeregfile_128x64
export CTS_MACRO_CLOCK_PINS  = wclk rclk
export CTS_MACRO_DATA_PIN    = wdata_in[0]
# Each macro joins the branch of its write registers three buffers above
# their leaf, through a buffer of its own, so that its clock pins load
# neither the leaf nor the branch. Joined one buffer above the leaf (run M),
# the macros were clocked about 60 ps after their registers at SS on
# placement estimates and took 1,716 hold cells at their pins; three
# buffers above, about 40 ps earlier, they took 758 in a trial of the hold
# stage on the same placement.
export CTS_MACRO_LEVEL       = 3
export CTS_MACRO_TRACE_DEPTH = 4
# Each macro's clock pins (2 x 25 fF) get a buffer of their own, placed
# west of their pins by the offset in um. At 1 um the buffers stood in the
# 4.8 um in front of the pins that holds no M5 strap, fed over M1 and M2
# rails alone, and were the grid's worst points (VSS 1.99% in the flow's
# analysis of run S); 4 um further west, beside the next strap pair, the
# same analysis read 1.28%.
export CTS_MACRO_BUFFER        = BUFx8_ASAP7_75t_L
export CTS_MACRO_BUFFER_OFFSET = 5.0
# Routed and extracted, run O's core_clk registers behind clock gates came
# about 35 ps before the others at SS (325 to 341 ps against 351 to 386 ps),
# though balanced on estimates, and the partitions' core_clk registers
# about 42 ps before the top's mean (316 against 358 ps in flat timing),
# which moved the flat clock mean off the top's and made the codeword
# inputs miss hold by 4.2 ps there. Each clock gate output gets a BUFx2
# (about 15 to 25 ps), and each partition core_clk pin two BUFx4 (51 ps on
# estimates).
export CTS_GATE_OUTPUT           = GCLK
export CTS_GATED_DELAY_CELL      = BUFx2_ASAP7_75t_L
export CTS_PARTITION_DELAY_PINS  = core_clk
export CTS_PARTITION_DELAY_CELLS = BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L

# In shift mode the test clock enters on every clock pin, and core_clk then
# reached the partitions through the top's tree about 112 ps (SS) and 73 ps
# (FF) after rx_clk and 93 and 56 ps after tx_clk, which run W's flat timing
# showed as hold misses of up to 76.4 ps from the lane registers into
# core_clk. The partitions' core_clk pins are first brought to the latest of
# them, since run Y found them up to 15 ps apart at FF. tx_clk then gets the
# same cells at every partition and a cell more where it came early, and the
# last cell of each is sized for the four pins' mean, which keeps the lanes'
# transmit clocks balanced (run AC: 25 ps apart on estimates, run AE: 10.7
# ps at SS once routed without sizing), and each rx_clk pin its own cells. The cells' delay grows more from FF
# to SS than the tree's does, so the pins are aligned at SS with a lag in ps,
# which leaves them a few ps ahead of core_clk at FF. rx_clk lags more,
# because the receive FIFO's read paths into core_clk have less margin than
# the transmit FIFO's (run Z: +4.0 ps against +5.0 ps at FF, flat). BUFx2
# cells on long wires came out up to 70 ps later once routed than on
# estimates (run AA, lane 1's tx_clk), so the cells are BUFx4 and are
# placed legally before each measure.
export CTS_PARTITION_ALIGN_TO       = core_clk
export CTS_PARTITION_ALIGN_STEPS    = {equal core_clk} {balanced tx_clk 8} {equal tx_clk} {trim tx_clk} \
                                      {each rx_clk 16}
export CTS_PARTITION_ALIGN_CELL     = BUFx4_ASAP7_75t_L
export CTS_PARTITION_ALIGN_TRIM_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                                        BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_PARTITION_ALIGN_MAX      = 12
export CTS_PARTITION_ALIGN_STEP     = 27

# ---------------------------------------------------------------- hold
# Hold is repaired at SS and FF in both modes, with the HB delay cells.
export LAYOUT_CORNERS          = SS FF
export HOLD_CELLS              = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# The margin is 15 ps, as in the partition: sign-off's sessions of one mode
# and corner read the shift mode's input paths worse than the flow's
# sessions of both modes, and run Q's codeword input tx_cw_data[598] missed
# shift-mode hold there by 0.4 ps at SS (run S8) with a margin of 5 ps.
export HOLD_MARGIN             = 15
export HOLD_MAX_BUFFER_PERCENT = 20

# The top has no rx_clk register of its own, so the lane receive budgets
# count from the bare clock pin while the partition samples about 200 ps
# later. Hold at the partition's lane_rx_data pins can't be met by delay
# cells in the 1.1 um between the pins, so these ends are left out of
# repair until the constraints change.
export HOLD_SKIP_FROM          = lane*_rx_data[*]

# In the shift mode the lane transmit outputs miss hold against scan_clk's
# mean, and their delay cells, which can't stand between the partition and
# the east edge, drew 195 nets across that edge and overflowed it.
export HOLD_SKIP_TO            = lane*_tx_data[*]

# ---------------------------------------------------------------- routing
# Slew and load are repaired after the tree only. On the global routes of
# the top, repair_design ran for over nine minutes on one thread without
# an end.
export ROUTE_REPAIR_DESIGN         = 0
export ROUTE_CONGESTION_ITERATIONS = 100
export ROUTE_SETUP_MARGIN          = 10
export ROUTE_HOLD_MARGIN           = 3
export ROUTE_END_ITERATION         = 64
export DROUTE_TIME_LIMIT           = 1800

# ---------------------------------------------------------------- fill
export FILL_CELLS = FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*

# ---------------------------------------------------------------- ECO
export ECO_EXTRACTION_RULES  = rcx_patterns.rules
export ECO_ROUNDS            = 1
export ECO_SETUP_MARGIN      = 0
export ECO_HOLD_MARGIN       = 2
export ECO_SCAN_DELAY_CELL   = HB1xp67_ASAP7_75t_R
export ECO_SCAN_DELAY_ROUNDS = 4
# The scan inputs' shift-mode hold is kept to 30 ps in the top's own
# view: in flat timing the shift clock's mean also counts the partitions'
# lane registers, clocked straight from their pins, and lies earlier, so
# that run P's first scan hops read 24 ps (SS) and 12 ps (FF) less there
# (scan_in[5]: +12.3 ps at SS in the top's view, -11.9 ps flat).
export ECO_SCAN_IN_MARGIN   = 30
export ECO_CROSS_HOLD_MARGIN  =
export ECO_TRIM_CLOCKS        = tx_clk
export ECO_TRIM_SPREAD        = 6
export ECO_TRIM_CELLS         = $(CTS_PARTITION_ALIGN_TRIM_CELLS)
export ECO_CROSS_FROM_CLOCKS  =
export ECO_CROSS_TO_CLOCK     =
export ECO_CROSS_DELAY_ROUNDS = 0
export ECO_SCAN_ENABLE_BUFFER = BUFx6f_ASAP7_75t_R
export ECO_SCAN_END_GATE      = AND2x6_ASAP7_75t_R

# ---------------------------------------------------------------- hold account
# Names of the cells that hold repair and the ECO insert, and how many cells
# deep the count looks for the pins that they serve.
export ACCOUNT_CELLS = hold* eco_scan_delay*
export ACCOUNT_DEPTH = 8

# ---------------------------------------------------------------- GDS
# The deskew macro has no layout in the platform and stays an empty cell.
LAYOUT_BLOCK_GDS       = build/layout/pcs_lane/final.gds
export GDS_ALLOW_EMPTY = fakeregfile_128x64
export GDS_PIN_LAYERS  = 19 20 30 40 50 60 70
