# ============================================================================
# pcs_lane_eco1.toml : sign-off of the partition in release 1.1's top
# ============================================================================

# Release 1.1 keeps the partition's layout of release 1.0. The partition is
# tested where it stands, so its bench runs inside the patched top.
include = "signoff/pcs_lane.limits.toml"
design = "eco/eco1/pcs_lane.json"
# The power workload runs the top's bench on four copies of the routed
# netlist. In run R1 it had no verdict after the default 40 minutes, and the
# same simulation run alone took 43.7 minutes, so every tool's time-out is
# tripled, as at the top.
patience = 3

[files]
synth = "build/synth/pcs_lane/netlist.v"
def   = "build/layout/pcs_lane/final.def"
gds   = "build/layout/pcs_lane/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/pcs_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcs_lane_shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The partition's budgets are its share of paths that the top completes;
# the block's port design notes derive them.

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name      = "core_*"
modes     = ["func"]
input_ns  = [0.020, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "tx_*"
modes     = ["func"]
input_ns  = [0.020, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "rx_stat_*"
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "rx_in_reset"
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "lane_tx_data"
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "lane_rx_data"
modes     = ["func"]
input_ns  = [0.020, 0.500]

[[timing.port]]
name      = "scan_in"
modes     = ["func"]
input_ns  = [0.020, 0.200]

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.020, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# The top aligns rx_clk with core_clk at each partition in shift mode, so
# the lane input registers clock after the block's mean arrival.
[[timing.port]]
name      = "lane_rx_data"
modes     = ["shift"]
input_ns  = [-0.020, 5.0]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rx_rst_n"]
to     = ["u_rx_reset.stage1_q"]
reason = "raw receive unit reset from the top, sampled by the rx_clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_toggle", "clr_toggle"]
reason = "configuration and counter clear toggles held in the top's apb_clk registers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_fifo.g_fifo[*].u_fifo.write_gray_q", "u_tx_fifo.g_fifo[*].u_fifo.read_gray_q", "u_rx_fifo.write_gray_q"]
reason = "Gray-coded FIFO pointers, which change one bit a step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_align.locked_q"]
to     = ["u_locked_sync.stage1_q"]
reason = "lock state into core_clk for core_rx_locked"

[[crossing]]
scheme = "qualified"
from   = ["cfg_interval", "cfg_prbs_tx", "cfg_prbs_rx"]
reason = "configuration held in the top and loaded only on the pulse of the synchronized configuration toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_fifo.g_fifo[*].u_fifo.entry_q", "u_rx_fifo.entry_q"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout; the RTL's scan outputs only follow its scan inputs"
