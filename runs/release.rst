Release 1.1
===========

Release 1.1 is the layout of commit e06341f. From a clean clone of that commit, with
``build/`` a link to an empty folder outside the checkout, ``SIGNOFF_ALL_RECORD=1 make
signoff`` ran once and built both levels from the RTL to GDS, signed each off with
``--record`` and ran the project's own checks on the routed netlists (runs tile-15 and
top-48). The record changed ``runs/signoff.csv``, which was committed as commit 46e7018 with
no other change. The same checkout was then moved on to commit 46e7018 with a clean working
tree, and the release runs, ``signoff run signoff/rfe_tile.toml --release`` and then
``signoff run signoff/rfe_top.toml --release`` (runs tile-16 and top-49), followed on the same
build. Sign-off is version 1.6d. The layouts, their constraints and their scripts are those of
commit e06341f in both checkouts.

Release 1.1 differs from release 1.0 in the tile's hold repair and the earliest changes of its
inputs (``tile_route.rst``), which cut the tile's hold buffers from 1,416 to 468, and in the
top's closure on that tile (``top_route.rst``, runs top-43 to top-48): the tiles' clock pins
balanced after the tree, the routed repair timed from the routed tree, and clock gates of 16
registers or more given the ICGx3 drive before the tree.

make signoff
------------

The run ended ``SIGNOFF-ALL FAIL: top_floorplan`` after 144.5 minutes, on the one check that
stays open, the strip's crossings::

    Step             Result                                         Minutes
    checkout         PASS                                               0.0
    tile_build       PASS                                               2.8
    tile_views       PASS                                               0.1
    tile_signoff     PASS                                              22.1
    tile_floorplan   PASS                                               0.2
    top_build        PASS                                              24.5
    bumps            PASS                                               0.0
    top_signoff      PASS                                             110.7
    top_floorplan    FAIL exit 2                                        0.8
    scan_sim         PASS                                               0.2
    xsim             PASS                                               0.1
    flat_timing      PASS                                               1.1
    power_sim        PASS                                               5.0
    power_check      PASS                                               0.6
    ir_check         PASS                                               0.8
    total                                                             144.5

    SIGNOFF-ALL FAIL: top_floorplan

tile-15 (``signoff run signoff/rfe_tile.toml --record``, 22.1 minutes)::

    SIGNOFF PASS rfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    faults, record

    slack   setup/func/SS: 0.017835 ns, u_coarse.g_evaluator[1].u_block_eval.product_y_low_q[1][0]
            to u_coarse.g_evaluator[1].u_block_eval.accept_q[1]
    power   total: 13.31 mW on the run test=peak, mode func, corner TT
    ir      drop/VDD: 0.26814 % (at most 0.6), 1.88 mV at clkbuf_leaf_59__05817_ (67.446, 80.73)
    ir      drop/VSS: 0.25271 % (at most 0.6), 1.77 mV at _29010_ (30.942, 35.1)
    clocks  port_skew/func/SS/clk: 0.012958 ns (at most 0.04545); 0 of 1421 port registers over
    mutants all: 30 of 30 caught; control: 20 of 20 caught
    figures: setup_slack_ns=0.017835 hold_slack_ns=0.002045 power_mw=13.313

top-48 (``signoff run signoff/rfe_top.toml --record``, 110.7 minutes)::

    PASS  slack       45 of 45     PASS  clocks      16 of 16     PASS  power        4 of 4
    PASS  ir           2 of 2      PASS  drc          3 of 3     PASS  lvs          7 of 7
    PASS  levels       1 of 1      PASS  goals        2 of 2     PASS  mutants      2 of 2
    SIGNOFF PASS rfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    slack   setup/func/SS: 0.008792 ns, rec_data[435] to g_cluster[3].u_link_in.g_entry[0].record[3]
    slack   hold/func/SS: 0.022341 ns, g_cluster[5].u_link_in.g_entry[3].record[51] to
            g_cluster[5].u_link_in.head_data[68] (SI)
    slack   hold/func/FF: 0.006841 ns, u_record_xbar.u_control.u_release.g_tile[6].marker_count[2][2]
            to u_fetch_xbar.u_arbiter.head_request[58] (SI)
    power   total: 139 mW on the run test=peak, mode func, corner TT
    ir      drop/VDD: 1.5713 % (at most 1.8), 11 mV at clkbuf_leaf_20__12692_ (241.974, 250.83)
    ir      drop/VSS: 1.5719 % (at most 1.8), 11 mV at clkbuf_leaf_21__12693_ (42.498, 271.62)
    clocks  port_skew/func/SS/clk: 0.032504 ns (at most 0.04545); 0 of 6416 port registers over
    clocks  slew/func/TT: 35.445 ps (at most 60); 0 of 12473 pins over
    mutants all: 28 of 30 caught; control: 19 of 20 caught
    figures: setup_slack_ns=0.008792 hold_slack_ns=0.006841 power_mw=138.98

