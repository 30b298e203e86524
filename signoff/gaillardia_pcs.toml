# ============================================================================
# gaillardia_pcs.toml : sign-off of the block top level
# ============================================================================

include = "signoff/gaillardia_pcs.limits.toml"
design = "design.json"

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
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "pcs_lane"
lef  = "build/layout/pcs_lane/views/pcs_lane.lef"
gds  = "build/layout/pcs_lane/final.gds"
lib  = { slow = "build/layout/pcs_lane/views/pcs_lane_SS.lib", typical = "build/layout/pcs_lane/views/pcs_lane_TT.lib", fast = "build/layout/pcs_lane/views/pcs_lane_FF.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout; the RTL's scan outputs only follow its scan inputs"
