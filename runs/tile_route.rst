Tile clock tree, routing and sign-off
=====================================

These runs take ``rfe_tile`` from its stitched placement to GDS and through the whole
sign-off run. The root clock gate is moved under the clock pin before the tree
(``flow/scripts/tile_cts_pre.tcl``), and the constraints are read again after the tree
(``flow/scripts/cts_repair.tcl``), so that the port budgets count from the tree's mean
arrival.

tile-6: first routed tile
-------------------------

The tree was built of the flow's default buffers, which are of the flops' threshold
voltage (RVT). Detailed routing ended with no violation.

==========================  =========================================
Figure                      Value
==========================  =========================================
Root gate to clock pin      1.0 um
``clk`` insertion           284.4 to 313.0 ps, skew 28.6 ps
WNS / hold after the tree   +9.5 ps / +10.0 ps
Router violations           0
Sign-off setup / hold       +18.8 ps / +7.9 ps
Power at peak load          6.64 mW
==========================  =========================================

The whole sign-off run passed 23 checks and failed four: ``coverage`` and ``structure``
because the pending list and two ``[[allow]]`` entries no longer matched anything (coverage
was already above 90%, and the stitched chains drive ``scan_out``), ``record`` because the
run had not been recorded, and ``electrical``::

    fail port_buffers: 4 ports meet logic with no buffer or pad between:
    scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The stitch connected the last flop of each chain straight to its port. It now puts a buffer
between each scan port and its chain (``SCAN_PORT_BUFFER``).

tile-7 and tile-8: low-threshold tree and scan port buffers
-----------------------------------------------------------

The tree is now built of low-threshold buffers (``CTS_BUF_LIST``), which shortened the
insertion by about 45 ps, and so the top's, which balances to it. The first version of the
port buffers moved each scan input port to a new net (tile-7), which the written netlist
joined back to the port's own net, so that sign-off's structure check found the buffers'
inputs undriven and the ports fighting them. In tile-8 an input port keeps its net and the
buffer drives a new one for the chain.

==========================  ===================  ===================
Figure                      tile-6               tile-8
==========================  ===================  ===================
``clk`` insertion           284.4 to 313.0 ps    245.1 to 259.6 ps
Skew                        28.6 ps              14.5 ps
WNS after the tree          +9.5 ps              +23.0 ps
Router violations           0                    0
==========================  ===================  ===================

``make tile-clock-report`` on the routed tile gives the insertion at its 5,818 registers as
249.5 to 265.4 ps (mean 256.9 ps) with the routed wires, and the root gate's gating check
with 126.0 ps of setup slack and 176.4 ps of hold slack.

The whole sign-off run of tile-8 (``signoff run signoff/rfe_tile.toml --record``, 52 minutes
at four jobs) passed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  placement    4 of 4 items passed, 87 s
    PASS  lvs          7 of 7 items passed, 273 s
    PASS  crossings    4 of 4 items passed, 277 s
    PASS  equiv        5 of 5 items passed, 348 s
    PASS  routing      6 of 6 items passed, 721 s
    PASS  grid         7 of 7 items passed, 737 s
    PASS  parasitics   3 of 3 items passed, 740 s
    PASS  electrical   13 of 13 items passed, 741 s
    PASS  slack        36 of 36 items passed, 742 s
    PASS  corners      11 of 11 items passed, 742 s
    PASS  coverage     3 of 3 items passed, 1301 s
    PASS  bench        13 of 13 items passed, 1437 s
    PASS  exceptions   3 of 3 items passed, 1957 s
    PASS  constrained  19 of 19 items passed, 1958 s
    PASS  clocks       10 of 10 items passed, 1958 s
    PASS  sdc          22 of 22 items passed, 1960 s
    PASS  rtl          6 of 6 items passed, 2443 s
    PASS  power        3 of 3 items passed, 2456 s
    PASS  gatesim      20 of 20 items passed, 2766 s
    PASS  ir           2 of 2 items passed, 2805 s
    PASS  drc          3 of 3 items passed, 2980 s
    PASS  mutants      2 of 2 items passed, 3140 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rfe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==========================  =========================================
