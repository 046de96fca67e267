Top clock tree and routing
==========================

These runs take the top from its stitched placement through the clock tree and routing. Each
uses the tile's views of the routed tile of the same session (``make tile-abstract``), and
the top's constraints are read again after the tree, so that port budgets count from the
tree's mean arrival.

top-19: first tree of the stitched top
--------------------------------------

The top's chains were stitched after global placement (thirteen on ``clk`` of 940 or 941
flops, one on ``pclk`` of 245, and the tiles' 48 chains brought to the west edge). The tree
builder balanced the top's registers to the tiles' internal arrival, which the slow view
gives as 287 to 303 ps: the top's registers came out at about 570 ps, and the tiles' pins at
143 to 245 ps.

==========================  =========================================
Figure                      Value
==========================  =========================================
``clk`` latency             268.8 to 594.2 ps, tiles' pins included
``pclk`` skew               9.2 ps
Hold endpoints, buffers     6,581 endpoints, 11,703 hold buffers
WNS / hold after repair     -49.6 ps / +3.2 ps
==========================  =========================================

The hold buffers sit in front of the link buffers' registers (1,871 data inputs and 1,100
scan inputs) and of the fetch crossbar's. An input whose budget counts from the mean
arrival, with its ``-min`` delay at 0, misses hold at every register that the tree clocks
later than the mean, and 5% of a 570 ps latency is 28 ps of variation on top. A tree of
low-threshold buffers at both levels shortens the latency and so the variation. A run with
``-max_skew 30`` (top-20) changed nothing of this (300.8 to 633.3 ps, 13,004 hold buffers,
-21.6 ps and -70.7 ps of hold left) and was not kept.

top-21 and top-22: global routing
---------------------------------

The first global route of top-20 overflowed by 31,444 tracks (M6 11,740, M4 11,346, M2
7,866). The repair after it then buffered 23,777 nets that run over the tiles against
crosstalk, which sign-off does not time, and legalization failed 564 sites short. With those
repairs left out (``tools/layout_settings.tcl``) and the global router's reserve cut to 5% on
M4 to M7 before global routing (``flow/scripts/top_grt_pre.tcl``), where placement does not
see it, the overflow fell to 7,869 tracks and setup reached -4.1 ps after repair.

.. image:: img/top22_congestion.png
   :width: 480

The map (``scripts/congestion_map.py``, white at a third of the largest sum) puts nearly all
of the overflow in the strip over the 70 um of the centre guide, with the crossbars' control
and the eight distribution stages, in stripes at the M7 straps.

top-23: detailed routing of top-22
----------------------------------

Detailed routing started from 51,753 violations and stopped after five rounds and 19 minutes
at 6,410, with the router's note that the count fell too slowly to reach zero. Most were
end-of-line keep-outs and shorts on M2 and M4 in the strip's centre::

    Violations left: 1640 Lef58EolKeepOut on M2, 1210 Lef58EolKeepOut on M4,
    791 Lef58SpacingEndOfLine on M2, 568 Short on M2, 501 Lef58SpacingEndOfLine on M4,
    355 Short on M4, 212 Short on M6, 162 Cut Spacing on V3.

top-24: a wider centre guide and low-threshold trees
----------------------------------------------------

The centre guide was widened from 70 to 110 um, and both levels build their trees of
low-threshold buffers (the tile's latency fell from 284 to 313 ps to 245 to 262 ps).

==========================  ===================  ===================
Figure                      top-20 and top-22    top-24
==========================  ===================  ===================
``clk`` latency             300.8 to 633.3 ps    208.0 to 480.1 ps
Hold buffers after tree     13,004               9,439
WNS / hold after tree       -21.6 / -70.7 ps     +1.1 / +5.5 ps
Overflow, global route      7,869                6,430
WNS after global route      -4.1 ps              -39.2 ps
==========================  ===================  ===================

.. image:: img/top24_congestion.png
   :width: 480

The overflow spread over the wider guide but stayed in stripes at every M7 strap: each
strap's via stacks from the rails take a track of M4 and of M6 at each of the strip's 133
rows, and every horizontal crossing passes 75 straps. The worst setup path after global
routing ends at the fetch crossbar's clock gate (``u_fetch_gate``), whose enable is timed
against the gate's own early clock.

top-25: taller strip, thinned stacks and padded cells
-----------------------------------------------------

Three changes came from top-23's report and top-24's map, all in the floorplan and
placement settings:

- The channels were planned at 11.0 um (10.7 to 11.2 um after snapping), which at 3:2 makes
  the die 414.72 x 276.48 um and the strip 75.33 um tall, 3.2 um more.
- The strip kept the rail stacks of one M7 strap in four of each net
  (``flow/scripts/top_pdn_post.tcl``). 52,528 vias and pads were removed.
- Each cell keeps a free site on each side in placement, for the M2 pin access where the
  router stopped.

==========================  ===================  ===================
Figure                      top-24               top-25
==========================  ===================  ===================
``clk`` latency             208.0 to 480.1 ps    233.8 to 479.4 ps
Hold buffers after tree     9,439                8,372
WNS after the tree          +1.1 ps              +1.2 ps
Overflow, global route      6,430                2,125
WNS after global route      -39.2 ps             +14.1 ps
==========================  ===================  ===================

.. image:: img/top25_congestion.png
   :width: 480

What overflow was left stood in three narrow stripes, at the straps in the centre whose
stacks were kept: every crossing still passes those straps at every row.

top-26: staggered stacks
------------------------

Each rail now keeps the stacks of one strap in four, and the next rail of the same net the
stacks of the next strap, so that every strap blocks a quarter of the rows and every rail
still reaches its net's straps. ``check_power_grid`` finds the grid connected.

==========================  ===================  ===================
Figure                      top-25               top-26
==========================  ===================  ===================
Overflow, global route      2,125                118
WNS after global route      +14.1 ps             +1.5 ps
Hold after global route     met                  -13.7 ps (link buffer inputs)
Router violations           not routed           0
Detailed routing            not run              2 min 48 s at 8 threads
==========================  ===================  ===================

.. image:: img/top26_congestion.png
   :width: 480

Detailed routing went from 7,391 violations in its first round to none. The scan chains of
the routed netlists of both levels shift their length (``make scan-sim-top`` with
``GATE_TOP_STAGE=6_final GATE_TILE_STAGE=6_final``: 62 of 62 chains, longest 970 flops), and
no checked control output of the routed top is unknown after the power-up reset
(``make xsim-top``). The floorplan check of the routed top (``make
check-floorplan-top-final``) passes on channels (widest 11.18 um), pins, orientation,
keep-outs, SLVT (15.2% of cells) and scan, and fails on the strip's crossings: 64.3% of the
tracks at the centre cut and 72.3% at the most crowded cut, against 60%.

top-27: repair on extracted wires
---------------------------------

Sign-off's timing of top-26 (``signoff run signoff/rfe_top.toml --only
slack,electrical,clocks``) found 11 setup misses at the response inputs (-14.7 ps), hold
misses on scan inputs (-48.0 ps at SS, 30 endpoints), 17 scan enable pins over their slew
limit, and, in shift mode, the resets' one-period bound failing on the trees behind the
bypassed synchronizers (-347 ps, 1,117 endpoints) and on ``presetn`` to ``pready``. The route
stage now ends with the router's repair on extracted wires (``tools/eco_route.tcl``), which
took its own reading of setup from -26.5 to +9.0 ps and of hold from -51.5 to +5.1 ps, and in
shift mode the resets are timed as the tester's inputs on their own clocks.

