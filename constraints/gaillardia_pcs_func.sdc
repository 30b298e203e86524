# ============================================================================
# gaillardia_pcs_func.sdc : block top level, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name core_clk -period 888.8  [get_ports core_clk]
create_clock -name tx_clk   -period 1204.7 [get_ports tx_clk]
create_clock -name apb_clk  -period 10000  [get_ports apb_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 1204.4 [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 27 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -setup 36 [get_clocks {tx_clk rx_clk*}]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]
# Internal resets follow their synchronizers in this mode.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports {tx_cw_ready rx_cw_* lane*_tx_data[*] scan_out[*]}]
set_load 5 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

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
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set tx_reference   [at_mean_arrival tx_clk]
set apb_reference  [at_mean_arrival apb_clk]

# transmit codewords from the encoder
set tx_cw_inputs [get_ports {tx_cw_data[*] tx_cw_valid tx_cw_first}]
set_input_delay  {*}$core_reference -max 400 $tx_cw_inputs
set_input_delay  {*}$core_reference -min 20  $tx_cw_inputs
set_output_delay {*}$core_reference -max 400 [get_ports tx_cw_ready]
set_output_delay {*}$core_reference -min 0   [get_ports tx_cw_ready]

# receive codewords to the decoder
set_output_delay {*}$core_reference -max 400 [get_ports rx_cw_*]
set_output_delay {*}$core_reference -min 0   [get_ports rx_cw_*]

# Scan ports carry no data in this mode. Before the chains are stitched they
# form a feedthrough through the partitions, so each side takes a short budget.
set_input_delay  {*}$core_reference -max 200 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min 20  [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0   [get_ports {scan_out[*]}]

# lanes at the SerDes quad
set_output_delay {*}$tx_reference -max 480 [get_ports {lane*_tx_data[*]}]
set_output_delay {*}$tx_reference -min 0   [get_ports {lane*_tx_data[*]}]
foreach lane {0 1 2 3} {
    set rx_reference [at_mean_arrival rx_clk$lane]
    set_input_delay {*}$rx_reference -max 480 [get_ports "lane${lane}_rx_data[*]"]
    set_input_delay {*}$rx_reference -min 20  [get_ports "lane${lane}_rx_data[*]"]
}

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_reference -max 5000 $apb_inputs
set_input_delay  {*}$apb_reference -min 20   $apb_inputs
set_output_delay {*}$apb_reference -max 5000 $apb_outputs
set_output_delay {*}$apb_reference -min 0    $apb_outputs

# ---------------------------------------------------------------- asynchronous resets
set fast_resets [get_ports {core_rst_n tx_rst_n rx_rst_n*}]
# Every reset pin but the APB one reaches a core_clk synchronizer, because
# core_clk joins each reset unit. Bounded by the core_clk period.
set_max_delay -ignore_clock_latency -from $fast_resets 888.8
# No hold check on a raw reset, which only synchronizers sample.
set_false_path -hold -from $fast_resets

# The APB reset resets the registers alone, through an apb_clk synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] 10000
# No hold check on a raw reset, which only synchronizers sample.
set_false_path -hold -from [get_ports apb_rst_n]

# ---------------------------------------------------------------- clock crossings
# The transmit start and reset pass between core_clk and tx_clk.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk] 888.8
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# The transmit FIFO state returns from tx_clk to core_clk.
set_max_delay -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk] 888.8
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# Configuration crosses from apb_clk to core_clk through toggle synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] 888.8
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Status and counters cross from core_clk to apb_clk through toggle synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] 888.8
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Transmit status crosses from tx_clk to apb_clk through toggle synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks apb_clk] 1204.7
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks apb_clk]

# Receive status crosses from each rx_clk to apb_clk through toggle synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk*] -to [get_clocks apb_clk] 1204.4
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks rx_clk*] -to [get_clocks apb_clk]

# Each scan input enters a partition segment. Segments 0 and 1 of each
# partition start on rx_clk flops, so their scan inputs reach the lane
# receive clocks through a scan input pin. scan_en is held low in this mode,
# so no SI pin is selected and the path carries no data. Bounded like the
# partition's own scan inputs, by the core_clk period. Segments 2 and 3
# start on tx_clk flops, which the core_clk to tx_clk bound covers.
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks rx_clk*] 888.8
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks rx_clk*]

# Configuration and counter clears cross from apb_clk into the partitions'
# tx_clk synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks tx_clk] 1204.7
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks tx_clk]

# Configuration and counter clears cross from apb_clk into each partition's
# rx_clk synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks rx_clk*] 1204.4
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks rx_clk*]