Figure (tile-8, sign-off)   Value
==========================  =========================================
Setup slack                 +18.0 ps (SS, ``func``)
Hold slack                  +8.8 ps (FF), +13.4 ps (SS)
Clock latency, skew         232 ps at SS, 18.1 ps
Placed cells                27,964 (23,958 logic)
Power at peak load          6.96 mW (clock 3.06 mW, leakage 0.05 mW)
Static drop                 0.145% (1.0 mV), limit 0.6%
Mutants                     93.3% of all, 95.0% in control
==========================  =========================================

Three mutants survive in the tile, all in the coarse walker's end-of-walk test
(``rfe_coarse.sv`` lines 174 and 191). A wrong end there makes the walker end a block row
one cycle early or late, and no run measures the walker's cycle count; they stay listed.

.. image:: img/rfe_tile_6_final.png
   :width: 400

tile-9: the whole run again on the current RTL
----------------------------------------------

Tile-9 is tile-8's GDS, unchanged, run whole again (``signoff run signoff/rfe_tile.toml
--record``, 20 minutes) after ``rfe_top``'s RTL began to wire the tiles' scan chains to its
ports: the tile's run reads the whole design's RTL, and the top's ``levels`` check asks for a
tile run on the current RTL. It passed, and its recorded figures equal tile-8's::

    PASS  slack        36 of 36     PASS  clocks      10 of 10     PASS  drc         3 of 3
    PASS  lvs           7 of 7      PASS  ir           2 of 2      PASS  rtl         6 of 6
    PASS  equiv         5 of 5      PASS  mutants      2 of 2      PASS  power       3 of 3
    SIGNOFF PASS rfe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, goals, faults, record

tile-10: power over the peak window, and the tile's own bench
-------------------------------------------------------------

Tile-10 is tile-8's GDS again, run whole (``signoff run signoff/rfe_tile.toml --record``, 24
minutes) after three changes to what sign-off reads: the power and drop checks now count the
peak run's steady window alone (``power.from_ns`` and ``power.to_ns`` name the bench's
``peak_window_from_ns`` and ``peak_window_to_ns``, 571.31 to 1,036.72 ns), the bench has the
``walk_rate`` run, and the tile has an extra bench, ``rfe_tile_tb``, with its ``idle_gate``
run. It passed::

    PASS  bench       14 of 14     PASS  gatesim     22 of 22     PASS  mutants      2 of 2
    PASS  slack       36 of 36     PASS  power        3 of 3     PASS  ir           2 of 2
    PASS  goals        1 of 1      PASS  drc          3 of 3     PASS  lvs          7 of 7
    SIGNOFF PASS rfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, faults, record

    power   total: 13.38 mW on the run test=peak, mode func, corner TT
            note: activity is counted from 571.308 to 1036.72 ns of the run's 1213.97
    ir      drop/VDD: 0.26129 % (at most 0.6), 1.83 mV at clkbuf_leaf_8__05817_ (31.752, 35.91)
    ir      drop/VSS: 0.27586 % (at most 0.6), 1.93 mV at clkbuf_leaf_58__05817_ (47.844, 76.68)
    mutants all: 30 of 30 caught; control: 20 of 20 caught
    goals   die_area_um2: 8083.8 (at most 8100)

==========================  ==========================  ==========================
Figure                      tile-9 (whole run)          tile-10 (peak window)
==========================  ==========================  ==========================
Power                       6.96 mW                     13.38 mW
Static drop                 0.145%                      0.276%
Mutants, all / control      28 of 30 / 19 of 20         30 of 30 / 20 of 20
==========================  ==========================  ==========================

Over the whole peak run, reset and ramp included, sign-off's power was half of the steady
window's. The project's gate-level peak run of top-32 gives tile 0 13.66 mW over the same
window, so sign-off's figure is 2.1% below it. The ``walk_rate`` run catches the three
end-of-walk mutants that tile-8 left, and the drop at this power is still under half of the
tile's 0.6% share.

Hold buffers of tile-8
~~~~~~~~~~~~~~~~~~~~~~

The routed tile holds 1,416 hold buffers (1,015 from the repair after the tree and 401 from
the repair after global routing), not the 1,808 given before. Each was traced at the fast
corner, on the flow's own parasitics, to the worst path through it:

====================================================  =======  =========  =====================
Path                                                  Buffers  Endpoints  Slack without them
====================================================  =======  =========  =====================
Scan hop, one flop's QN straight to the next SI       716      695        mean +5.6, worst -13.6
``scan_in`` port to the first SI                      16       6          mean -22.5
Functional input, ``-min 0`` at the mean arrival      612      291        mean -16.2, worst -32.8
Register to register, clock skew                      72       72         worst +8.3
====================================================  =======  =========  =====================