The project's own checks on the same routed netlists and sign-off's parasitics:

- Flat timing (``make flat-timing``): setup +9.5 ps and hold +12.2 ps at the slow corner, hold
  +4.2 ps at the fast corner; all 313,025 drivers annotated; FLAT TIMING PASSED.
- Scan shift (``make scan-sim-top``): 62 of 62 chains shift their length.
- Four-state reset (``make xsim-top``): no checked output unknown.
- Power (``make power-check``, each run alone, 100.00% of 294,315 cells annotated in each):
  idle 4.226 mW against sustained 114.102 mW, 3.7% (limit 15%); peak 140.448 mW.
- Drop at every placement (``make ir-check``) at the peak run's power: 1.307% at most at a
  placement (``u_tile7``, VDD; 1.634% at 1.25 times), the top's own worst point 1.738% on VDD
  and 1.684% on VSS; IR CHECK PASS.
- Floorplan and scan of the routed layouts (``make check-floorplan-tile-final
  check-floorplan-top-final``): the tile passes (57.7% utilization, SLVT 11.3%); the top
  passes channels (widest 11.178 um), pins, orientation, keep-outs, SLVT (11.7%) and scan, and
  fails the strip's crossings::

      FAIL bisection: cut between columns 1 and 2 at x = 207.4 um: 2748 nets, 62.1% of 4423 tracks on M2,M4,M6 in a strip of 75.3 um, bound 60.0%
      FAIL bisection: most crowded cut at x = 262.1 um: 3195 nets, 72.2% of 4423 tracks on M2,M4,M6 in a strip of 75.3 um, bound 60.0%

The failing check is listed in ``signoff/pending`` (``strip_bisection_placed``) with the three
attempts that did not meet it; see ``top_route.rst``.

Release runs
------------

tile-16 (``signoff run signoff/rfe_tile.toml --release``, 16.3 minutes) applied the release
bars on tile-15's build, and its record check compared 24 figures with ``runs/signoff.csv``::

    PASS  slack       36 of 36     PASS  mutants      2 of 2     PASS  record      24 of 24
    PASS  power        3 of 3      PASS  ir           2 of 2     PASS  drc          3 of 3
    SIGNOFF PASS rfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, faults

top-49 (``signoff run signoff/rfe_top.toml --release``, 104 minutes) followed on top-48's
build. Its ``levels`` check read tile-16's report, and its record check compared 24 figures::

    PASS  slack       45 of 45     PASS  clocks      16 of 16     PASS  record      24 of 24
    PASS  power        4 of 4      PASS  ir           2 of 2     PASS  drc          3 of 3
    PASS  levels       1 of 1      PASS  goals        2 of 2     PASS  mutants      2 of 2
    SIGNOFF PASS rfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    levels  rfe_tile: build/signoff/rfe_tile/report.json says PASS
    mutants all: 28 of 30 caught; control: 19 of 20 caught
    figures: setup_slack_ns=0.008792 hold_slack_ns=0.006841 power_mw=138.98

Both release runs give every figure of tile-15 and top-48 again. The strip's crossings are
judged by the project's floorplan check, not by the sign-off command, so the release runs pass
while ``make signoff`` fails on them.

Hand-off views
--------------

