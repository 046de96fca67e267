include = ["signoff/rfe_top.limits.toml", "signoff/rfe_top.bumps.toml"]
design = "design.json"
patience = 3

# The tile's views and the top's build, which -D tile_views=FOLDER and
# -D top_build=FOLDER point at other builds
[vars]
tile_views = "build/rfe_tile/abstract"
top_build = "build/rfe_top"

[files]
synth = "$top_build/synth/rfe_top.v"
def = "$top_build/def/6_final.def"
gds = "$top_build/orfs/results/asap7/rfe_top/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfe_top_shift.sdc"]

# Tiles
[[macro]]
name = "rfe_tile"
lef = "$tile_views/rfe_tile.lef"
gds = "build/rfe_tile/orfs/results/asap7/rfe_tile/base/6_final.gds"
lib = { slow = "$tile_views/rfe_tile_slow.lib", typical = "$tile_views/rfe_tile_typical.lib", fast = "$tile_views/rfe_tile_fast.lib" }

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tile0", "u_tile1", "u_tile2", "u_tile3", "u_tile4", "u_tile5", "u_tile6", "u_tile7"]
modes = ["func"]
reason = "Each tile releases rst_n through a two-flop reset synchronizer of its own, inside the tile, whose scheme the tile's own sign-off run checks (crossings passes at the tile); the top reads the tile as a macro, whose inside it does not judge."

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "Both resets are asserted at any time and released through a synchronizer in each domain that they clear."

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "Test mode bypasses the reset synchronizers, so the tester drives the registers' resets directly and holds them while the chains shift."

# Commit handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request"]
reason = "The commit request from pclk is sampled by a two-flop synchronizer on clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.pending"]
reason = "The pending commit from pclk is sampled by a two-flop synchronizer on clk, which applies a commit that was pending through a core reset in the first cycle after the reset's wait."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.acknowledge"]
reason = "The commit acknowledge from clk is sampled by a two-flop synchronizer on pclk."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.g_map_word[*].word", "u_cfg_cdc.staged_beats"]
reason = "The staged map and beat count hold still while a commit is pending, and clk loads them only after the synchronized request or pending commit arrives."

# Status
[[crossing]]
scheme = "synchroniser"
from = ["idle", "u_fetch_xbar.bank_error"]
reason = "The idle and bank error bits are single status flags sampled by a two-flop synchronizer on pclk."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.active_beats"]
reason = "Each bit of the active beat count is sampled by a two-flop synchronizer on pclk. The four bits change together at a commit's apply and at a core reset, at any time to pclk, so one sample can mix two counts. Such a sample lasts one edge, and a read takes only a sample that equals the one before it, or else the count last taken."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and the top's own chains (bits 48 to 61) stitched in layout; in the RTL those bits of scan_out are tied low and of scan_in unread. Bits 0 to 47 carry the tiles' chains, which the RTL wires to the tiles' scan pins, and layout adds a buffer at each port."

[[allow]]
what = "unread_input"
names = ["rec_data[137]", "rec_data[138]", "rec_data[139]", "rec_data[140]", "rec_data[141]", "rec_data[142]", "rec_data[143]", "rec_data[281]", "rec_data[282]", "rec_data[283]", "rec_data[284]", "rec_data[285]", "rec_data[286]", "rec_data[287]", "rec_data[425]", "rec_data[426]", "rec_data[427]", "rec_data[428]", "rec_data[429]", "rec_data[430]", "rec_data[431]", "rec_data[569]", "rec_data[570]", "rec_data[571]", "rec_data[572]", "rec_data[573]", "rec_data[574]", "rec_data[575]", "rec_data[713]", "rec_data[714]", "rec_data[715]", "rec_data[716]", "rec_data[717]", "rec_data[718]", "rec_data[719]", "rec_data[857]", "rec_data[858]", "rec_data[859]", "rec_data[860]", "rec_data[861]", "rec_data[862]", "rec_data[863]", "rec_data[1001]", "rec_data[1002]", "rec_data[1003]", "rec_data[1004]", "rec_data[1005]", "rec_data[1006]", "rec_data[1007]", "rec_data[1145]", "rec_data[1146]", "rec_data[1147]", "rec_data[1148]", "rec_data[1149]", "rec_data[1150]", "rec_data[1151]"]
reason = "The reserved bits of each record are ignored by the block, as the interface states."

# The bench's runs again, with probes bound inside the design that the bench itself must
# not reach: the tiles' root clock gates, the fetch crossbar's request FIFO counts and the
# APB side's synchronizer of the active beat count
[[extra_bench]]
top = "rfe_probe_tb"
files = ["tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/rfe_model.sv", "tb/rfe_stimulus.sv", "tb/rfe_tb.sv", "tb/rfe_probe_tb.sv"]
plusargs = [
  "+test=sustained",
  "+test=peak",
  "+test=idle",
  "+test=random +seed=1",
  "+test=random +seed=2",
  "+test=core_reset",
  "+test=apb_reset",
  "+test=order",
  "+test=wake",
  "+test=release",
  "+test=walk_rate",
  "+test=reset_ports +then=reset_commit",
  "+test=active_beats_skew"
]

# Power over the peak run's steady window, in which every tile requests in
# every cycle, rather than over the whole run with its reset and ramp
[power]
from_ns = "peak_window_from_ns"
to_ns = "peak_window_to_ns"