Three causes account for nearly all of them. The functional inputs are timed with a minimum
delay of 0 from the clock's mean arrival, while the capturing registers' clock runs about
29 ps after it with the 5% derate, and in flat timing of top-32 every one of these 291
endpoints still holds by at least 11.5 ps without the tile's buffers. The scan chains are
stitched by location, so 3,603 of 5,769 hops cross between clock gates, and 66 of the 716
hop buffers are needed at a margin of 0. The repair also pads endpoints that already meet
the 10 ps margin (401 buffers after global routing for 104 failing endpoints).

Trial tile runs from tile-8's netlist (``make tile-final`` in a copy) measured the cut:

.. list-table::
   :header-rows: 1

   * - Change
     - Hold buffers
     - Utilization, placed / routed
     - Hold at FF
     - Setup at SS
   * - none (tile-8)
     - 1,416
     - 57.7% / 61.1%
     - +9.0 ps
     - +14.5 ps
   * - repair only missed endpoints, margin 5 ps, inputs launched by a top register at
       ``-min 20`` and inputs from a top port at ``-min -12``
     - 479
     - 57.7% / 60.1%
     - +3.8 ps
     - +19.7 ps

On that trial tile, sign-off's slack, sdc and clocks checks passed (hold +3.05 ps, setup
+23.8 ps). The change is not taken into the released tile: it moves the tile's constraints
and views, and with them every top run and both whole sign-off runs, which did not fit this
round. Grouping the scan order by clock gate would save about 100 more. The routed tile's
utilization, now reported beside the placed figure that the check judges, stays at 61.1%.

tile-13 and top-42: the cut through both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same change was then built through both levels in a scratch copy of commit 5ceb2dc,
beside release 1.0's sign-off (``make tile-final tile-abstract top-final`` at four threads,
then ``signoff run --only parasitics,slack,clocks,sdc`` on the tile, which passed, and
``--only parasitics,slack,clocks`` on the top, stopped once its slack check had failed and
before its clocks check ended; flat timing was not run on the trial):

==========================  ==========================  ==========================
Figure                      tile-11 and top-40          tile-13 and top-42 (trial)
==========================  ==========================  ==========================
Tile hold buffers inserted  1,416                       468
Top hold buffers inserted   16,650                      12,904
Tile setup / hold           +18.0 / +8.8 ps             +17.8 / +2.0 ps
Top setup at SS             +21.9 ps                    -5.5 ps, 12 endpoints
==========================  ==========================  ==========================

The tile's cut holds and frees 948 buffers, and the top inserts 3,746 fewer, since the tile's
views now ask less hold of the inputs that the top's registers drive. The top's placement
moved with the new views, and sign-off's slack check failed on 12 record-input endpoints of
the top's own link buffers (``rec_data[823]`` to ``g_cluster[5].u_link_in.captured_box[13]``,
-5.5 ps; 25 ps in all), which the top's repair did not reach. Each of the five worst paths in
sign-off's report runs from a record input through three to seven of the top's hold buffers
(``hold34735`` and its neighbours on ``rec_data[823]``), which the routed repair put in for
the record inputs' flat-timing hold margin, so setup and that margin now meet on these
inputs. Taking the cut in needed another
closure pass of the top and new whole sign-off runs of both levels, so release 1.0 keeps the
tile's constraints and its 1,416 buffers.

The top's closure pass on the cut tile is runs top-43 to top-46 (``runs/top_route.rst``): the
routed repair counted port budgets from the routed tree's mean arrival, as sign-off does, and
the tiles' clock pins were balanced after the tree. The cut and those changes were committed
(35fc093), and the whole runs on them, tile-14 and top-47, passed at the tile and failed the
top's clocks check on 17 port registers 75.6 ps late. The three commits were reverted, and
the tile keeps release 1.0's constraints and its 1,416 hold buffers.

The three commits were taken in again (542174d, aa8bee8 and dcc99fd), with clock gates of 16
registers or more given the ICGx3 drive at the top (e06341f). The whole runs of that commit,
tile-15 and top-48, both passed sign-off, and the tile's layout is tile-14's again: 468 hold
buffers, 57.7% placed and 60.0% routed, setup +17.8 ps and hold +2.0 ps. Release 1.1 holds
this tile (``release.rst``).
