# Broadbill-RFE top: limits from the specification

kind = "block"
kit = "asap7"

# Planned size, corrected from 17,000 to the synthesized 43,000 cells
# (specification, Size and throughput), of which sign-off allows 1.5 times
cells = 43000

[timing]
# Longest bound on a crossing between pclk and clk or an asynchronous input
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

# APB clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Any other clock
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# Cluster record links, with rec_ready held to the record's budget
[[timing.port]]
name = ["rec_valid", "rec_data", "rec_ready"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Fetch requests to the banks
[[timing.port]]
name = ["freq_valid", "freq_data"]
modes = ["func"]
output_ns = [0.0, 0.410]

# Fetch responses from the banks
[[timing.port]]
name = ["frsp_valid", "frsp_data"]
modes = ["func"]
input_ns = [0.0, 0.410]

# Fine-rasterizer links, with the ready inputs held to the same budget
[[timing.port]]
name = ["blk_valid", "blk_data", "blk_ready", "attr_valid", "attr_data", "attr_ready"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# APB, against pclk
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every other port in functional mode, and every driver and load
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan shift: tester timing against the 100 MHz clocks
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
# The drop limit of 3% per rail at 1.25 times peak-load power is 2.4% at
# peak-load power. The top holds 1.8% of it, from the bumps to the tile pins.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Peak load: one-block triangles back to back while every tile fetches each cycle
workload = "test=peak"

# Sustained workload, printed only by that run
[[goal]]
figure = "bench_sustained_beats_per_cycle"
min = 4.0

# Outline at RTL freeze: 3:2, four tiles of 89.91 um and five channels of at
# most 12 um across (414.72 x 276.48 um with the channels at 11 um)
[[goal]]
figure = "die_area_um2"
max = 117400.0
