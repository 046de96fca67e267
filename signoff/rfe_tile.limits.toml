# Broadbill-RFE raster tile: limits from the specification

kind = "block"
kit = "asap7"

# Planned size, 26,000 cells, of which sign-off allows 1.5 times
cells = 26000

[timing]
# Longest bound on an asynchronous input (the reset into its synchronizer)
max_delay_ns = 0.909

# Core clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Any other clock
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

[limits]
# The drop limit of 3% per rail at 1.25 times peak-load power is 2.4% at
# peak-load power. The tile holds 0.6% of it, from its pins to its cells.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Peak load: one-block triangles back to back while every tile fetches each cycle
workload = "test=peak"

# Outline at RTL freeze: the tile sized at 58% utilization, 89.91 um square
[[goal]]
figure = "die_area_um2"
max = 8100.0
