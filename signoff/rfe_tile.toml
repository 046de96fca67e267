include = "signoff/rfe_tile.limits.toml"
design = "designs/rfe_tile.json"

[files]
synth = "build/rfe_tile/synth/rfe_tile.v"
def = "build/rfe_tile/def/6_final.def"
gds = "build/rfe_tile/orfs/results/asap7/rfe_tile/base/6_final.gds"

# Port budgets, derived in the specification from the top's routes
# rec_valid also opens the root clock gate, whose clock runs ahead of the
# registers, and the response's valid and entry select a return-buffer entry.
# Inputs launched by a top flop change no earlier than 20 ps after the mean
# arrival, and those straight from the top's ports 12 ps before it.
[[timing.port]]
name = ["rec_valid", "frsp_valid", "frsp_entry"]
modes = ["func"]
input_ns = [0.020, 0.300]

# The ready inputs carry the top's port budget and route, and drive the skid control
[[timing.port]]
name = ["blk_ready", "attr_ready"]
modes = ["func"]
input_ns = [-0.012, 0.475]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [-0.012, 0.545]

# Every other port, with the top's driver and load
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan shift at the tester's timing, as at the top
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode", "blk_ready", "attr_ready"]
modes = ["shift"]
input_ns = [-0.012, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rfe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfe_tile_shift.sdc"]

# The tile alone, whose idle clock no port of the top shows
[[extra_bench]]
top = "rfe_tile_tb"
files = ["tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/rfe_tile_tb.sv"]
plusargs = ["+test=idle_gate"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The core reset is asserted at any time and released through the tile's reset synchronizer."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "Test mode bypasses the reset synchronizer, so the tester drives the registers' reset directly and holds it while the chains shift."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and the six chains stitched in layout. The ports stand in the RTL with scan_out tied low and scan_in unread."

[[allow]]
what = "unread_input"
names = ["rec_data[137]", "rec_data[138]", "rec_data[139]", "rec_data[140]", "rec_data[141]", "rec_data[142]", "rec_data[143]"]
reason = "The reserved bits of the record are ignored by the block, as the interface states."

# Power over the peak run's steady window, in which every tile requests in
# every cycle, rather than over the whole run with its reset and ramp
[power]
from_ns = "peak_window_from_ns"
to_ns = "peak_window_to_ns"