``make handoff`` ran in the release checkout on the same build, with sign-off's outputs of
tile-15 and top-48 (kept aside before the release runs emptied their folders). It wrote the
top's LEF and its slow, typical and fast Liberty views, each corner in a session of its own,
and gathered both levels' views into ``build/handoff``. Its make rules merged the GDS of both
levels again from the same routed DEF, while tile-16 was in its first checks, so the GDS
files carry new times; top-49 read the merged GDS of this run. Each folder's
``MANIFEST.tsv`` gives the commit 46e7018 with a clean working tree, for example::

    rfe_tile.gds  0b85f42fb5e12bfe02678337adac09d8ef6c1cfa220e5a3cdfab033025c6cbed    34045520
    rfe_tile.v    1ac623c88657343207ab95fb74928cdf15aed3fec67e0b3ee591305c884b3239     3390635
    rfe_tile.lef  d730c17758ccf3fee65083c0079457656a70eccc01b810d25027cad08ef01e75       77745
    rfe_top.gds   a0ae2648e1fb21d0d62f557b7cf9015cb7dbbd413edc2bd2586bbdc64eb1efd2   176983136
    rfe_top.v     089312a4e50329b30f59237a392bbd011037d41fe7c961b8d0da76219fd22f0e    10226228
    rfe_top.lef   f93ca49c58dbf547a43bf9eccd31caf22a91cebabd1c6d54a7d64af4e4c9733a      554422

The top's LEF is release 1.0's file to the byte: the floorplan, pins and blockages are the same.

``make handoff-check`` first read the views back against flat timing from ``make signoff``'s
flat timing step, and failed on hold at the slow corner::

    PASS setup: views 7.8 ps against flat 9.5 ps through the top (-1.7 ps), flat WNS 9.5 ps, margin 10.0 ps
    FAIL hold: views 22.3 ps against flat 44.9 ps through the top (-22.6 ps), flat WNS 12.2 ps, margin 10.0 ps; the views and flat timing part
    PASS hold: views 6.8 ps against flat 13.3 ps through the top (-6.5 ps), flat WNS 4.2 ps, margin 10.0 ps
    HANDOFF CHECK FAIL

The views' worst hold path, a scan hop of cluster 5's record link
(``g_entry[3].record[51]`` to ``head_data[68]``, SI), reads 22.3 ps in flat timing too when
reported alone, the same as sign-off's ``hold/func/SS``. Flat timing's class table had missed
it: it took each class's worst slack from one list of the 200 worst paths of each path group,
the eight tile copies' paths filled the ``clk`` list, and the top's figure of 44.9 ps came from
the ``pclk`` group. Commit 136908f lists the paths that start or end in the top by queries of
their own, with a new case of the flat timing test that fails on the old script. Flat timing
run again with it on the same netlists gives the same verdicts (setup +9.5 ps, hold +12.2 ps
and +4.2 ps) and the top's own hold paths at 22.3 ps (SS) and 6.9 ps (FF), and the read-back
then passed::

    PASS setup: views 7.8 ps against flat 9.5 ps through the top (-1.7 ps), flat WNS 9.5 ps, margin 10.0 ps
    PASS hold: views 22.3 ps against flat 22.3 ps through the top (+0.0 ps), flat WNS 12.2 ps, margin 10.0 ps
    PASS hold: views 6.8 ps against flat 6.9 ps through the top (-0.1 ps), flat WNS 4.2 ps, margin 10.0 ps
    HANDOFF CHECK PASS

Every pin of each LEF and Liberty view matches a port of its netlist (493 at the tile, 3,419
at the top), and the top's netlist links with eight copies of the tile's LEF. The setup item
that failed release 1.0's read-back (views 18.3 ps against flat 6.6 ps) now passes. Flat
timing's mean arrival still stands 5.7 ps before the top's own (6.0 ps in release 1.0), so
that offset alone did not decide it; which change of the top's closure brought the two
within the margin was not traced. The item is no longer listed in ``signoff/pending``.

The SDC files of both levels with every port delay resolved at each corner were added to
these views later, from the same netlists and parasitics; see ``handoff_sdc.rst``. The views'
setup of 7.8 ps above against sign-off's 8.8 ps comes from the committed SDC read in plain
OpenSTA, where ``at_mean_arrival`` counts the tiles' clock pins into the mean (see there).

Drop maps
---------