The whole sign-off run of top-27 was stopped after its power check, with these failures::

    ERROR placement: legal: check_placement gave no verdict
          (vector::_M_range_check: __n (which is 976) >= this->size() (which is 321))
    FAIL  structure: 16 [[allow]] names that match no finding: constant_output freq_data[22] ...
    FAIL  equiv: macros: 48 of 2376 macro inputs differ from the synthesised netlist:
          u_tile7/scan_in[0] ...
    FAIL  electrical: slew/func/SS: 17 pins over; worst
          u_record_xbar.rec_valid[2]$_SDFF_PP0_/SE 0.3965 ns (at most 0.32)
    FAIL  slack: hold/func/FF: -0.000132 ns, rec_data[628] to
          g_cluster[4].u_link_in.g_entry[3].record[52]$_DFF_P_/D
    FAIL  slack: removal/shift/SS: -0.03586 ns, presetn to u_apb_reset_sync/meta$_DFF_PN0_/RESETN
    FAIL  rtl: macros: 48 of 2376 macro inputs differ from the RTL

OpenROAD's placement check builds its grid from the rows and stopped on the row heights across
the tile rows, where the floorplan makes no row; the final database now gets empty rows there
(``flow/scripts/top_final_pre.tcl``), and the check then passes. The tiles' scan inputs are
tied low in the RTL and wired to the top's scan ports in layout, which sign-off's ``[[inserted]]``
cannot name, since it takes ports only.

top-28: the APB reset's removal and the scan enable
---------------------------------------------------

Six buffers now stand ahead of the APB reset synchronizer's two reset pins
(``flow/scripts/top_route_post.tcl``), and the routed repair keeps 10 ps of hold. The routed
repair ended at +9.6 ps of setup and +10.0 ps of hold. A ``repair_design`` with the scan
enable's case analysis lifted, on estimated wires, buffered two nets and left the 17 scan
enable pins over their limit.

The whole sign-off run of top-28 (``signoff run signoff/rfe_top.toml --record``, 97 minutes)
ended in SIGNOFF FAIL::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 84 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  bench        14 of 14 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  grid         7 of 7 items passed, 245 s
    PASS  macros       7 of 7 items passed, 256 s
    OPEN  crossings    8 of 9 items passed, 287 s
    FAIL  equiv        5 of 6 items passed, 691 s
    PASS  parasitics   3 of 3 items passed, 772 s
    FAIL  electrical   11 of 13 items passed, 780 s
    PASS  slack        45 of 45 items passed, 791 s
    PASS  corners      11 of 11 items passed, 795 s
    PASS  gatesim      20 of 20 items passed, 984 s
    PASS  mutants      2 of 2 items passed, 1227 s
    FAIL  rtl          4 of 6 items passed, 1459 s
    PASS  routing      6 of 6 items passed, 1460 s
    PASS  power        4 of 4 items passed, 1655 s
    PASS  lvs          7 of 7 items passed, 1828 s
    FAIL  ir           0 of 2 items passed, 2187 s
    PASS  drc          3 of 3 items passed, 4197 s
    PASS  exceptions   3 of 3 items passed, 5809 s
    FAIL  clocks       15 of 16 items passed, 5809 s
    PASS  constrained  19 of 19 items passed, 5810 s
    PASS  sdc          23 of 23 items passed, 5814 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rfe_top (not signed off): 23 passed; failed: equiv, rtl, ir, clocks,
    electrical; open: crossings

The failures and their causes::

    OPEN  crossings: reset/rst_n: rst_n reaches u_tile0.rst_n, which is no flip-flop, ...
    FAIL  equiv: macros: 48 of 2376 macro inputs differ from the synthesised netlist:
          u_tile7/scan_in[0] ...
    FAIL  electrical: slew/func/SS: 17 pins over; worst
          u_record_xbar.rec_valid[2]$_SDFF_PP0_/SE 0.3998 ns (at most 0.32)
    FAIL  rtl: registers: 146 of 12473 registers' next states are undecided, with
          differences elsewhere; macros: 48 of 2376 macro inputs differ from the RTL
    FAIL  ir: drop/VDD: 6.821 % (at most 1.8), 47.7 mV at clkbuf_4_1__f_clk (148.716, 212.49)
          drop/VSS: 5.6316 % (at most 1.8), 39.4 mV at clkbuf_leaf_0_clk (267.678, 212.22)
    FAIL  clocks: port_skew/func/SS/clk: 0.069576 ns (at most 0.04545),
          g_cluster[4].u_link_in.g_entry[3].record[48]$_DFF_P_/CLK at 0.5171, mean 0.4475;
          137 of 6417 port registers over

