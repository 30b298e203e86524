# ============================================================================
# pcs_lane_func.sdc : pcs_lane partition, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name core_clk -period 888.8  [get_ports core_clk]
create_clock -name tx_clk   -period 1204.7 [get_ports tx_clk]
create_clock -name rx_clk   -period 1204.4 [get_ports rx_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 36 [get_clocks {tx_clk rx_clk}]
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
set_load 3 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- port budgets
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set tx_reference   [at_mean_arrival tx_clk]
set rx_reference   [at_mean_arrival rx_clk]

# core_clk interface to the lane's band in the top
set core_inputs  [get_ports {core_tx_rst core_rx_rst core_tx_beat_*}]
set core_outputs [get_ports {core_tx_level[*] core_rx_word_* core_rx_locked}]
set_input_delay  {*}$core_reference -max 400 $core_inputs
set_input_delay  {*}$core_reference -min 20  $core_inputs
set_output_delay {*}$core_reference -max 400 $core_outputs
set_output_delay {*}$core_reference -min 0   $core_outputs

# Scan ports carry no data in this mode. Before the chains are stitched they
# form a feedthrough, so each side takes a short budget.
set_input_delay  {*}$core_reference -max 200 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min 20  [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0   [get_ports {scan_out[*]}]

# tx_clk interface to the transmit start in the top
set tx_inputs  [get_ports {tx_rst tx_start}]
set tx_outputs [get_ports {tx_stat_* tx_in_reset}]
set_input_delay  {*}$tx_reference -max 600 $tx_inputs
set_input_delay  {*}$tx_reference -min 20  $tx_inputs
set_output_delay {*}$tx_reference -max 600 $tx_outputs
set_output_delay {*}$tx_reference -min 0   $tx_outputs

# rx_clk status to the registers in the top
set rx_outputs [get_ports {rx_stat_* rx_in_reset}]
set_output_delay {*}$rx_reference -max 600 $rx_outputs
set_output_delay {*}$rx_reference -min 0   $rx_outputs

# lane pins, facing the block's east edge
set_output_delay {*}$tx_reference -max 500 [get_ports {lane_tx_data[*]}]
set_output_delay {*}$tx_reference -min 0   [get_ports {lane_tx_data[*]}]
set_input_delay  {*}$rx_reference -max 500 [get_ports {lane_rx_data[*]}]
set_input_delay  {*}$rx_reference -min 20  [get_ports {lane_rx_data[*]}]

# ---------------------------------------------------------------- asynchronous inputs
set apb_inputs [get_ports {cfg_* clr_toggle[*]}]
# Configuration and clear toggles are held in the top's apb_clk domain and
# reach tx_clk and rx_clk only through toggle synchronizers. The partition
# keeps half of the rx_clk period that bounds the whole crossing.
set_max_delay -ignore_clock_latency -from $apb_inputs 600
# No hold check on an asynchronous input, which only synchronizers sample.
set_false_path -hold -from $apb_inputs

# The raw receive reset enters the receive reset synchronizer. It is bounded
# like the configuration inputs, to half of the rx_clk period.
set_max_delay -ignore_clock_latency -from [get_ports rx_rst_n] 600
# No hold check on the raw reset, which is sampled by a synchronizer.
set_false_path -hold -from [get_ports rx_rst_n]

# ---------------------------------------------------------------- clock crossings
# The transmit FIFO's storage and Gray write pointer cross from core_clk to
# tx_clk. Bounded by the faster clock's period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk] 888.8
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# The transmit FIFO's Gray read pointer returns from tx_clk to core_clk.
set_max_delay -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk] 888.8
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# The receive FIFO's storage and Gray write pointer cross from rx_clk to
# core_clk.
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk] 888.8
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# ---------------------------------------------------------------- scan paths
# Scan segments 0 and 1 start on rx_clk flops, so their scan inputs reach
# rx_clk through a scan input pin. scan_en is held low in this mode, so no
# SI pin is selected and the path carries no data. It is bounded like a
# crossing, by the core_clk period, and keeps its hold check. Segments 2 and
# 3 start on tx_clk flops, which the core_clk to tx_clk bound covers. A hold false path from the
# core_clk and tx_clk registers into rx_clk made synthesis infer a fifth of
# the clock gates, so none is set.
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks rx_clk] 888.8