``scripts/ir_maps.py`` first drew each rail of both levels from top-48's and tile-15's sign-off
runs, and its table summed to 1.694% at most at a placement (``u_tile6``, VDD), where the drop
check of the same release gave 1.307% (``u_tile7``, VDD). The two read the same layout, and the
top's figure at the copies differed by up to half::

    sign-off, top-48       u_tile6,VDD,M1,358.5870,156.6000,0.690021    (9.98 mV)
    drop check, top-48     u_tile6,VDD,M1,358.5870,156.6000,0.693201    (6.80 mV)

The drop check's analysis spreads each copy's current along its M6 pins (5,480 nodes of 3.5 uA
each for ``u_tile6`` on VDD) and reports the lowest of those nodes, as its network, solved
again, confirms. Sign-off's draws the copy's
whole current at one node in the middle of the copy. Its current file shows each of the 20 VDD
straps of ``u_tile6`` carrying 0.57 to 0.76 mA over its last 3.8 um from the west and 0.25 to
0.36 mA over its last 7.0 um from the east into x = 358.587 um, the copy's centre, about 3 to
4 mV along the tile's own straps. That drop enters the top's figure, and the copy's own
analysis, fed at the same straps, covers the path again. The maps' sum was
therefore not the drop at a placement, and the maps now take both levels from the drop check
(``make ir-maps`` after ``make ir-check``) and fail a placement over 2.4%.

Each input was changed alone in the drop check's analysis of top-48. The centre node was
measured on the network that the analysis writes out as a SPICE deck, with each copy's current
moved to one node joined to the middle of each of its pin straps and the deck solved again in
ngspice. These probes ran once outside the project and are not kept in it.

=======================================================  ================  ================
Top's drop at the copy, VDD                              ``u_tile6`` (mV)  ``u_tile0`` (mV)
=======================================================  ================  ================
Drop check as run                                        6.80              3.11
M8 and M9 at sign-off's 0.401 ohm per square             7.72              3.52
Sign-off's 16 feed points of 1.6 um per bump             7.00              3.27
Sign-off's power of each cell and copy (138.98 mW)       6.74              3.07
All three of sign-off's inputs                           7.88              3.64
All three, each copy's current at its centre node        9.86              7.56
The drop check's inputs, current at the centre node      8.94              7.00
Sign-off, top-48                                         9.98              7.65
=======================================================  ================  ================

To see whether the drop check's sum bounds the drop at a placement, the networks of the top and
of all eight copies, with every cell of each copy at its own peak-run power, were joined at the
copies' pins into one flat deck and solved once (same probes, same inputs as the drop check):

=========  =========================  =========================
Placement  VDD, flat / drop check mV  VSS, flat / drop check mV
=========  =========================  =========================
u_tile0    5.09 / 5.45                6.18 / 6.84
u_tile1    5.09 / 5.47                6.07 / 6.73
u_tile2    5.21 / 5.60                5.14 / 5.85
u_tile3    5.21 / 5.62                5.09 / 5.71
u_tile4    5.28 / 5.59                5.08 / 5.32
u_tile5    5.26 / 5.62                5.04 / 5.17
u_tile6    7.96 / 9.14                5.05 / 5.22
u_tile7    8.03 / 9.15                5.01 / 5.08
=========  =========================  =========================

The drop check stays 0.07 to 1.18 mV above the flat figure at every placement, and the top's
own worst cell reads 12.17 mV flat on VDD against its 12.16 mV. The tile's own worst drop,
2.34 mV in the drop check against sign-off's 1.88 mV, stayed at 2.35 mV with sign-off's cell
powers, and the top's own worst cell (12.16 against 11.00 mV) read 12.84 mV with all three of
sign-off's inputs, so both differences lie in the solvers themselves. One that shows is the
mesh of the cell rails: sign-off gives the leaf buffer at the top's worst point and the filler
beside it one voltage, and the drop check reads the buffer 0.17 mV below the filler. Which of
the two M8 and M9 resistances the kit intends was not settled. With sign-off's, the worst
placement would read 10.10 mV (``u_tile7``, VDD), 1.44% (1.80% at 1.25 times).

