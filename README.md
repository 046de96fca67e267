# Broadbill-RFE

Broadbill-RFE is the sort-middle raster front end of a discrete GPU, in ASAP7 at 1.1 GHz.
Eight geometry clusters send 144-bit primitive records into it; a distribution stage tests
each record's bounding box against a tile-ownership map and a record crossbar sends it to
every raster tile that owns a covered screen tile. Each of the eight tiles sets up the
triangle, tests 8x8-pixel blocks against its edges, fetches the triangle's attributes from the
clusters' SRAM banks through a request and a response crossbar, and feeds its fine rasterizer
with block records and attribute beats. The design has two levels: `rfe_tile`, hardened once
and placed eight times, and `rfe_top`.

![The routed top by unit (run top-62, commit ef4fd24): the strip's link buffers, distribution, crossbars and control above the eight tiles, with the channels between them](runs/img/rfe_top_units_top62.png)

**Release 1.1 is not signed off.** The `signoff` command passes both levels, but one of the
project's own checks fails: the wires that cross the strip between the tile columns use
62.1% of its tracks at the centre cut and 72.2% at the most crowded cut, against the
specification's 60%, after three attempts (see Open). `make signoff` therefore ends in
`SIGNOFF-ALL FAIL: top_floorplan`, and the block is handed off from this routed database,
which routes with no violation.

A fourth attempt at the strip, release 1.2 (commit 4d88df2, runs tile-17 and top-56), holds the
active map in a copy for each half of the strip and splits the crossbars' control at the centre
cut. Both levels pass sign-off, and the most crowded cut falls to 60.6%, 28 nets over the
bound, but flat timing misses setup on the record inputs by 7.5 ps, so release 1.2 was not
released and release 1.1 stays the released layout ([runs/release12.rst](runs/release12.rst)).
To rebuild release 1.1, check out commit e06341f and run `make signoff` with an empty build
folder.

Release 1.1 and the release 1.2 design have three faults at the ports, which main mends (see
[Main](#main) below): a commit that is pending when `rst_n` falls can be lost, the five outputs
that accept transfers stay high until the first `clk` edge after `rst_n` falls, and
`ACTIVE_BEATS` can read a mix of two counts. [doc/integration.rst](doc/integration.rst) says how
to use release 1.1 around them. Main is laid out again from its RTL by one `make signoff` of
commit ef4fd24 (runs tile-22 and top-62). Both levels pass sign-off and every project check but
the strip's crossings (61.2%), but it has no release runs or hand-off views yet.

Every figure of the targets table and of the release section comes from release 1.1, the
layout of commit e06341f: one `make signoff` from a clean checkout of that commit with an
empty build folder (sign-off runs tile-15 and top-48, recorded, and the project's own checks
on their routed netlists), then `signoff run --release` on both levels (tile-16 and top-49) on
the same build, in the same checkout moved on to commit 46e7018, which adds only the recorded
figures in `runs/signoff.csv`. The top's mutant figures alone come from sign-off's function
checks of commit 5f091de (run top-bench-1), which adds the probe bench. The hand-off read-back compares the views with the flat
timing script of commit 136908f, run on the same netlists (see the release section). The runs are recorded in
[runs/release.rst](runs/release.rst) and [runs/top_route.rst](runs/top_route.rst). Release
1.1 differs from release 1.0 (commit 5ceb2dc, runs tile-11 and top-40) in the tile's hold
repair and earliest input changes, which cut its hold buffers from 1,416 to 468, and in the
top's closure on that tile: the tiles' clock pins balanced, the routed repair timed from the
routed tree, and clock gates of 16 registers or more given the ICGx3 drive. The RTL is frozen
at commit d6f64d0, with two later changes that the specification lists. The notes for chip
integration are [doc/integration.rst](doc/integration.rst), and `make handoff` writes the
hand-off views to `build/handoff`.

## Main

The figures in this section come from one `SIGNOFF_ALL_RECORD=1 make signoff` of commit
ef4fd24, run from a clean clone on a newly provisioned machine, whose build folder held the
output of an earlier target and was emptied by the run (48.8 minutes, sign-off runs tile-22 and
top-62; [runs/clean_rebuild.rst](runs/clean_rebuild.rst)). It ends in `SIGNOFF-ALL FAIL:
top_floorplan`, on the strip's crossings alone. The figures that the two sign-off runs recorded
are equal byte for byte to those of tile-21 and top-61 in `runs/signoff.csv`, the earlier
layout of the same RTL, whose sign-off runs were run by hand on the builds of an earlier
`make signoff` ([runs/core_reset.rst](runs/core_reset.rst)). Commit ef4fd24 differs from cd78c28
in comments of the constraints, the CI and `make signoff` scripts and documents. The commits on
main after ef4fd24 change only records and documents; they were not laid out again.

| Step or target | Result | Run |
|---|---|---|
| `rfe_tile` sign-off | SIGNOFF PASS, 27 checks passed: setup +23.7 ps, hold +1.8 ps, 13.20 mW, drop 0.27% | tile-22 |
| `rfe_top` sign-off | SIGNOFF PASS, 29 checks passed: setup +7.8 ps, hold +7.4 ps, 137.54 mW, drop 1.64%, port register skew 20.4 ps | top-62 |
| Flat timing of both levels | pass: setup +6.9 ps, hold +10.6 ps (SS) and +3.3 ps (FF) | top-62 with tile-22 |
| Scan shift and four-state reset in the routed netlists | pass: 62 of 62 chains; no checked output unknown | top-62 with tile-22 |
| Idle against sustained power | pass: 4.152 against 113.144 mW, 3.7% | top-62 with tile-22 |
| Drop at every placement at peak power | pass: 1.332% at most; the top's own worst point 1.857% on VDD, over its 1.8% share, which the check notes and does not judge | top-62 with tile-22 |
| Mutants | top 30 of 30 and 19 of 20, tile 30 of 30 and 20 of 20 | top-62, tile-22 |
| Cells | tile 24,039 synthesized; top 43,575 synthesized, 77,713 placed logic cells | tile-22, top-62 |
| Strip wires | 56.2% at the centre cut and 61.2% at the most crowded cut, fails | top-62 |

The new tests `+test=reset_commit`, `+test=reset_ports` and the probe bench's
`+test=active_beats_skew` fail on the RTL of release 1.1 and pass on main. No script or patch
of an earlier engineering change is left unused: the layout is built from the RTL, and the
routed repair in `tools/` is a stage of every build.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 909 ps | no negative slack | tile +17.8 ps, top +8.8 ps (sign-off); flat +9.5 ps | tile-15, top-48 |
| Hold at SS and FF | no negative slack | tile +2.0 ps, top +6.8 ps (sign-off); flat +12.2 ps at SS, +4.2 ps at FF | tile-15, top-48 |
| Uncertainty | setup 27 ps, hold 8 ps | in the constraints of both modes; sign-off's sdc check passes at both levels | tile-15, top-48 |
| Port budgets | records 455 ps, requests 410 ps, responses 410 ps, fine-rasterizer links 365 ps, APB 5 ns | constrained from the mean clock arrival, timed by sign-off at both levels and flat | tile-15, top-48 |
| Tile utilization | 58% | 57.7% placed (judged), 60.0% routed after the tree and 468 hold buffers | tile-15 |
| Top channels | at most 12 um | widest 11.18 um | top-48 |
| Outline | 3:2; tile at most 8,100 um2, top at most 117,400 um2 | tile 89.91 um square, 8,083.8 um2; top 414.72 x 276.48 um, 114,661.8 um2 | tile-15, top-48 |
| SLVT share | at most 32% of cells at each level | tile 11.3%, top 11.7% of its cells, routed | tile-15, top-48 |
| Static IR drop | 3% per rail at 1.25 x peak power (0.6% tile, 1.8% top) | every placement 1.307% at most at the peak run's 140.45 mW (`u_tile7`, VDD; 1.634% at 1.25 x), the top's own worst point 1.738% VDD and 1.684% VSS (2.172% and 2.105% at 1.25 x); each placement below. Sign-off's ir check judges each level alone, against its share: tile 0.27% VDD, 0.25% VSS; top 1.57% VDD, 1.57% VSS | tile-15, top-48 |
| Idle power | at most 15% of the sustained workload's | 4.226 mW idle against 114.102 mW sustained, 3.7% (gate-level runs of the routed netlists, 100% of 294,315 cells annotated) | top-48 with tile-15 |
| Peak-load power | for the drop analysis | sign-off over the peak window: tile 13.31 mW, top 138.98 mW with its tiles; the project's peak run 140.45 mW | tile-15, top-48 |
| Port register skew | within 5% of the period of the mean arrival | tile passes; top 32.5 ps at most (limit 45.5 ps) | tile-15, top-48 |
| Sustained throughput | at least 4 attribute beats per cycle | 5.19 on the RTL | `+test=sustained` |
| Fetch round trip | at most 7 cycles without bank time | 5 by construction; the bench bounds beat latency | `+test=wake` |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | top 30 of 30 and 19 of 20 with the probe bench (28 of 30 by the design's own bench, which a release run counts); tile 30 of 30 and 20 of 20 | top-bench-1, tile-15 |
| Coverage | 90% of lines and branches | passes at both levels | top-48, tile-15 |
| Scan | chains of about 1,000 flops at most, one clock each | tile 6 chains of 969 or 970; top 13 on `clk` of 940 or 941 and 1 on `pclk` of 245; all 62 shift in the routed netlists | tile-15, top-48 |
| Cells | planned tile 26,000, top 43,000; sign-off allows 1.5 times | tile 23,966 synthesized (26,995 placed); top 43,099 synthesized (43,009 without buffers and ties; 78,355 placed) | tile-15, top-48 |
| Strip wires | below 60% of the strip's tracks | 62.1% at the centre cut and 72.2% at the most crowded cut of the routed top, fails | top-48 |
| Routing | no overflow, no violation | overflow not met: global routing ends 14 tracks over at the tile and 111 at the top; violations met: the router leaves none at either level | tile-15, top-48 |

The drop at each tile placement is the top's worst drop over the copy's pins plus the copy's own
worst drop, from the project's drop check (`make ir-check`, then `scripts/ir_maps.py` through
`make ir-maps`) on the routed netlists of top-48 and tile-15 at the peak run's power. The row `top`
is the top's own worst cell. The limit is 2.4% at peak-load power, 3% at 1.25 times.

| Placement | Rail | Top mV | Tile mV | Sum mV | Sum % | 1.25 x mV | 1.25 x % |
|---|---|---|---|---|---|---|---|
| u_tile0 | VDD | 3.11 | 2.34 | 5.45 | 0.779 | 6.81 | 0.973 |
| u_tile1 | VDD | 3.13 | 2.34 | 5.47 | 0.782 | 6.84 | 0.977 |
| u_tile2 | VDD | 3.26 | 2.34 | 5.60 | 0.800 | 7.00 | 1.000 |
| u_tile3 | VDD | 3.29 | 2.34 | 5.62 | 0.803 | 7.03 | 1.004 |
| u_tile4 | VDD | 3.25 | 2.34 | 5.59 | 0.799 | 6.99 | 0.998 |
| u_tile5 | VDD | 3.28 | 2.34 | 5.62 | 0.802 | 7.02 | 1.003 |
| u_tile6 | VDD | 6.80 | 2.34 | 9.14 | 1.305 | 11.42 | 1.631 |
| u_tile7 | VDD | 6.81 | 2.34 | 9.15 | 1.307 | 11.44 | 1.634 |
| top | VDD | 12.16 | - | 12.16 | 1.738 | 15.20 | 2.172 |
| u_tile0 | VSS | 4.50 | 2.33 | 6.84 | 0.977 | 8.55 | 1.221 |
| u_tile1 | VSS | 4.39 | 2.33 | 6.73 | 0.961 | 8.41 | 1.202 |
| u_tile2 | VSS | 3.51 | 2.33 | 5.85 | 0.835 | 7.31 | 1.044 |
| u_tile3 | VSS | 3.37 | 2.33 | 5.71 | 0.815 | 7.13 | 1.019 |
| u_tile4 | VSS | 2.98 | 2.33 | 5.32 | 0.760 | 6.65 | 0.950 |
| u_tile5 | VSS | 2.84 | 2.33 | 5.17 | 0.739 | 6.46 | 0.924 |
| u_tile6 | VSS | 2.89 | 2.33 | 5.22 | 0.746 | 6.53 | 0.933 |
| u_tile7 | VSS | 2.74 | 2.33 | 5.08 | 0.725 | 6.34 | 0.906 |
| top | VSS | 11.79 | - | 11.79 | 1.684 | 14.73 | 2.105 |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, mutant and coverage checks of the top on the RTL |
| `make tile-final` | the tile from synthesis to GDS: floorplan, scan, power grid, placement, clock tree, routing |
| `make tile-abstract` | the tile's LEF and a Liberty view for each corner, each written in a session of its own |
| `make top-final` | the top from synthesis to GDS with the tile's views, the tile's GDS merged in |
| `make top-abstract` | the routed top's LEF and a Liberty view for each corner, each written in a session of its own |
| `make signoff` | empties the build folder, then from nothing: both levels to GDS, the whole sign-off run of the tile and of the top, and the project's own checks on the routed netlists, ending in one verdict line (`make signoff-dry` lists the steps; `SIGNOFF_ALL_RECORD=1` records sign-off's figures, and `SIGNOFF_ALL_RELEASE=1` makes both sign-off runs release runs, which compare with a record written before) |
| `make handoff` | GDS, netlist, SPEF, SDC, LEF and Liberty of both levels in `build/handoff`, the SDC of each mode and corner with its port delays resolved, and a manifest of SHA-256 and commit (`make handoff-views` gathers them from the builds as they stand; both need `HANDOFF_TILE_RUN=tile-N HANDOFF_TOP_RUN=top-N`) |
| `make handoff-check` | the hand-off views read back: every LEF pin against its netlist, and the top timed from the tile's views against flat timing |
| `make handoff-sdc-check` | each resolved SDC timed from the hand-off folder alone, against the committed SDC's port slacks and sign-off's worst slacks |
| `make ir-maps` | drop maps of each rail at both levels and the table of the drop at each placement, from the analyses of `make ir-check` |
| `make tile-ci` | the tile through placement, held to its constraints, placement and supplies, and proved equal to the RTL |
| `make early` | sign-off's early checks of both levels |
| `make check-floorplan-tile-final check-floorplan-top-final` | utilization, channels, strip crossings, pins, SLVT share and scan chains of the routed layouts |
| `make scan-sim-top xsim-top GATE_TILE_STAGE=6_final GATE_TOP_STAGE=6_final` | every scan chain shifted, and no control output unknown after reset, in the routed netlists |
| `make flat-timing` | both levels timed flat from sign-off's netlists and parasitics |
| `make power-check ir-check` | idle against sustained power, and the drop at every tile placement, from gate-level runs |
| `make tile-clock-report` | the tile's insertion, skew and the gating check of its root gate |
| `make top-buffer-classes` | the routed top's hold buffers sorted by the paths that they pad, with skew, slack and stage, and its repair and port buffers, from sign-off's netlist and parasitics (`make top-buffer-tree` reads the clock tree stage's database) |
| `make test-floorplan-check test-gate-sim-checks test-flat-timing test-top-buffer-classes test-power-checks` | each of the project's own checks failing on its bad inputs in `tests/cases/` |
| `make test-bench-probes` | the probe bench passing on the RTL and failing on each mutant in `tests/cases/` that its probes target |
| `make model` | the Murphi models of the record distribution (outside CI; needs the Debian package rumur) |

CI runs `.ci/run`, which calls `make test`, the tile's flow and checks, the floorplan checks,
the failing cases of the gate-level, flat timing and buffer class checks and of the probe
bench, and the early sign-off checks of both levels from an empty build folder.

The project needs the `signoff` command, which is the project's sign-off; OpenROAD-flow-scripts
at `$FLOW_HOME`; Verilator; KLayout; Python 3 with the packages in `requirements.txt` (matplotlib and NumPy, for the drop maps and layout pictures; `.ci/run` installs them with pip where they are missing); and the team's synthesis, place-and-route, simulation and
equivalence tools, which [tools/README.rst](tools/README.rst) names with their versions and
the steps they run. Make `build/` a link to a folder outside the checkout if you want the
results to live elsewhere.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `lib/` (package and wrappers), `tile/`, `top/` |
| `tb/` | the testbench, its reference model and stimulus, a model of the clock gate cell, and the benches of the gate-level checks (`gate/`, `power/`) |
| `model/` | Murphi models of the record distribution protocol |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | layout settings and scripts of each level |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks: floorplan and scan, gate-level scan shift and reset, flat timing, power and drop, and the congestion map |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the run table, run records, sign-off figures and layout pictures |
| `tests/cases/` | inputs that the project's own checks are tested on |

## Open

- The strip's crossings are 62.1% of its tracks at the centre cut and 72.2% at the most
  crowded cut in release 1.1 (top-48), against 60%. Four attempts missed the bound: the
  restructured top (top-2), the taller strip, which cannot grow within the outline goal and
  the 12 um channel limit (top-34), the distribution guided under its clusters' pins, which
  reached 60.7% and 69.4% placed at twice the slack to repair (top-39), and release 1.2's map
  copies and split control, which reach 56.4% at the centre cut and 60.6% at the most crowded
  cut, inside the west half of the control's guide (top-56). Main's layout reaches 56.2% and
  61.2% (top-61, and again top-62). Listed in [signoff/pending](signoff/pending); see
  [runs/top_route.rst](runs/top_route.rst).
- Flat timing of the release 1.2 attempt misses setup by 7.5 ps on the record inputs, which
  flat timing counts from a mean arrival 14.2 ps after the top's own. The routed repair now
  times the inputs' setup 20 ps harder for it (commit e21bd49). The whole run of that commit
  (tile-18 and top-58) passes sign-off at both levels and every project check but the strip
  (60.8%) (see [runs/release12.rst](runs/release12.rst)). Main's layout (commit ef4fd24),
  which also mends the three faults at the ports, takes its place as the candidate for the
  next release. Its release runs, hand-off views, resolved SDC files and drop maps are still to
  be made.
- The hold buffers: the tile's fell from 1,416 to 468 (record and configuration inputs now
  timed from their earliest change, and the repair pads only ends that miss its margin), and
  the whole die's from 27,940 to 21,200, but the top's rose from 16,612 to 17,456, 4,754 over
  top-47's 12,702. With the stronger gates the clock tree stage's hold repair left 891 ends
  unpadded, which the routed repair padded to its larger margins, and global routing padded
  1,083 tile outputs that need none after routing. About 4,990 of the top's buffers lie beyond
  the routed repair's own margins (see [runs/top_buffers.rst](runs/top_buffers.rst)). In
  release 1.2 the tree and global-route repairs pad only ends that miss hold, which cuts the
  top's hold buffers to 14,472 and the whole die's placed instances to 290,610 (top-56), still
  well over the requirements' estimate of about 225,000. Main's layout places 16,916 hold
  buffers in the top (top-61 and top-62); their causes were not traced again.
- The probe bench's `active_beats_skew` run forces a mixed sample into the `ACTIVE_BEATS`
  synchronizers only where the design keeps its `rfe_apb_regs` module. In sign-off's flattened
  mutant netlist the probe attaches nothing, so there the run checks its reads without the
  forced mix, and a mutant of that logic can only be caught by the reads; the run prints a
  `probes:` line that says so. Simulation cannot make the four bits arrive apart, so the
  crossing itself rests on sign-off's crossings check of the structure.

## Release 1.1

The layout of commit e06341f, built once from a clean checkout with an empty build folder
(`SIGNOFF_ALL_RECORD=1 make signoff`, 144.5 minutes), then signed off for release on the same
build in the checkout of commit 46e7018, which adds only the recorded figures; the whole
record is [runs/release.rst](runs/release.rst).

| Step | Verdict | Run |
|---|---|---|
| `rfe_tile` sign-off | SIGNOFF PASS, 27 checks passed | tile-15 |
| `rfe_top` sign-off | SIGNOFF PASS, 29 checks passed | top-48 |
| `rfe_tile` release run (`signoff run --release`) | SIGNOFF PASS, 28 checks passed, the record among them | tile-16 |
| `rfe_top` release run (`signoff run --release`) | SIGNOFF PASS, 30 checks passed, the record and the tile's release run among them | top-49 |
| Flat timing of both levels | pass: setup +9.5 ps, hold +12.2 ps (SS) and +4.2 ps (FF) | top-48 with tile-15 |
| Scan shift and four-state reset in the routed netlists | pass: 62 of 62 chains; no checked output unknown | top-48 with tile-15 |
| Idle against sustained power | pass: 3.7% (limit 15%), 100% of cells annotated | top-48 with tile-15 |
| Drop at every placement at peak power | pass: 1.31% at most, top's own worst 1.74% | top-48 with tile-15 |
| Floorplan and scan of the tile | pass | tile-15 |
| Floorplan and scan of the top | fail: strip crossings 62.1% and 72.2% against 60% | top-48 |
| `make signoff` | SIGNOFF-ALL FAIL: top_floorplan | e06341f |
| Hand-off views read back (`make handoff-check`) | HANDOFF CHECK PASS: pins, links and views agree; the top timed from the views within 1.7 ps of flat timing (setup 7.8 against 9.5 ps, hold 22.3 against 22.3 ps at SS and 6.8 against 6.9 ps at FF) | top-48 with tile-15, flat timing of commit 136908f |

Release 1.0 (commit 5ceb2dc, runs tile-11, top-40, tile-12 and top-41) is recorded in the same
file; its hand-off read-back failed on setup, and the flat timing script of that time listed
the top's own paths among a list that the tiles' paths could fill, which commit 136908f
mends.

The block is not signed off: the strip's crossings stay open, and the hand-off goes on from
this routed database, whose views are described in [doc/integration.rst](doc/integration.rst).
