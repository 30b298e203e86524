# Gaillardia-PCS block: limits of the specification
kind = "block"
kit = "asap7"
cells = 38000                  # twice the 19,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # top's share of the 3% budget per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"        # the power grid and its pins too

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# ---------------------------------------------------------------- clocks
# core_clk 1.125 GHz; tx_clk 830.078 MHz; rx_clk0-3 830.078 MHz + 200 ppm

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.2044
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift: every domain on the test clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# ---------------------------------------------------------------- ports

[[timing.port]]
name = "tx_cw_*"
modes = ["func"]
input_ns = [0.020, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "rx_cw_*"
modes = ["func"]
input_ns = [0.020, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.020, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.020, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ---------------------------------------------------------------- goals
# one codeword pair per 14.4 core_clk cycles in each direction
[[goal]]
figure = "bench_pair_cycles"
max = 14.4

# transmit: 5 core_clk + 6 tx_clk cycles, pin to pin
[[goal]]
figure = "bench_tx_latency_ns"
max = 11.672

# receive: 4 rx_clk + 11 core_clk cycles after the latest lane's marker
[[goal]]
figure = "bench_rx_latency_ns"
max = 14.597

# outline at RTL freeze: 52% starting utilization of the top's free area
[[goal]]
figure = "die_area_um2"
max = 54800