- The tiles release ``rst_n`` through their own synchronizers, which the top's check cannot
  see inside the tiles' views.
- The tiles' scan inputs are tied low in the RTL and wired to the top's scan ports in layout.
  ``[[inserted]]`` takes ports only (a run naming ``u_tile*/scan_in*`` stopped with "matches
  no port of the final netlist"), so the RTL must carry the connection.
- The drop sits in the strip: its worst points are the strip's clock buffers, and the rows
  of the middle channel and the south margin drop 0.75% at most. The strip's rails reach the
  M7 straps at one strap in four of each net since top-26.
- The scan enable's tree is held constant by the functional constraints, so no repair saw
  its slew.
- The top's tree spreads its registers from 426 to 517 ps (flat timing), and nothing bounds
  the skew of the registers on port paths, of which 137 lie more than 5% of the period from
  the mean arrival.

==========================  =========================================
Figure (top-28, sign-off)   Value
==========================  =========================================
Setup slack                 +15.9 ps
Hold slack                  +4.0 ps
Power at peak load          73.35 mW, the eight tiles at 6.96 mW each
Static drop                 6.82% on VDD, 5.63% on VSS (limit 1.8%)
Synthesized cells           43,130
==========================  =========================================

Slack passed at every corner of both modes, and so did DRC, LVS, routing, gate-level
simulation from random and all-ones starts, power, mutants, the exceptions, the constraints
and the SDC.

.. image:: img/rfe_top_6_final.png
   :width: 480

top-29: the scan enable's tree on extracted wires
-------------------------------------------------

The routed repair now runs one round with the scan enable's case analysis lifted and without
hold repair (``tools/eco_route.tcl``), which brought its pins at or over their limits from 46
to none, then its usual rounds, which ended at +6.4 ps of setup and +10.0 ps of hold. Top-29
was checked by sign-off's electrical and slack checks alone (``signoff run
signoff/rfe_top.toml --only electrical,slack``, 24 minutes), not by a whole run. Both pass:
the slew limits hold at every pin, and the only items left in the electrical check were the
two pending rows of top-28's scan enable, which sign-off asked to remove::

    FAIL  electrical   13 of 15 items passed, 1450 s
          fail pending/slew/func/SS: nothing fails under the pending row
          rfe_top:electrical:slew/func/SS: remove the row
    PASS  slack        45 of 45 items passed, 1453 s

The rows are gone from the pending list.

Flat timing of top-28
---------------------

``make flat-timing TILE_SIGNOFF_OUT=build/signoff_tile_par TOP_SIGNOFF_OUT=build/signoff_top_par``
read the final netlists of tile-8 and top-28 and sign-off's parasitics of each level (from
``signoff run ... --only parasitics``), linked every tile copy as its gates, and annotated all
317,250 drivers of the 298,587 cells. It took 83 s for both corners.

==========================  ===================  ===================
Figure                      Slow corner          Fast corner
==========================  ===================  ===================
Setup WNS / failing         +7.6 ps / 0          not timed
Hold WNS / failing          +12.1 ps / 0         +6.6 ps / 0
==========================  ===================  ===================

The worst setup paths run from the record inputs into the link buffers (top only); the worst
path that enters a tile has 37.1 ps and the worst inside a tile 17.8 ps. At the slow corner
the top's 12,224 ``clk`` registers see 426.2 to 517.2 ps (mean 447.6 ps) and each tile's
5,818 registers a spread of 18 ps about means from 438.2 to 460.0 ps, so the tiles' mean
lies 5.8 ps after the top's.

top-30: scan in the RTL, stronger clock gates, spread tree rows
-----------------------------------------------------------------

Three changes came from top-28's sign-off report, each traced to its cause first:

- **Scan in the RTL.** ``rfe_top`` wires each tile's chains to bits ``[6t+5:6t]`` of its scan
  ports (review row C14), and the stitch keeps the connection. Synthesis then gave 43,032
  cells, and the bench, coverage and mutants passed as before (``make test``, the same three
  survivors).
- **One late gated branch.** Flat timing of top-28 put all 137 registers of
  ``g_cluster[4].u_link_in.g_entry[3]``, every one a port register, 70 to 78 ps after the
  others; the clock path showed their ICGx1 driving a 10 fF net with a 158 ps edge
  (76.7 ps through the gate against 42.6 ps in the next entry). Each top clock gate of 64
  registers or more now takes the ICGx3 drive before the tree (43 of 434 gates;
  ``flow/scripts/top_cts_pre.tcl``).
- **Tree cells in one row.** The drop map of top-28 put its worst rails at y = 212.2 to
  212.5 um, which carried 1.4 mW, thirty times the strip's median rail: 311 of the tree's
  1,049 cells stood there, lined up at the top edge of the column guides, and rows at the
  cluster guides' edges held 151 and 185 more. After the tree, each row's tree cells now
  move in turn by 0, +-2, ... 16 rows to rows outside the guides
  (``flow/scripts/clock_tree_spread.tcl``).

A first try bounded the tree's skew instead (``clock_tree_synthesis -max_skew 35``). The
tree's latency came out at 290 to 573 ps, against 233 to 496 ps in top-29, so the bound was
taken back. Four tree builds from one placement, on estimated wires, then showed the cause:
without a bound the port registers stood from 12 ps before to 20 ps after their mean, and
``-no_timing``, ``-may_skew 20`` and ``-max_skew 70`` moved the whole tree 0 to 23 ps later
without narrowing it. The lateness of top-28 came from the one weak gate. Spreading into the guides made a guide
six sites short in global routing's legalization, so the spread now keeps out of them.