The maps (``runs/img/ir_rfe_top_VDD_top48.png``, ``ir_rfe_top_VSS_top48.png``,
``ir_rfe_tile_VDD_top48.png`` and ``ir_rfe_tile_VSS_top48.png``) and the table of
``doc/integration.rst`` were drawn again from the drop check of this release
(``make ir-maps``, 19 s)::

    u_tile7     VDD   6.81     2.34     9.15     1.307   11.44     1.634    met
    top         VDD   12.16    -        12.16    1.738   15.20     2.172    met
    u_tile0     VSS   4.50     2.33     6.84     0.977   8.55      1.221    met
    top         VSS   11.79    -        11.79    1.684   14.73     2.105    met
    IR MAPS PASS

.. image:: img/ir_rfe_top_VDD_top48.png
   :width: 640

.. image:: img/ir_rfe_top_VSS_top48.png
   :width: 640

The routed top by unit (``scripts/layout_picture.py --run top-48``):

.. image:: img/rfe_top_units_top48.png
   :width: 640

Release 1.0
===========

Release 1.0 is commit 5ceb2dc. From a clean clone of that commit, with ``build/`` a link to an
empty folder outside the checkout, ``SIGNOFF_ALL_RECORD=1 make signoff`` ran once and built both
levels from the RTL to GDS, signed each off with ``--record`` and ran the project's own checks
on the routed netlists (runs tile-11 and top-40). The release runs,
``signoff run signoff/rfe_tile.toml --release`` and then ``signoff run signoff/rfe_top.toml
--release`` (runs tile-12 and top-41), followed in the same checkout on the same build. The
checkout had no change to a tracked file at any point: the recorded figures equalled those in
``runs/signoff.csv``, so the record left the file as committed. Sign-off is version 1.6d.

One earlier start on the same commit asked for release runs and a record together
(``SIGNOFF_ALL_RELEASE=1 SIGNOFF_ALL_RECORD=1``). Its tile sign-off stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``, and that start was stopped three minutes in, its build folder emptied and the run
above started afresh. ``make signoff`` now refuses the two options together.

make signoff
------------

The run ended ``SIGNOFF-ALL FAIL: top_floorplan`` after 129.5 minutes, on the one check that
stays open, the strip's crossings::

    Step             Result                                         Minutes
    checkout         PASS                                               0.0
    tile_build       PASS                                               2.6
    tile_views       PASS                                               0.1
    tile_signoff     PASS                                              18.7
    tile_floorplan   PASS                                               0.1
    top_build        PASS                                              21.9
    bumps            PASS                                               0.0
    top_signoff      PASS                                              98.2
    top_floorplan    FAIL exit 2                                        0.5
    scan_sim         PASS                                               0.1
    xsim             PASS                                               0.0
    flat_timing      PASS                                               0.9
    power_sim        PASS                                               5.3
    power_check      PASS                                               0.7
    ir_check         PASS                                               0.8
    total                                                             129.5

    SIGNOFF-ALL FAIL: top_floorplan

The top's sign-off ran beside a trial build of both levels (see the tile's hold buffers in
``tile_route.rst``), which took it from 90 to 98 minutes.

The rebuilt layouts equal the ones signed off before. The routed DEF of each level, read
without its header lines, equals tile-8's and top-38's line for line, and the routed netlists
are the same files, so the later edits of the scan-stitch and clock-tree scripts that both
levels share did not change the tile. Sign-off's figures of tile-11 and top-40 equal those of
tile-10 and top-38 in every digit that ``runs/signoff.csv`` holds.

tile-11 (``signoff run signoff/rfe_tile.toml --record``, 18.7 minutes)::

    PASS  bench       14 of 14     PASS  gatesim     22 of 22     PASS  mutants      2 of 2
    PASS  slack       36 of 36     PASS  power        3 of 3     PASS  ir           2 of 2
    PASS  clocks      10 of 10     PASS  drc          3 of 3     PASS  lvs          7 of 7
    SIGNOFF PASS rfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, faults, record

    power   total: 13.38 mW on the run test=peak, mode func, corner TT
    ir      drop/VDD: 0.26129 % (at most 0.6), 1.83 mV at clkbuf_leaf_8__05817_ (31.752, 35.91)
    ir      drop/VSS: 0.27586 % (at most 0.6), 1.93 mV at clkbuf_leaf_58__05817_ (47.844, 76.68)
    clocks  port_skew/func/SS/clk: 0.011592 ns (at most 0.04545); 0 of 1421 port registers over
    mutants all: 30 of 30 caught; control: 20 of 20 caught
    figures: setup_slack_ns=0.018012 hold_slack_ns=0.008843 power_mw=13.379

