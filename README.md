# Broadbill-RFE

Broadbill-RFE is the sort-middle raster front end of a discrete GPU, in ASAP7 at 1.1 GHz.
Eight geometry clusters send 144-bit primitive records into it; a distribution stage tests
each record's bounding box against a tile-ownership map and a record crossbar sends it to
every raster tile that owns a covered screen tile. Each of the eight tiles sets up the
triangle, tests 8x8-pixel blocks against its edges, fetches the triangle's attributes from the
clusters' SRAM banks through a request and a response crossbar, and feeds its fine rasterizer
with block records and attribute beats. The design has two levels: `rfe_tile`, hardened once
and placed eight times, and `rfe_top`.

![Routed top](runs/img/rfe_top_6_final.png)

Both levels are routed to GDS. **`rfe_tile` is signed off** (SIGNOFF PASS, runs tile-8 and
tile-9; tile-9 is the whole run again on the same GDS and the current RTL). **`rfe_top` is
not signed off yet.** Its whole sign-off run (top-32) passes every check of the top, slack,
clocks, drop, DRC, LVS, equivalence, crossings and electrical limits among them, and failed
only `levels`, because the tile's whole run then predated the RTL change that wires the
tiles' scan chains to the top's ports. With tile-9 in place, `levels` alone passes
(`signoff run signoff/rfe_top.toml --only levels`), but the top has had no whole run since,
so it is not signed off. [signoff/pending](signoff/pending) lists what else stays open (the
strip's crossings and the routed tile's utilization, from the project's own checks). The
RTL is frozen at commit d6f64d0; one later change, which the sign-off report of top-28 asked
for, is listed in the specification. The figures below come from the runs recorded in
[runs/](runs/README.rst): tile-8 from the sources of commit 120208a, and top-32 from those of
commit 4f50f7d (its sign-off run used the pending list as later committed).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 909 ps | no negative slack | tile +18.0 ps, top +21.9 ps (sign-off); flat +16.1 ps | tile-8, top-32 |
| Hold at SS and FF | no negative slack | tile +8.8 ps, top +3.7 ps (sign-off); flat +7.8 ps at SS, +1.9 ps at FF | tile-8, top-32 |
| Uncertainty | setup 27 ps, hold 8 ps | in the constraints of both modes; sign-off's sdc check passes on the tile | tile-8 |
| Port budgets | records 455 ps, requests 410 ps, responses 410 ps, fine-rasterizer links 365 ps, APB 5 ns | constrained from the mean clock arrival, timed by sign-off at both levels | tile-8, top-32 |
| Tile utilization | 58% | 57.7% placed, 61.1% routed (after the tree and 1,808 hold buffers) | tile-8 |
| Top channels | at most 12 um | widest 11.18 um | top-32 |
| Outline | 3:2 | 414.72 x 276.48 um | top-32 |
| SLVT share | at most 32% of cells at each level | tile 12.0%, top 15.3% of its cells, routed | tile-8, top-32 |
| Static IR drop | 3% per rail at 1.25 x peak power (0.6% tile, 1.8% top) | sign-off at its workload: tile 0.145%, top 1.24% on VDD and 1.73% on VSS; the project's check at the peak run's 144 mW: every tile placement 1.34% at most, but the top's own worst point 2.53% on VDD and 2.38% on VSS, fails | tile-8, top-32 |
| Idle power | at most 15% of the sustained workload's | 4.115 mW idle against 117.8 mW sustained, 3.5% (the project's check, gate-level runs of the routed netlists, 100% of cells annotated) | tile-8, top-32 |
| Peak-load power | for the drop analysis | tile 6.96 mW, top 74.03 mW with its tiles (sign-off) | tile-8, top-32 |
| Port register skew | within 5% of the period of the mean arrival | tile passes; top 36.7 ps at most (limit 45.5 ps) | tile-8, top-32 |
| Sustained throughput | at least 4 attribute beats per cycle | 5.19 on the RTL | `+test=sustained` |
| Fetch round trip | at most 7 cycles without bank time | 5 by construction; the bench bounds beat latency | `+test=wake` |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | top 28 of 30 and 19 of 20; tile 93.3% and 95.0% | `make test`, tile-8 |
| Coverage | 90% of lines and branches | 100% at both levels | `make test`, tile-8 |
| Scan | chains of about 1,000 flops at most, one clock each | tile 6 chains of 969 or 970; top 13 on `clk` of 940 or 941 and 1 on `pclk` of 245; all 62 shift in the routed netlists | tile-8, top-32 |
| Cells | tile 26,000, top 17,000 planned | tile 23,966 synthesized (27,964 placed); top 43,024 synthesized (77,198 placed) | tile-8, top-32 |
| Strip wires | below 60% of the strip's tracks | 64.2% at the centre cut of the routed top, fails | top-32 |
| Routing | no overflow, no violation | top 409 tracks over in global routing, no router violation at either level | tile-8, top-32 |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, mutant and coverage checks of the top on the RTL |
| `make tile-final` | the tile from synthesis to GDS: floorplan, scan, power grid, placement, clock tree, routing |
| `make tile-abstract` | the tile's LEF and a Liberty view for each corner, each written in a session of its own |
| `make top-final` | the top from synthesis to GDS with the tile's views, the tile's GDS merged in |
| `make top-abstract` | the routed top's LEF and a Liberty view for each corner, each written in a session of its own |
| `make signoff` | both levels to GDS, then the whole sign-off run of the tile and of the top |
| `make handoff` | GDS, netlist, SPEF, SDC, LEF and Liberty of both levels in `build/handoff` |
| `make tile-ci` | the tile through placement, held to its constraints, placement and supplies, and proved equal to the RTL |
| `make early` | sign-off's early checks of both levels |
| `make check-floorplan-tile-final check-floorplan-top-final` | utilization, channels, strip crossings, pins, SLVT share and scan chains of the routed layouts |
| `make scan-sim-top xsim-top GATE_TILE_STAGE=6_final GATE_TOP_STAGE=6_final` | every scan chain shifted, and no control output unknown after reset, in the routed netlists |
| `make flat-timing` | both levels timed flat from sign-off's netlists and parasitics |
| `make power-check ir-check` | idle against sustained power, and the drop at every tile placement, from gate-level runs |
| `make tile-clock-report` | the tile's insertion, skew and the gating check of its root gate |
| `make test-floorplan-check test-gate-sim-checks test-flat-timing test-power-checks` | each of the project's own checks failing on its bad inputs in `tests/cases/` |
| `make model` | the Murphi models of the record distribution (outside CI; needs the Debian package rumur) |