Sign-off checks on top-30 (``signoff run signoff/rfe_top.toml --only
equiv,rtl,crossings,ir,clocks,slack,electrical,placement,structure``; the clocks check was
stopped before it ended)::

    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    FAIL  equiv        6 of 7: only the pending row of the tile scan inputs, to remove
    PASS  crossings    10 of 10 items passed
    FAIL  rtl          6 of 8: only the pending rows of the tile scan inputs, to remove
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    OPEN  ir           drop/VDD: 2.8597 % (at most 1.8), 20 mV at
          g_cluster[7].u_link_in.head_data[120]$_DFF_P_ (412.749, 262.71)
          drop/VSS: 3.0867 % (at most 1.8), 21.6 mV at hold43885 (413.289, 268.92)

The drop fell from 6.8% to 2.9%, but each rail now sagged in a saw-tooth between its stacks
43 um apart (up to 1.7%), and more at both ends of the die, where a rail ran 28 to 38 um past
its last stack (2.6 to 2.9%).

top-31: stacks at every other strap
-----------------------------------

The strip keeps the rail stacks of one strap in two, staggered, and every rail's stacks at
its net's first and last strap (``TOP_STRIP_VIA_STEP = 2``; 37,520 vias and pads kept and
33,768 removed). Global routing left 409 tracks of overflow, against 166 in top-30, mostly on
M2 (215) and in a stripe at x = 262 um near the north edge of the strip, and detailed
routing ended with no violation.

.. image:: img/top31_congestion.png
   :width: 480

Top-31's whole sign-off run was stopped after its routing check (1,983 s), once it had
shown two things::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 9 ports meet logic with no buffer or pad between:
          rec_data[102], rec_data[103], rec_data[117], rec_data[242], rec_data[262] and 4 more
    FAIL  ir           2 of 4 items passed: only the two pending rows, to remove

The drop passed: 1.24% on VDD at ``clkbuf_2_0_0_clk`` (162.5, 216.8) and 1.73% on VSS at
(250.1, 217.1), where two leaf buffers of ``clk`` stand side by side (29 and 20 uW), from
``ir/NET.voltage.csv`` of that run. The repairs before routing had rebuilt the cones behind
nine record inputs so that their nets fed logic straight. The route stage's hook now gives
each input port whose net reaches anything but buffers a BUFx2 of its own, kept with
dont_touch, before the routed repair (``flow/scripts/top_route_post.tcl``).

The top's own checks on top-31: ``make scan-sim-top xsim-top GATE_TILE_STAGE=6_final
GATE_TOP_STAGE=6_final`` passed (62 of 62 chains shift their length, longest 970; no checked
output unknown after reset), and ``make check-floorplan-top-final`` passed but for the
strip's crossings (64.2% of the tracks at the centre cut and 73.5% at x = 261.9 um, against
60%), with SLVT at 15.3% of cells and channels at most 11.18 um.

top-32: port buffers after routing, and the whole sign-off run
--------------------------------------------------------------

Top-32 is top-31 with the route stage's new hook: 18 input ports got a buffer of their own
again (12 record inputs, ``scan_en``, ``test_mode`` and four scan inputs), and the routed
repair ended at +7.9 ps of setup and +10.0 ps of hold by the router's reading. Global routing
is top-31's (409 tracks over), and detailed routing ended with no violation.

The whole sign-off run of top-32 (``signoff run signoff/rfe_top.toml --record``, 102 minutes)
passed every check of the top and failed only ``levels``::

    PASS  size         2 of 2     PASS  placement    4 of 4     PASS  structure    7 of 7
    PASS  design      14 of 14    PASS  bench       14 of 14    PASS  coverage     3 of 3
    PASS  grid         7 of 7     PASS  crossings   10 of 10    PASS  macros       7 of 7
    PASS  equiv        6 of 6     PASS  rtl          6 of 6     PASS  parasitics   3 of 3
    PASS  electrical  13 of 13    PASS  slack       45 of 45    PASS  corners     11 of 11
    PASS  gatesim     20 of 20    PASS  mutants      2 of 2     PASS  power        4 of 4
    PASS  lvs          7 of 7     PASS  routing      6 of 6     PASS  ir           2 of 2
    PASS  drc          3 of 3     PASS  exceptions   3 of 3     PASS  clocks      16 of 16
    PASS  constrained 19 of 19    PASS  sdc         23 of 23    PASS  goals        1 of 1
    FAIL  levels       0 of 1 items passed
          fail rfe_tile: build/signoff/rfe_tile/report.json says PASS, but changed
          since: rtl/top/rfe_top.sv
    SIGNOFF FAIL rfe_top (not signed off): 28 passed; failed: levels

    ir      drop/VDD: 1.2361 % (at most 1.8), 8.65 mV at clkbuf_2_0_0_clk (162.54, 216.81)
    ir      drop/VSS: 1.7291 % (at most 1.8), 12.1 mV at clkbuf_leaf_34_clk (249.966, 217.08)
    clocks  port_skew/func/SS/clk: 0.036749 ns (at most 0.04545),
            u_fetch_xbar.response_valid[0]$_SDFF_PP0_/CLK at 0.4432, mean 0.48;
            0 of 6416 port registers over
    electrical  port_buffers: 0 ports meet logic with no buffer or pad between

The tile's own whole run (tile-8) predates the scan connection in ``rfe_top``'s RTL, which
the tile's run reads as part of the design, so ``levels`` asks for the tile's run again on
the same GDS and the current RTL.

