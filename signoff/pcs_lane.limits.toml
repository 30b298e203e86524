# pcs_lane partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 56000                  # twice the 28,000 cells planned for one lane

[limits]
ir_drop_pct = 1.0              # partition's share of the 3% budget per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"        # the power grid and its pins too

# ---------------------------------------------------------------- clocks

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
name = "rx_clk"
modes = ["func"]
period_ns = 1.2044
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# ---------------------------------------------------------------- goals
# outline at RTL freeze: 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 8350
