# ============================================================================
# gaillardia_pcs_shift.sdc : block top level, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- clocks
# The test clock drives every clock pin, so every domain and both levels
# shift on one clock.
create_clock -name scan_clk -period 10000 [get_ports {core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 apb_clk}]

set_clock_uncertainty -setup 36 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode
# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every internal reset inactive while shifting.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
# The deskew macro has a typical timing view only, so it takes twice the
# derate of the cells at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_reference -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$scan_reference -min 20   [all_inputs -no_clocks]
set_output_delay {*}$scan_reference -max 5000 [all_outputs]
set_output_delay {*}$scan_reference -min 0    [all_outputs]
