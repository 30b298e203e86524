# ============================================================================
# gaillardia_pcs.toml : sign-off of the block top level
# ============================================================================

include = "signoff/gaillardia_pcs.limits.toml"
design = "design.json"
# The top's timing audit took over 45 minutes a mode on run M's database.
patience = 3

[files]
synth = "build/synth/gaillardia_pcs/netlist.v"
def   = "build/layout/gaillardia_pcs/final.def"
gds   = "build/layout/gaillardia_pcs/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/gaillardia_pcs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gaillardia_pcs_shift.sdc"]

# ---------------------------------------------------------------- port budgets
# Ports that the specification gives no budget in the functional mode: the
# clocks, the resets, the test controls and the scan ports.

[[timing.port]]
name      = "scan_in"
modes     = ["func"]
input_ns  = [0.020, 0.200]

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.0, 0.200]

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 3

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_128x64"
lef   = "build/layout/abstracts/fakeregfile_128x64.lef"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "pcs_lane"
lef  = "build/layout/pcs_lane/views/pcs_lane.lef"
gds  = "build/layout/pcs_lane/final.gds"
lib  = { slow = "build/layout/pcs_lane/views/pcs_lane_SS.lib", typical = "build/layout/pcs_lane/views/pcs_lane_TT.lib", fast = "build/layout/pcs_lane/views/pcs_lane_FF.lib" }

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register field lies in bits 12:0, so the upper write data bits are ignored"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n", "rx_rst_n*"]
to     = ["u_lane*.rx_rst_n"]
reason = "the raw receive unit reset enters each partition, whose own sign-off checks its reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "apb_rst_n", "tx_rst_n", "rx_rst_n*"]
reason = "reset pins, asserted at once and released through a synchronizer in each domain of their reset unit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_toggle"]
to     = ["u_striper.u_cfg_sync.stage1_q"]
reason = "configuration toggle from the APB registers into the striper"

[[crossing]]
scheme = "synchroniser"
from   = ["u_deskew.stat_toggle", "u_reorder.synced_q", "u_regs.deskew_clear_toggle", "u_striper.primed_q",
          "u_tx_start.tx_rst_lane_q[0]", "u_lane*.tx_stat_toggle", "u_lane*.rx_stat_toggle", "u_lane*.tx_in_reset",
          "u_lane*.rx_in_reset"]
reason = "status toggles, reset states and the start condition, each one register bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.apb_rst_q"]
to     = ["u_striper.u_cfg_reset_sync.stage1_q"]
reason = "the register block's reset state into the striper, which takes the reset configuration while it is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_start.test_mode_delay_q[5]"]
to     = ["u_tx_start.u_core_test_mode_sync.stage1_q"]
reason = "the delayed test_mode copy of tx_clk into core_clk, so that the core side is unmasked after the transmit side"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_lane_map", "u_regs.cfg_interval"]
to     = ["u_striper.lane_map_cfg_q", "u_striper.interval_cfg_q"]
reason = "configuration held in the APB registers, loaded on the striper's synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_lane*.tx_stat_idle_count", "u_lane*.rx_stat_*", "u_deskew.stat_errors"]
reason = "status and counters held between renewals, loaded on the synchronized status toggle"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
reason = "each scan input enters a partition segment, whose first flops are on rx_clk or tx_clk; scan_en holds their scan inputs unselected in the functional mode, and the partition's own sign-off checks them"

[[crossing]]
scheme = "other"
from   = ["u_regs.cfg_toggle", "u_regs.clr_toggle", "u_regs.cfg_prbs_tx", "u_regs.cfg_prbs_rx", "u_regs.cfg_interval"]
to     = ["u_lane*.cfg_*", "u_lane*.clr_toggle"]
reason = "configuration and clears enter the partitions, whose own sign-off checks the synchronizers and the loads that they qualify"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout; the RTL's scan outputs only follow its scan inputs"