==========================  =========================================
Figure (top-32, sign-off)   Value
==========================  =========================================
Setup slack                 +21.9 ps (func, SS)
Hold slack                  +3.7 ps (shift, FF); +7.6 ps in func at FF
Port register skew          36.7 ps at most from the mean (limit 45.5)
Clock slew at registers     37.9 ps at most (typical corner)
Power at peak load          74.03 mW, the eight tiles at 55.70 mW
Static drop                 1.24% on VDD, 1.73% on VSS (limit 1.8%)
Synthesized cells           43,024
Placed cells                77,198
==========================  =========================================

.. image:: img/rfe_top_6_final.png
   :width: 480

Flat timing of top-32
~~~~~~~~~~~~~~~~~~~~~

``make flat-timing TOP_SIGNOFF_OUT=build/flat32/top`` (a copy of the whole run's
``layout/final.v`` and ``parasitics/{SS,FF}.spef``, with tile-8's) annotated all 319,572
drivers and passed at both corners:

==========================  ===================  ===================
Figure                      Slow corner          Fast corner
==========================  ===================  ===================
Setup WNS / failing         +16.1 ps / 0         not timed
Hold WNS / failing          +7.8 ps / 0          +1.9 ps / 0
==========================  ===================  ===================

The worst hold paths at both corners run from the record inputs into the link buffers, in
the top alone. At the slow corner the top's 12,224 ``clk`` registers see 443.0 to 513.0 ps
(mean 480.2 ps), and the tiles' means lie 7.6 ps before the top's.

The top's own checks on top-32 pass as on top-31: ``make scan-sim-top xsim-top`` (62 of 62
chains, no checked output unknown) and ``make check-floorplan-top-final`` but for the
strip's crossings (64.2% and 73.5% against 60%). ``make top-abstract`` wrote the top's LEF
and its slow, typical and fast Liberty views from top-32, each in a session of its own.