CI runs `.ci/run`, which calls `make test`, the tile's flow and checks, the floorplan checks,
the failing cases of the gate-level and flat timing checks, and the early sign-off checks of
both levels from an empty build folder.

The project needs the `signoff` command, which is the project's sign-off; OpenROAD-flow-scripts
at `$FLOW_HOME`; Verilator; KLayout; and the team's synthesis, place-and-route, simulation and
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

- `rfe_top` sign-off: the whole run of top-32 failed only `levels`; after the tile's run
  tile-9, `levels` passes alone, and a whole run of the top on the same GDS is still due.
  See [runs/top_route.rst](runs/top_route.rst).
- The strip's crossings are 64.2% of its tracks at the centre cut, against 60%.
- The routed tile fills 61.1% of its core against the 58% target.
- The project's drop check (`make ir-check`) at the peak run's power (144.0 mW, against the
  74.0 mW of sign-off's workload) fails at the top: 2.53% on VDD and 2.38% on VSS in the
  strip, over the 1.8% share; each tile placement sums to 1.34% at most and passes.
- The top's LEF and Liberty views (`make top-abstract`) are written, but no check of the
  project reads them back.
- Sign-off's figures of the top name the runs in [runs/top_route.rst](runs/top_route.rst);
  the tile's whole run passes.