top-40 (``signoff run signoff/rfe_top.toml --record``, 98.2 minutes)::

    PASS  slack       45 of 45     PASS  clocks      16 of 16     PASS  power        4 of 4
    PASS  ir           2 of 2      PASS  drc          3 of 3     PASS  lvs          7 of 7
    PASS  levels       1 of 1      PASS  goals        2 of 2     PASS  mutants      2 of 2
    SIGNOFF PASS rfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    slack   setup/func/SS: 0.021874 ns, rec_data[695] to g_cluster[4].u_link_in.captured_box[13]
    slack   hold/func/FF: 0.007179 ns, u_fetch_xbar.u_arbiter.g_queue[6].entry_bank[0][0] to
            u_record_xbar.u_control.token[22] (SI)
    power   total: 139 mW on the run test=peak, mode func, corner TT
            note: each rfe_tile counts with the 13.38 mW of its own run
    ir      drop/VDD: 1.6111 % (at most 1.8), 11.3 mV at _39158_ (275.805, 212.49)
    ir      drop/VSS: 1.5789 % (at most 1.8), 11.1 mV at clkbuf_leaf_25__12692_ (248.022, 252.18)
    clocks  port_skew/func/SS/clk: 0.030245 ns (at most 0.04545); 0 of 6416 port registers over
    clocks  slew/func/TT: 37.701 ps (at most 60); 0 of 12473 pins over
    mutants all: 28 of 30 caught; control: 19 of 20 caught
    goals   die_area_um2: 1.1466e+05 (at most 1.174e+05); sustained 5.19 beats a cycle (at least 4)
    figures: setup_slack_ns=0.021874 hold_slack_ns=0.007179 power_mw=139.04

The project's own checks on the same routed netlists and sign-off's parasitics:

- Flat timing (``make flat-timing``): setup +6.6 ps and hold +16.1 ps at the slow corner, hold
  +1.1 ps at the fast corner; all 320,761 drivers annotated; FLAT TIMING PASSED.
- Scan shift (``make scan-sim-top``): 62 of 62 chains shift their length with the resets low
  and high, the longest 970 flops.
- Four-state reset (``make xsim-top``): no checked output unknown in 486 ``clk`` and 46
  ``pclk`` cycles and 10 APB reads after two ``pclk`` edges of reset.
- Power (``make power-check``, each run alone, 100.00% of 302,100 cells annotated in each):
  idle 3.922 mW against sustained 114.023 mW, 3.4% (limit 15%); peak 140.459 mW.
- Drop at every placement (``make ir-check``) at the peak run's power: 1.325% at most at a
  placement (``u_tile7``, VDD; 1.657% at 1.25 times), the top's own worst point 1.748% on VDD
  and 1.67% on VSS; IR CHECK PASS.
- Floorplan and scan of the routed layouts (``make check-floorplan-tile-final
  check-floorplan-top-final``): the tile passes; the top passes channels (widest 11.18 um),
  pins, orientation, keep-outs, SLVT (8.5%) and scan, and fails the strip's crossings::

      FAIL bisection: cut between columns 1 and 2 at x = 207.4 um: 2837 nets, 64.1% of 4423 tracks on M2,M4,M6 in a strip of 75.3 um, bound 60.0%
      FAIL bisection: most crowded cut at x = 262.0 um: 3297 nets, 74.5% of 4423 tracks on M2,M4,M6 in a strip of 75.3 um, bound 60.0%

The failing check is listed in ``signoff/pending`` (``strip_bisection_placed``) with the three
attempts that did not meet it; see ``top_route.rst``.

Release runs
------------

tile-12 (``signoff run signoff/rfe_tile.toml --release``, 20 minutes) applied the release
bars on tile-11's build, and its record check compared 24 figures with ``runs/signoff.csv``::

    PASS  slack       36 of 36     PASS  mutants      2 of 2     PASS  record      24 of 24
    PASS  power        3 of 3      PASS  ir           2 of 2     PASS  drc          3 of 3
    SIGNOFF PASS rfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, faults

    mutants all: 30 of 30 caught; control: 20 of 20 caught

