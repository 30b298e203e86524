# ============================================================================
# gaillardia_pcs_eco1.toml : sign-off of the top after release 1.1's ECO
# ============================================================================

include = "signoff/gaillardia_pcs.limits.toml"
design = "eco/eco1/design.json"
# The top's timing audit took over 45 minutes a mode on run M's database.
patience = 3

# The ECO's netlist is proved against the patched RTL, synthesized again.
[files]
synth = "build/eco1/synth/gaillardia_pcs/netlist.v"
def   = "build/eco1/layout/gaillardia_pcs/final.def"
gds   = "build/eco1/layout/gaillardia_pcs/final.gds"

# ---------------------------------------------------------------- frozen
# A functional ECO on release 1.0's routed top keeps its ports, pins and
# outline, every placed cell where it stood and the clock tree. Two kinds of
# change are excepted, each by name:
# - the ECO's new registers, which join the clock tree at its nearest leaf
#   (the renewal flags of u_regs, the striper's configuration reset
#   synchronizer, and the transmit start unit's test_mode synchronizers and
#   delay line);
# - the start's gates that the new cones left without a load, which the ECO
#   removes as dead logic (a functional ECO's removed gates).
# No other start cell may move or go. The list is written by
# eco/frozen_toml.py (make eco-frozen-list) from eco/size.py's list.
[frozen]
start  = "build/layout/gaillardia_pcs/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "new registers of the ECO join the clock tree at its leaves, and start gates whose loads moved to the new cones are removed as dead logic"
# ---- begin of the list that eco/frozen_toml.py writes
# Generated from layout run E16: 21 new registers (clock_tree)
# and 110 cells of the start that the ECO swept as dead (placement).
except = [
  "u_regs.*_renewed_q*",
  "u_striper.u_cfg_reset_sync.*",
  "u_tx_start.test_mode_delay_q*",
  "u_tx_start.u_test_mode_sync.*",
  "u_tx_start.u_core_test_mode_sync.*",
  "_37337_", "_37538_", "_37557_", "_37775_", "_37993_", "_40009_",
  "_40010_", "_40013_", "_41564_", "_41565_", "_44085_", "_44086_",
  "_44087_", "_44088_", "_44089_", "_44090_", "_44091_", "_44092_",
  "_44093_", "_44094_", "_44095_", "_50705_", "_50706_", "_50708_",
  "_50709_", "_50711_", "_50712_", "_50714_", "_50715_", "_50716_",
  "_50717_", "_50718_", "_50719_", "_50721_", "_51256_", "_51257_",
  "_51280_", "_51284_", "_51285_", "_52568_", "_52599_", "_52600_",
  "_52606_", "_52615_", "hold92774", "hold92779", "hold92849", "hold94596",
  "hold94597", "hold94599", "hold94605", "hold94635", "hold94638", "hold94879",
  "hold94885", "hold94895", "hold94904", "hold94944", "hold95081", "hold95150",
  "hold95537", "hold95552", "hold95607", "hold95713", "hold95728", "hold95736",
  "load_slew70427", "load_slew70428", "load_slew70429", "load_slew70430", "load_slew70431", "load_slew70433",
  "load_slew70437", "load_slew70439", "load_slew70441", "load_slew70444", "load_slew70445", "load_slew70446",
  "load_slew70447", "load_slew70448", "load_slew71343", "load_slew75293", "load_slew75294", "load_slew75295",
  "load_slew75296", "load_slew76158", "load_slew76324", "load_slew76325", "load_slew76326", "load_slew76327",
  "load_slew76328", "load_slew76447", "load_slew76449", "load_slew76450", "load_slew76611", "load_slew77618",
  "max_length70459", "max_length76347", "rebuffer79554", "rebuffer79555", "rebuffer85173", "rebuffer85174",
  "rebuffer85402", "rebuffer85416", "rebuffer85545", "rebuffer85546", "rebuffer87576", "rebuffer89294",
  "rebuffer89295", "remap87184",
]
# ---- end of the list that eco/frozen_toml.py writes

# ---------------------------------------------------------------- goals
# The ECO's size, as sign-off's frozen check counts it. The bounds follow
# from the patch of layout run E16 (ECO Layout Runs, section 7): 221 patch
# cells and 21 registers, with at most one repair or hold cell for each of
# them added; no more than the 110 gates that the patch left dead removed,
# with a third again for a patch of the same size; no start cell moved; and
# threshold voltage swaps of start cells on new paths, one for each of the
# 101 pins that take a new cone.
[[goal]]
figure = "cells_added"
max    = 484

[[goal]]
figure = "cells_removed"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 101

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
# The partition's sign-off inside the patched top.
report = "build/signoff/pcs_lane_eco1/report.json"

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
from   = ["u_deskew.stat_toggle", "u_reorder.synced_q", "u_regs.deskew_clear_toggle", "u_striper.beats_written_q[2]",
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
