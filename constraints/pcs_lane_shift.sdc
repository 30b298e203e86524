# ============================================================================
# pcs_lane_shift.sdc : pcs_lane partition, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- clocks
# The test clock drives every clock pin, so every domain shifts on one clock.
create_clock -name scan_clk -period 10000 [get_ports {core_clk tx_clk rx_clk}]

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

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_reference -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$scan_reference -min 20   [all_inputs -no_clocks]
# The top aligns each partition's rx_clk pin with its core_clk pin in this
# mode, so the lane input registers clock up to about 30 ps after the
# block's mean arrival, from which the lane inputs count (layout runs Y and
# Z). The lane inputs are taken to change up to 20 ps before the mean here.
set_input_delay  {*}$scan_reference -min -20  [get_ports {lane_rx_data[*]}]
set_output_delay {*}$scan_reference -max 5000 [all_outputs]
set_output_delay {*}$scan_reference -min 0    [all_outputs]
