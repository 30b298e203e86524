# ============================================================================
# tight_core_clk.sdc : bad input, 600 ps of core_clk setup uncertainty
# ============================================================================

source constraints/gaillardia_pcs_func.sdc

# Leaves no core_clk path its slack, so flat timing must fail on setup.
set_clock_uncertainty -setup 600 [get_clocks core_clk]