top-41 (``signoff run signoff/rfe_top.toml --release``, 92 minutes) followed on top-40's
build. Its ``levels`` check read tile-12's report, and its record check compared 24 figures::

    PASS  slack       45 of 45     PASS  clocks      16 of 16     PASS  record      24 of 24
    PASS  power        4 of 4      PASS  ir           2 of 2     PASS  drc          3 of 3
    PASS  levels       1 of 1      PASS  goals        2 of 2     PASS  mutants      2 of 2
    SIGNOFF PASS rfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    levels  rfe_tile: build/signoff/rfe_tile/report.json says PASS
    mutants all: 28 of 30 caught; control: 19 of 20 caught
    figures: setup_slack_ns=0.021874 hold_slack_ns=0.007179 power_mw=139.04

Both release runs give every figure of tile-11 and top-40 again. The strip's crossings are
judged by the project's floorplan check, not by the sign-off command, so the release runs pass
while ``make signoff`` fails on them.

Hand-off views
--------------

``make top-abstract`` wrote the top's LEF and its slow, typical and fast Liberty views from
top-40's routed database, each corner in a session of its own, and ``make handoff-views``
gathered both levels' views from the build into ``build/handoff/rfe_tile`` and
``build/handoff/rfe_top``: GDS, routed netlist, LEF, three Liberty views, the SPEF of sign-off's
SS, TT and FF extraction (one set of RC rules serves the three, so the three files are equal),
and the SDC of the ``func`` and ``shift`` modes. Each folder's ``MANIFEST.tsv`` gives every
file's SHA-256, size, source and the commit, 5ceb2dc with a clean working tree; for example::

    rfe_top.gds   3422c6464a986ae6595636e4fc64096534b7edb46a1aa3aa33f93d2baa13ca67   189889132
    rfe_top.v     39fb0902b0871aefd3cc7d082e136f428954f81f90539d16a2f3eaf4cf80ebdb    10190687
    rfe_top.lef   f93ca49c58dbf547a43bf9eccd31caf22a91cebabd1c6d54a7d64af4e4c9733a      554422

``make handoff-check`` read them back with OpenROAD and OpenSTA. Every pin of each LEF and of
each Liberty view matches a port of its netlist in name and direction (493 at the tile,
3,419 at the top), the top's netlist links with eight copies of the tile's LEF, whose every
connection meets a pin, and every loaded driver is annotated. Timed from the tile's views
against flat timing of the same netlists::

    FAIL setup: views 18.3 ps against flat 6.6 ps through the top (+11.7 ps), flat WNS 6.6 ps, margin 10.0 ps
    PASS hold: views 16.3 ps against flat 16.1 ps through the top (+0.2 ps), flat WNS 16.1 ps, margin 10.0 ps
    PASS hold: views 7.2 ps against flat 1.1 ps through the top (+6.1 ps), flat WNS 1.1 ps, margin 10.0 ps
    HANDOFF CHECK FAIL

The figures equal those of top-38's read-back, and the difference keeps the cause recorded
there (``top_route.rst``): the views count the port budgets from the top's own mean arrival,
6.0 ps after the mean over both levels' registers that flat timing uses. The item stays in
``signoff/pending`` (``handoff_views_timing``).

Drop maps
---------

``make ir-maps`` drew each rail of both levels from top-40's and tile-11's sign-off runs
(``runs/img/ir_rfe_top_VDD_top40.png``, ``ir_rfe_top_VSS_top40.png``,
``ir_rfe_tile_VDD_top40.png`` and ``ir_rfe_tile_VSS_top40.png``) and printed the table of
``doc/integration.rst``: every placement sums to 1.691% at most (``u_tile6``, VDD; 2.114% at
1.25 times peak-load power), and the top's own worst points are 1.611% on VDD and 1.579% on
VSS. The table equals top-38's. Those sums added each copy's own drop to sign-off's figure at
the copy's centre node, which is not the drop at its pins (see Drop maps of release 1.1), and
they are not the figure that a placement is judged on.

.. image:: img/ir_rfe_top_VDD_top40.png
   :width: 640

.. image:: img/ir_rfe_top_VSS_top40.png
   :width: 640

The routed top by unit (``scripts/layout_picture.py --run top-40``):

.. image:: img/rfe_top_units.png
   :width: 640