Idle and sustained power of top-28
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate-level idle and sustained runs of ``scripts/power.mk`` ran on the routed netlists of
top-28 and tile-8 with their parasitics (``make power-check`` with ``PWR_TOP_NETLIST``,
``PWR_TOP_SPEF``, ``PWR_TILE_NETLIST`` and ``PWR_TILE_SPEF`` pointing at copies of each
level's ``6_final.v`` and ``6_final.spef``), each analysed alone. The peak-load run, which the
drop at each tile placement needs, was stopped after 70 minutes by the machine's memory
limit while a whole sign-off run shared the machine, so ``scripts/power_check.py`` was run on
the two runs that ended::

    run           cells  annotated   total mW   top mW  u_tile0 ... u_tile7
    idle         298587    100.00%      4.154    2.286    0.243 ...   0.218
    sustained    298587    100.00%    116.913   33.647   10.629 ...  10.322
    PASS idle: 4.154 mW idle against 116.913 mW sustained is 3.6%, limit 15.0%

Idle and sustained power of top-32
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same runs on the routed netlists of top-32 and tile-8 (``PWR_BUILD=build/pwr32``, copies
of each level's ``6_final.v``, ``6_final.spef`` and top-32's ``6_final.odb``), each analysed
alone, gave::

    run           cells  annotated   total mW   top mW  u_tile0 ... u_tile7
    idle         300910    100.00%      4.115    2.247    0.243 ...   0.218
    sustained    300910    100.00%    117.848   34.550   10.624 ...  10.334
    PASS idle: 4.115 mW idle against 117.848 mW sustained is 3.5%, limit 15.0%

Idle is standard-cell power with no records in flight and both clocks running. Of its
4.115 mW, the clock network takes 43.0% (1.769 mW), the registers 41.4% (1.706 mW, almost all
internal power at their clock pins that still toggle) and other logic 15.6%, most of that
leakage.

``levels`` after tile-9
~~~~~~~~~~~~~~~~~~~~~~~

Once tile-9 had passed, ``signoff run signoff/rfe_top.toml --only levels`` passed (1 of 1
items). That is no whole run: the top stays unsigned until its whole run passes on this GDS.

Drop at peak load and at each placement, top-32
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The peak-load gate-level run of top-32 ended after 3 h 37 min (``make power-check ir-check``
with the arguments above). The peak run draws 144.0 mW of standard-cell power (the top
34.9 mW, each tile 13.6 mW), where sign-off's workload drew 74.0 mW. ``scripts/ir_check.py``
then read::

    placement  rail   top mV  tile mV   sum mV   sum % at 1.25x %
    u_tile6    VDD      6.88     2.47     9.35  1.336%     1.670%
    u_tile7    VDD      6.89     2.47     9.36  1.337%     1.671%
    top        VDD     17.72        -    17.72  2.531%     3.164%
    u_tile0    VSS      4.57     2.40     6.97  0.995%     1.244%
    top        VSS     16.67        -    16.67  2.381%     2.976%
    NOTE top VSS: 2.381% is over the top's budget of 1.8%
    FAIL top VDD: 2.531% at peak-load power, limit 2.4%
    IR CHECK FAIL

Every tile placement holds (1.34% at most against 2.4%, the tile's own share 0.35%), but the
top's own worst points, a leaf buffer of the ``clk`` tree at (255.2, 253.0) um on VDD and one
at (64.0, 214.4) um on VSS, are over the top's 1.8% share at this power. The strip's rails
carry almost twice the current of sign-off's workload there; more of their stacks to M7 are
needed, and this stays open (``signoff/pending``, ``top_drop_peak_load``).

Power over the peak window
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check averaged the whole peak run, reset and ramp included, and gave the
top 74.0 mW in top-32, half of what the project's gate-level peak run draws in its steady
window (144.0 mW). The drop limits are written for peak-load power, so the bench now prints
the steady window's edges (``FIGURE peak_window_from_ns`` and ``peak_window_to_ns``, in
which every tile requests in every cycle) and both levels name them as ``power.from_ns`` and
``power.to_ns``. Sign-off's ``--only power,ir`` on top-32's layout then read::

    PASS  power        4 of 4 items passed, 1063 s
          note: activity is counted from 571.308 to 1036.72 ns of the run's 1213.97
          note: each rfe_tile counts with the 13.38 mW of its own run
          fail drop/VDD: 2.1636 % (at most 1.8), 15.1 mV at clkbuf_leaf_91__12692_ (255.204, 252.99)
          fail drop/VSS: 2.0164 % (at most 1.8), 14.1 mV at clkbuf_7_2_0_clk (209.034, 249.48)
    figures: power_mw=140.96

==========================  ================  ==================  ==========
Power at peak load          Sign-off          Project's peak run  Difference
==========================  ================  ==================  ==========
``rfe_top`` with its tiles  140.96 mW         144.05 mW           -2.1%
``rfe_tile`` (tile 0)       13.38 mW          13.66 mW            -2.1%
==========================  ================  ==================  ==========

The project's figures are top-32's gate-level peak run over the same window, with every cell
annotated. At this power top-32's strip fails the top's 1.8% share on both rails.

top-33 to top-35: the strip's grid at peak-load power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To find where the strip's drop arises, sign-off's own drop script of top-32 was run again
with some layers' resistance set to almost nothing, at sign-off's power of the time. With
M8 and M9 alone resistive the top dropped 0.01% on VSS. With M8 and M9 ideal it dropped
1.54% of its 1.73%. The drop lies below M8, in the rails and their stacks to M7. Each
stack had one cut on V5, but seven cuts there only took VSS from 1.73% to 1.65%. The rails
were the cause: each rail reached a stack only at one M7 strap in two, 21.6 um apart, and
the clock leaf buffers drew their current over up to 10.8 um of two 18 nm rails.

Models of the grid, made by adding shapes to top-32's routed database and running the same
script (VSS, at top-32's sign-off power of 74 mW):

=============================================================  =========
Grid in the strip                                              VSS drop
=============================================================  =========
top-32: stacks at one strap in two, no M3 straps               1.73%
M3 strap 0.234 um wide under each M7 strap, stacks as top-32   0.69%
the same, stacks at one strap in three, staggered              0.71%
the same, stacks at one strap in four, staggered               0.74%
the same, stacks at one strap in eight, staggered              0.84%
M3 strap 0.09 um wide, stacks at one strap in four             0.75%
=============================================================  =========

The M3 straps join every rail of their net at each strap, so that a rail's current reaches
the next stack of any rail, and they run upright, where the strip's crossings need no
tracks. Their width hardly matters, and the stacks, each of which blocks M4 and M6 tracks,
can be thinned to one strap in four.

top-33 built this in the flow (``flow/scripts/top_pdn_post.tcl``: an M3 strap of 0.09 um under
each M7 strap in the strip, the rails' vias onto M3 kept at every strap, stacks at one strap
in four). Global routing's first overflow fell from 400 tracks (top-32) to 128, and the
project's drop check on the globally routed layout, with top-32's peak activity and no
parasitics, fell from 1.78% to 1.01% on VDD and from 1.73% to 1.20% on VSS. Detailed
routing then ended with 20,368 violations, every one ``Rect Only`` on M3: where a rail's via
pad met the strap, the union was no rectangle. A first try at the strap with the grid
generator itself lost every stack from M2 to M7, and was not routed.

top-35 puts the M3 strap 0.33 um east of the M7 strap's centre, clear of the stacks' M3 pads,
through the grid generator (``add_pdn_stripe`` on M3 and ``add_pdn_connect`` from M2 to M3);
the post-grid script trims the straps and their rail vias below the strip. Each rail's via
onto the strap lies a few tens of nanometres from the nearest stack's. Global routing's
first overflow was 277 tracks (297 after its last pass); after repair one gcell edge was
short, as in top-32. Detailed routing ended with no violation, and the router read +5.4 ps
of setup and +10.1 ps of hold after its repair.

==============================================================  ==============  ==============
Drop of the top's own grid, VDD / VSS                           top-32          top-35
==============================================================  ==============  ==============
Project's check, top-32's peak activity, the layout's SPEF      2.53% / 2.38%   1.83% / 1.77%
Sign-off's script with top-32's peak-window power by name       2.16% / 2.02%   1.44% / 1.24%
==============================================================  ==============  ==============

In top-35 the worst points of the project's check are clock leaf buffers in the centre
guide's north rows (x 205 to 275 um, y 250 to 262 um). A model with further M3 straps midway
between the M7 straps took sign-off's VSS figure to 1.00% and left VDD at 1.42%, where the
worst point is then the top's drop at tiles 6 and 7, which stand farthest from a VDD bump
column. It was not built.

top-34: a taller strip
~~~~~~~~~~~~~~~~~~~~~~

The strip grows only with the channels. The floorplan keeps the die at exactly 3:2 with the
tiles on a grid of 0.432 um (site and M5 pitch) and two rows, so the die's width moves in
steps of 6.48 um. With 11 um channels it is 414.72 um. The next step, 421.20 x 280.80 um, is
118,273 um2, over the outline goal of 117,400 um2, and its channels come out at 12.31 to
12.53 um, over the 12 um limit (the floorplan stopped with ``A channel of 12.528 um exceeds
12 um`` at ``TOP_CHANNEL`` of 11.8 and 11.9 um). The strip cannot grow within the limits.

top-35: the whole sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole run of top-35 (``signoff run signoff/rfe_top.toml --record``, 100 minutes), after
tile-10 on the same tile GDS and RTL, passed every check::

    PASS  lock         2 of 2     PASS  size         2 of 2     PASS  placement    4 of 4
    PASS  design      14 of 14    PASS  structure    7 of 7     PASS  bench       15 of 15
    PASS  coverage     3 of 3     PASS  grid         7 of 7     PASS  macros       7 of 7
    PASS  crossings   10 of 10    PASS  equiv        6 of 6     PASS  rtl          6 of 6
    PASS  parasitics   3 of 3     PASS  electrical  13 of 13    PASS  slack       45 of 45
    PASS  corners     11 of 11    PASS  gatesim     22 of 22    PASS  mutants      2 of 2
    PASS  power        4 of 4     PASS  lvs          7 of 7     PASS  routing      6 of 6
    PASS  ir           2 of 2     PASS  drc          3 of 3     PASS  exceptions   3 of 3
    PASS  clocks      16 of 16    PASS  constrained 19 of 19    PASS  sdc         23 of 23
    PASS  levels       1 of 1     PASS  goals        2 of 2
    SIGNOFF PASS rfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    power   total: 139.1 mW on the run test=peak, mode func, corner TT
    ir      drop/VDD: 1.6124 % (at most 1.8), 11.3 mV at _39158_ (275.805, 212.49)
    ir      drop/VSS: 1.5811 % (at most 1.8), 11.1 mV at clkbuf_leaf_25__12692_ (248.022, 252.18)
    clocks  port_skew/func/SS/clk: 0.029831 ns (at most 0.04545); 0 of 6416 port registers over
    goals   die_area_um2: 1.1466e+05 (at most 1.174e+05)
    size    cells: 42983 cells (at most 64500), buffers and ties aside; 43000 planned

==========================  ==============================  ==============================
Figure (sign-off)           top-32                          top-35
==========================  ==============================  ==============================
Verdict                     FAIL (``levels`` only)          PASS
Power                       74.03 mW, whole run             139.05 mW, peak window
Static drop, VDD / VSS      1.24% / 1.73% at 74 mW          1.61% / 1.58% at 139 mW
Setup / hold slack          +21.9 ps / +3.7 ps              +19.0 ps / +6.5 ps
Port register skew          36.7 ps                         29.8 ps (limit 45.5 ps)
Clock slew at registers     37.9 ps                         35.7 ps (limit 60 ps)
Placed cells of the top     77,198                          77,038
==========================  ==============================  ==============================

The project's own checks on top-35's routed netlists, with tile-10's:

- ``make check-floorplan-top check-floorplan-top-final``: pins, orientation, keep-outs,
  channels (11.18 um at most), SLVT (3.8% placed, 8.3% routed) and scan pass; the strip's
  crossings fail (63.8% and 72.4% placed, 64.1% and 74.2% routed, against 60%).
- ``make scan-sim-top xsim-top`` on the routed netlists: 62 of 62 chains shift their length,
  and no checked output is unknown after reset.
- ``make power-check ir-check`` (gate-level idle, sustained and peak runs of the routed
  netlists, every one of 300,750 cells annotated, each run analyzed alone): idle 3.918 mW
  against sustained 114.003 mW, 3.4% (limit 15%); peak 140.48 mW. The drop at the peak
  run's power is 1.33% at most at any tile placement (u_tile7, VDD) and 1.75% on VDD and
  1.67% on VSS at the top's own worst point, within its 1.8% share; ``IR CHECK PASS``.
- ``make flat-timing`` fails: setup -15.0 ps at the slow corner on four paths from a tile's
  last scan flop to its ``scan_out`` port, and hold -6.0 ps at the fast corner on 34 record
  inputs into the link buffers, all in the functional mode::

      FAIL setup: WNS -15.0 ps, TNS -22.4 ps, 4 failing endpoints, none allowed
        -15.0  tile to top    u_tile6/u_record_queue.entry_data[0][111]$_DFFE_PP_/QN -> scan_out[37]
      FAIL hold: WNS -6.0 ps, TNS -86.0 ps, 34 failing endpoints, none allowed
         -6.0  top only       rec_data[530] -> g_cluster[3].u_link_in.g_entry[0].record[98]$_DFF_P_/D

  Flat timing takes the mean clock arrival over the registers of both levels for the port
  budgets, 6.0 ps before the top's own mean, which sign-off uses with the tiles as views;
  top-35's tree also spreads the top's registers over 101.8 ps at the slow corner (70.0 ps
  in top-32). Sign-off's slack check of top-35 passes.

.. image:: img/rfe_top_6_final.png
   :width: 480

top-36 to top-38: repair against flat timing's mean arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top-35's flat timing missed hold on record inputs and setup on scan outputs that the top
alone passed. The routed repair (``flow/scripts/top_route_post.tcl``) now sees those ports
harder, by a margin on the record inputs' minimum delay and on the ``clk`` scan outputs'
maximum delay, and reads the constraints again after it; the constraints themselves are
unchanged. Each run restarts from top-35's global-routing stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Margins: hold on record inputs, setup on scan outputs
     - Flat setup (SS)
     - Flat hold (FF)
     - Hold buffers
   * - top-35
     - none
     - -15.0 ps
     - -6.0 ps
     - 15,261
   * - top-36
     - 12 ps; 20 ps on the tiles' scan outputs
     - -1.9 ps
     - -3.0 ps
     - 14,984
   * - top-37
     - 24 ps; 32 ps on the tiles' scan outputs
     - -6.7 ps
     - +3.1 ps
     - 16,307
   * - top-38
     - 24 ps; 32 ps on every ``clk`` scan output
     - +6.6 ps
     - +1.1 ps
     - 16,612

In top-37 the one failing path ran from a link register of the top's own chain 58 to
``scan_out[58]``, which the margin did not yet cover. A first try of top-36 took the mean
arrival without the built tree's reference pin and stopped with 518 ps of hold misses; the
hook now sets the tree as built and fails when the reference pin is missing. Top-38's
detailed routing ended with no violation, and sign-off's slack check (``--only
parasitics,slack``) read +21.9 ps of setup and +7.2 ps of hold. Flat timing of top-38
(``make flat-timing`` on that run's netlist and parasitics) passed::

    PASS setup: WNS 6.6 ps, TNS 0.0 ps, 0 failing endpoints, none allowed
    PASS hold: WNS 16.1 ps, TNS 0.0 ps, 0 failing endpoints, none allowed
    FLAT TIMING PASSED at the slow corner
    PASS hold: WNS 1.1 ps, TNS 0.0 ps, 0 failing endpoints, none allowed
    FLAT TIMING PASSED at the fast corner

top-39: the distribution under its cluster's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By bus, the centre cut of top-35 carries the records, requests and responses at the plan's
figure (1,898 nets against 1,950), the map on 469 nets against its 192 bits and the
crossbars' control on 421 against about 58 (``scripts/strip_crossings.tcl``). All eight
distribution copies stand in the crossbars' guide, which straddles the centre cut, where the
plan puts each under its own cluster's pins. Top-39 guides each copy into its cluster's band
instead (a trial copy of ``flow/scripts/top_floorplan.tcl``; nothing else changed) and stops
after placement:

==========================  ===================  ===================
Placed top                  top-35               top-39
==========================  ===================  ===================
Centre cut                  2,825 nets, 63.8%    2,689 nets, 60.7%
Most crowded cut            3,208 nets, 72.4%    3,077 nets, 69.4%
Cut between columns 0, 1    1,526 nets, 34.4%    1,869 nets, 42.2%
Global placement's slack    -227 ps              -492 ps
==========================  ===================  ===================

The centre cut comes within a point of the bound, but the most crowded cut, at the east edge
of the guide where the control's logic stands outside its registers' guide, stays at 69%,
and the distribution's results now travel to the control in the middle, which doubles the
slack to repair at placement. It was not carried further. With the restructured top (top-2)
and the 11 um channels before it, and the taller strip that the outline does not allow
(top-34), the bound stays missed.

top-38: the whole sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole run of top-38 (``signoff run signoff/rfe_top.toml --record``, 90 minutes), after
tile-10 on the same tile GDS and RTL, passed every check, as top-35's did::

    PASS  slack       45 of 45     PASS  clocks      16 of 16     PASS  power        4 of 4
    PASS  ir           2 of 2      PASS  drc          3 of 3     PASS  lvs          7 of 7
    PASS  levels       1 of 1      PASS  goals        2 of 2     PASS  electrical  13 of 13
    SIGNOFF PASS rfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    power   total: 139 mW on the run test=peak, mode func, corner TT
    ir      drop/VDD: 1.6111 % (at most 1.8), 11.3 mV at _39158_ (275.805, 212.49)
    ir      drop/VSS: 1.5789 % (at most 1.8), 11.1 mV at clkbuf_leaf_25__12692_ (248.022, 252.18)
    clocks  port_skew/func/SS/clk: 0.030245 ns (at most 0.04545); 0 of 6416 port registers over
    figures: setup_slack_ns=0.021874 hold_slack_ns=0.007179 power_mw=139.04

==========================  ==============================  ==============================
Figure (sign-off)           top-35                          top-38
==========================  ==============================  ==============================
Setup / hold slack          +19.0 ps / +6.5 ps              +21.9 ps / +7.2 ps
Power                       139.05 mW                       139.04 mW
Static drop, VDD / VSS      1.61% / 1.58%                   1.61% / 1.58%
Port register skew          29.8 ps                         30.2 ps (limit 45.5 ps)
Clock slew at registers     35.7 ps                         37.7 ps (limit 60 ps)
Placed cells of the top     77,038                          78,388
==========================  ==============================  ==============================

The project's own checks on top-38's routed netlists, with tile-10's, pass but for the
strip's crossings:

- ``make flat-timing`` on the whole run's netlist and parasitics: setup +6.6 ps, hold
  +16.1 ps at the slow corner and +1.1 ps at the fast corner, all 320,761 drivers annotated.
- ``make scan-sim-top xsim-top``: 62 of 62 chains, no checked output unknown after reset.
- ``make power-check ir-check`` (100% of 302,100 cells annotated in each run): idle 3.922 mW
  against sustained 114.023 mW, 3.4%; peak 140.46 mW; drop at that power 1.33% at most at
  any placement, 1.75% on VDD and 1.67% on VSS at the top's own worst point.
- ``make check-floorplan-top-final``: crossings 64.1% at the centre cut and 74.5% at the most
  crowded cut, against 60%; channels, pins, SLVT (8.5%), keep-outs and scan pass.

``make ir-maps`` drew each rail's drop from this run and tile-10's
(``runs/img/ir_rfe_top_VDD_top38.png`` and its neighbours): every placement sums to 1.69% at
most, 2.11% at 1.25 times peak-load power.

.. image:: img/ir_rfe_top_VDD_top38.png
   :width: 640

.. image:: img/rfe_top_units_top38.png
   :width: 640

Hand-off views of top-38
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-views`` gathered both levels' GDS, netlists, LEF, Liberty views (slow,
typical and fast, each written in a session of its own), sign-off's SPEF of each corner and
the SDC of each mode, with a manifest of SHA-256 and commit, and ``make handoff-check`` read
them back. Every pin of each LEF and each Liberty view matches a port of its netlist in name
and direction (493 at the tile, 3,419 at the top), the top's netlist links with eight tiles
whose every connection meets a LEF pin, and every loaded driver is annotated. The top timed
from the tile's views in OpenSTA against flat timing::

    FAIL setup: views 18.3 ps against flat 6.6 ps through the top (+11.7 ps), flat WNS 6.6 ps, margin 10.0 ps
    PASS hold: views 16.3 ps against flat 16.1 ps through the top (+0.2 ps), flat WNS 16.1 ps, margin 10.0 ps
    PASS hold: views 7.2 ps against flat 1.1 ps through the top (+6.1 ps), flat WNS 1.1 ps, margin 10.0 ps
    HANDOFF CHECK FAIL

The worst setup path in flat timing runs from tile 6's last scan flop to ``scan_out[37]``.
The views count the port budgets from the top's own mean arrival, 6.0 ps after the mean over
both levels' registers that flat timing uses, and the rest of the difference lies in the
tile's view of that output. The check's margin stays at 10 ps and the item is listed.
