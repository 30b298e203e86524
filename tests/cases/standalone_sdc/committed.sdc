# ============================================================================
# committed.sdc : test block, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk -period 1000 [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]
set data_inputs [get_ports {data_in[*]}]
set_input_delay  {*}$reference -max 400 $data_inputs
set_input_delay  {*}$reference -min 20  $data_inputs
set_output_delay {*}$reference -max 300 [get_ports {data_out[*] ready}]
set_output_delay {*}$reference -min 0   [get_ports {data_out[*] ready}]

# ---------------------------------------------------------------- asynchronous inputs
# The reset is sampled by a synchronizer alone.
set_false_path -from [get_ports rst_n]
