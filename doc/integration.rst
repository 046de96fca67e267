===========================
Broadbill-RFE integration
===========================

Broadbill-RFE is the sort-middle raster front end of the GPU, built in ASAP7 for a 1.1 GHz
core clock. You place one block, ``rfe_top``, of 414.72 x 276.48 um. It holds the
distribution stage, the record and fetch crossbars, the APB registers and eight copies of the
hardened ``rfe_tile``, so you need the tile's views only to read the top's hierarchy. The
clusters and their banks connect on the north edge, the fine rasterizers on the south edge,
and APB, clocks, resets and scan on the west edge.

The ports, formats and rules are specified in *Broadbill-RFE interface*, and the floorplan,
clocking and budgets in *Broadbill-RFE specification*. Each figure below names the layout or
sign-off run that produced it, and ``runs/README.rst`` lists the runs.

Hand-off views
==============

==========  ===================================================================================
View        Content
==========  ===================================================================================
GDS         ``rfe_top`` with the tiles merged in, and ``rfe_tile``
LEF         ``rfe_top``: signal pins on M4 and M5, VDD and VSS as M9 straps, and every layer
            from M1 to M9 blocked over the whole die. ``rfe_tile``: pins on M5, supply pins
            on M6, and M1 to M6 blocked
Liberty     each level at the slow, typical and fast corners, written from the routed layout
            and the constraints without their driving cell, each in a session of its own
Netlist     Verilog of each level after routing, with the scan chains stitched
SPEF        sign-off's extraction of each level at the SS, TT and FF corners; one set of RC
            rules serves all three, so the three files of a level are equal
SDC         the constraints of each level for the ``func`` and ``shift`` modes, as the flow and
            sign-off read them. They take the port delays from sign-off's
            ``/opt/signoff/sdc.tcl``, so they read only where that file is installed
Resolved    the same constraints for each level, mode and corner, with every port delay
SDC         written as a number from the routed tree; they source nothing
IR maps     static drop of each rail at peak-load power, at both levels
==========  ===================================================================================

``make handoff`` builds the GDS, netlist, SPEF, SDC, LEF and Liberty views of both levels into
``build/handoff/rfe_tile`` and ``build/handoff/rfe_top``, resolves the SDC of each mode and
corner there, and gives each folder a ``MANIFEST.tsv`` with every file's SHA-256, size, source
and commit. The IR maps are committed as ``runs/img/ir_rfe_*_top48.png``. The top's LEF and
Liberty views of this release were written from run top-48 (``make top-abstract``). Because the
LEF blocks every layer over the die, route nothing of your own across the block.

Resolved SDC
------------

Use the resolved SDC files to time a level from its netlist and SPEF in your own tools. Each
file holds the clocks, uncertainties, derates, case analysis, drivers, loads and exceptions of
the committed constraints with their written reasons, and propagates the clocks. The committed
constraints count every port delay from the mean clock arrival at the level's registers, which
``at_mean_arrival`` in sign-off's Tcl file finds on the routed tree as a register clocked at
the mean. In the resolved files each input's ``-max`` is its budget plus that register's late
arrival, and its ``-min`` the budget plus the early one, while each output's delays are the
budget less the same arrivals. The header of each file names the committed SDC, the run and
the commits it was resolved on.

========================================================  ========  ======  ==============
Files                                                     Level     Mode    Corners
========================================================  ========  ======  ==============
``rfe_tile_func_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``        rfe_tile  func    SS, TT, FF
``rfe_tile_shift_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``       rfe_tile  shift   SS, TT, FF
``rfe_top_func_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``         rfe_top   func    SS, TT, FF
``rfe_top_shift_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``        rfe_top   shift   SS, TT, FF
========================================================  ========  ======  ==============

The files of release 1.1 were resolved on the routed tile of run tile-15 and the routed top of
run top-48, the layout of commit e06341f, from the views gathered at commit 46e7018, by ``make
handoff-sdc`` at commit 3503535. They hold for that layout only, so generate them again
(``make handoff HANDOFF_TILE_RUN=tile-N HANDOFF_TOP_RUN=top-N``) after any new layout run. Time
SS with the kit's slow Liberty, TT with the typical and FF with the fast, and the top with the
tile's Liberty view of the same corner. Read back in OpenSTA from the hand-off folder alone,
every file gives sign-off's worst setup and hold slack of its run, mode and corner within
0.001 ps (``runs/handoff_sdc.rst``).

Time the ``shift`` mode with Liberty whose clock gates have no condition on the falling ``CLK``
to ``GCLK`` arc of the open gate, ``(ENA) + (!ENA * SE)``. With the kit's ICG cells as they
are, the timer passes no clock through a gate once ``scan_en`` holds ``SE`` at 1, and in the
tile 5,748 of 5,818 register clock pins then have no clock. Sign-off times with that condition
removed, and ``make handoff-sdc`` writes such copies of the kit's sequential Liberty to
``build/handoff_sdc/liberty``.

Pins
====

The floorplan script places every signal pin at a die edge, on M5 at the north and south edges
and on M4 at the west edge, each a shape of 0.024 x 0.084 um. It places them from the
floorplan alone, so they stay where they are in every layout run of this floorplan. The table
below is generated by ``scripts/lef_pins.py`` from the LEF of run top-48, whose pins are those of every run of this floorplan::

    python3 scripts/lef_pins.py build/rfe_top/abstract/rfe_top.lef --run top-48

Positions are pin centres in um, x from the die's west edge on the north and south edges and y
from its south edge on the west edge. A bus of eight links (one per cluster or tile) has one
row. Its count gives the links and the pins of each link, its pitch is that between
neighbouring pins of one link, and its link step is the distance from a pin of link i to the
same pin of link i + 1. On the north edge link c lies in the c-th eighth of the edge, 51.84 um
wide. On the south edge tile 2k takes the west half and tile 2k + 1 the east half of
column k, and the step varies a little because the channels do. On the west edge the rows
run from north to south, and buses that follow each other with the same bits share a row.
The supply rows give the centres of the M9 straps, each 1.6 um wide, which run the whole
height of the die (see Bumps and drop).

.. Generated by scripts/lef_pins.py from the LEF of run top-48, macro rfe_top of
   414.720 x 276.480 um. Run the script again rather than editing the table.

===================================  ==============  =====  =======  ==================  ==============  ================
Pins                                 Edge            Layer  Count    Span (um)           Pitch (um)      Link step (um)
===================================  ==============  =====  =======  ==================  ==============  ================
``rec_valid[7:0]``                   north           M5     8 x 1    1.068 to 363.948    -               51.840
``rec_data[1151:0]``                 north           M5     8 x 144  1.308 to 394.236    0.192 to 0.240  51.840
``rec_ready[7:0]``                   north           M5     8 x 1    31.596 to 394.476   -               51.840
``rec_release[7:0]``                 north           M5     8 x 1    31.788 to 394.668   -               51.840
``freq_valid[7:0]``                  north           M5     8 x 1    31.980 to 394.860   -               51.840
``freq_data[191:0]``                 north           M5     8 x 24   32.220 to 399.900   0.192 to 0.240  51.840
``frsp_valid[7:0]``                  north           M5     8 x 1    37.260 to 400.140   -               51.840
``frsp_data[511:0]``                 north           M5     8 x 64   37.452 to 413.580   0.192 to 0.240  51.840
``blk_valid[7:0]``                   south           M5     8 x 1    6.876 to 359.724    -               50.208 to 50.640
``blk_data[767:0]``                  south           M5     8 x 96   7.164 to 388.092    0.288 to 0.336  50.208 to 50.640
``blk_ready[7:0]``                   south           M5     8 x 1    35.532 to 388.380   -               50.208 to 50.640
``attr_valid[7:0]``                  south           M5     8 x 1    35.820 to 388.668   -               50.208 to 50.640
``attr_data[511:0]``                 south           M5     8 x 64   36.108 to 407.580   0.288 to 0.336  50.208 to 50.640
``attr_ready[7:0]``                  south           M5     8 x 1    55.020 to 407.868   -               50.208 to 50.640
``pclk``                             west            M4     1        275.244             -               -
``presetn``                          west            M4     1        274.764             -               -
``paddr[11:0]``                      west            M4     12       269.388 to 274.332  0.432 to 0.480  -
``psel``                             west            M4     1        268.956             -               -
``penable``                          west            M4     1        268.476             -               -
``pwrite``                           west            M4     1        268.044             -               -
``pwdata[31:0], prdata[31:0]``       west            M4     64       239.244 to 267.564  0.432 to 0.480  -
``pready``                           west            M4     1        238.812             -               -
``pslverr``                          west            M4     1        238.332             -               -
``clk``                              west            M4     1        237.900             -               -
``rst_n``                            west            M4     1        237.420             -               -
``scan_en``                          west            M4     1        236.988             -               -
``test_mode``                        west            M4     1        236.556             -               -
``scan_in[61:48], scan_out[61:48]``  west            M4     28       223.932 to 236.076  0.432 to 0.480  -
``scan_in[5:0], scan_out[5:0]``      west            M4     12       218.556 to 223.500  0.432 to 0.480  -
``scan_in[17:12], scan_out[17:12]``  west            M4     12       213.132 to 218.076  0.432 to 0.480  -
``scan_in[29:24], scan_out[29:24]``  west            M4     12       207.756 to 212.700  0.432 to 0.480  -
``scan_in[41:36], scan_out[41:36]``  west            M4     12       202.332 to 207.324  0.432 to 0.480  -
``scan_in[11:6], scan_out[11:6]``    west            M4     12       108.588 to 111.084  0.192 to 0.240  -
``scan_in[23:18], scan_out[23:18]``  west            M4     12       105.804 to 108.348  0.192 to 0.240  -
``scan_in[35:30], scan_out[35:30]``  west            M4     12       103.020 to 105.564  0.192 to 0.240  -
``scan_in[47:42], scan_out[47:42]``  west            M4     12       100.284 to 102.780  0.192 to 0.240  -
VDD                                  north to south  M9     4 x 4    19.000 to 331.000   4.000           100.000
VSS                                  north to south  M9     4 x 4    69.000 to 381.000   4.000           100.000
===================================  ==============  =====  =======  ==================  ==============  ================

.. End of the generated pin table.

Clocks
======

``clk`` runs at 1.1 GHz (909 ps) and ``pclk`` at 100 MHz (10 ns). They are asynchronous to
each other, and both enter on the west edge. The block builds and gates its own trees. Most of
its registers are cleared synchronously, so keep each clock running while its reset is low,
and keep ``clk`` running whenever a bank may still return a beat.

Sign-off's clocks check of run top-48 gives the insertion from each clock pin as the mean
arrival at the block's registers, and the worst distance of a port register from that mean.

=========  ======  =================  ===========================  ===========
Clock      Corner  Mean arrival (ps)  Port registers, worst (ps)   Limit (ps)
=========  ======  =================  ===========================  ===========
``clk``    slow    539.5              32.5                         45.5
``clk``    typ.    409.5              22.7                         45.5
``clk``    fast    335.9              17.3                         45.5
``pclk``   slow    129.9              4.0                          500
``pclk``   typ.    95.1               3.2                          500
``pclk``   fast    75.5               3.5                          500
=========  ======  =================  ===========================  ===========

The limit is 5% of the period. The check covers the 6,416 port registers on ``clk`` and the
232 on ``pclk`` in ``func`` mode, and none is over. The Liberty views give the insertion of
each clock pin as its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

The port budgets below count from the mean arrival, so they hold when your registers at the
other end of each port see the clock edge at the same time as the block's registers do. Your
tree must therefore reach the ``clk`` pin about 540 ps (slow corner) ahead of those registers.
Any difference comes out of the port budget.

Port budgets
============

The block assumes these delays outside each port, taken from ``constraints/rfe_top_func.sdc``.
An input delay is the time from the clock edge at the mean arrival to the data at the pin, and
an output delay is the time that your side needs from the pin to its capturing edge. Every
minimum delay is 0, so the block holds its outputs until the edge, and your logic must hold its
inputs until then as well. The time left inside is the period less the outside delay, the
setup uncertainty of 27 ps and the 18 ps of derate on the insertion.

==========================================================  =====  =====  ============  ===========
Ports                                                       Clock  Dir    Outside (ps)  Inside (ps)
==========================================================  =====  =====  ============  ===========
``rec_valid``, ``rec_data``                                 clk    in     455           409
``rec_ready``                                               clk    out    455           409
``rec_release``                                             clk    out    365           499
``freq_valid``, ``freq_data``                               clk    out    410           454
``frsp_valid``, ``frsp_data``                               clk    in     410           454
``blk_valid``, ``blk_data``, ``attr_valid``, ``attr_data``  clk    out    365           499
``blk_ready``, ``attr_ready``                               clk    in     365           499
``scan_in[60:0]``, ``scan_en``, ``test_mode``               clk    in     365           499
``scan_out[60:0]``                                          clk    out    365           499
``scan_in[61]``, ``scan_out[61]``                           pclk   both   365           9,590
``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``    pclk   in     5,000         4,955
``prdata``, ``pready``, ``pslverr``                         pclk   out    5,000         4,955
==========================================================  =====  =====  ============  ===========

Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R``, and every output to see a load
of 5 fF. With a weaker driver or a larger load, time the block from its Liberty views with your
own. ``rst_n`` and ``presetn`` have no budget, because the block synchronizes both. In
``func`` mode ``scan_en`` and ``test_mode`` must be 0, which the constraints assume.

In ``shift`` mode (``constraints/rfe_top_shift.sdc``) both clocks run at 10 ns, and every port,
the two resets included, has 4,000 ps outside on its own clock.

Resets and configuration
========================

Both resets are asserted asynchronously and released through synchronizers, and no port
accepts a transfer while the logic behind it is in reset.

=========  ============================================  ==========================================
Reset      Effect                                        After the release
=========  ============================================  ==========================================
Power-up   ``rst_n`` and ``presetn`` low together for    The default map (tile (x + 2y) mod 8 owns
           at least two ``pclk`` edges. Clears the       map entry (x, y)) and six beats per
           commit request and the staged configuration   triangle are active and staged.
           as well, even with a commit pending.
Core       ``rst_n`` low alone. Clears every ``clk``     ``rec_ready`` rises within eight ``clk``
           register, loses every record, request, block  cycles after ``rst_n`` rises, once a
           record and beat in flight, and returns the    pending commit has been applied. Commit
           active map and beats to the default.          again if you want the staged map.
           ``rec_ready``, ``rec_release``,
           ``freq_valid``, ``blk_valid`` and
           ``attr_valid`` fall with ``rst_n`` and stay
           low, and responses are ignored. The APB
           registers and a pending commit are kept,
           and ``COMMIT`` reads 1 until the commit has
           been applied after the reset.
APB        ``presetn`` low alone. Holds ``pready`` low   ``pready`` rises at the third ``pclk``
           and clears the APB registers, but a launched  edge after ``presetn`` rises (the fourth
           commit keeps its staged map and completes in  when the synchronizer resolves late), and
           full. The core runs on.                       a transfer in the first cycle after it
                                                         completes normally.
=========  ============================================  ==========================================

Use the power-up reset at power-up, because only it clears the commit request, which could
otherwise power up high and commit an unknown map. The testbench holds both resets low for four
``pclk`` cycles, releases ``presetn`` first and ``rst_n`` three ``clk`` cycles later. It holds
a core reset alone for six or seven ``clk`` cycles and an APB reset alone for three ``pclk``
cycles. A core reset of any length acts in full, because each reset synchronizer clears both
of its flops as soon as ``rst_n`` falls and releases at the second ``clk`` edge after it rises.
Reset the clusters' links and the fine rasterizers with a core reset, because it loses what is
in flight.

To run another configuration, write ``MAP0`` to ``MAP5`` and ``BEATS``, write 1 to
``COMMIT``, and poll ``COMMIT`` until it reads 0, which takes at most eight ``pclk`` cycles.
``ACTIVE_BEATS`` then shows the committed beat count. Commit only while ``STATUS.idle`` reads 1
and no cluster sends records.

Clusters and banks
==================

The clusters and their banks must keep these rules. The block checks only the bank timing.

- Write beat k of slot s into bank (s + k) mod 8 before sending the slot's record.
- End every batch with a record that has ``eob`` set. A cluster that stops in mid-batch holds
  every tile that reaches it, and so the whole array.
- Give each record a box in screen tiles that covers its triangle, and write its reserved bits
  (143 to 137) as zero. The block clips the triangle to the box.
- Hold ``rec_valid`` and ``rec_data`` until the transfer, once ``rec_valid`` is high.
- Serve bank b on port b with a latency of exactly ``BANK_LATENCY`` cycles (2 as built), one
  response per request, in order, with no ready. A request may arrive in every cycle. A
  missing or extra response sets ``STATUS.bank_error``.

Reusing an attribute slot
-------------------------

A cluster may rewrite the slots of a batch only after ``rec_release`` has pulsed for that
batch. ``rec_release[c]`` is a one-cycle pulse, once for each batch of cluster c and in batch
order, so the n-th pulse after a core reset releases the cluster's n-th batch. Two pulses of
one cluster have at least one low cycle between them. The pulse comes once every tile has
passed the batch's end and finished every record of it that it took, so no request for a slot
of the batch appears on any ``freq_`` port after it. A batch that no tile took is released
once every tile has skipped its end. A slot rewritten before its release may give a tile
either the old beat or the new one.

A core reset sends no release for a batch that was not released before it. Treat every slot
of such a batch as free once ``rst_n`` is low. A cluster may wait for the release of one batch
before it sends the next, which cannot deadlock, because a release does not depend on later
batches.

Fine rasterizers
================

Each tile sends block records and attribute beats on two separate links, each in triangle
order. Every triangle ends with one block record marked ``last`` and owns the number of beats
in its ``beats`` field, so you pair beats with triangles by counting. The two links are not
ordered against each other, so buffer one against the other. A ready held low stalls that
tile, and through the tokens it can hold every tile once the others reach the stalled tile's
cluster.

Test mode and scan
==================

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. Every
clock gate is held open by its test enable, the reset synchronizers are bypassed so that the
tester drives the resets straight to the registers, and every chain shifts one bit per edge of
its clock. Return to ``func`` mode through a power-up reset. The constraints cover the ``func``
and ``shift`` modes only, so a capture cycle (``scan_en`` 0 and ``test_mode`` 1) has no timing
of its own.

The block has 62 chains, each from ``scan_in[i]`` to ``scan_out[i]``. The lengths below come
from the scan reports of the tile's layout (tile-15) and of the top's (top-48).

=================  ===========================================  ======  ================
Bits               Chains                                       Clock   Length (flops)
=================  ===========================================  ======  ================
``[6t+5:6t]``      six chains of tile t, for t from 0 to 7      clk     969, 969, 970,
                                                                        969, 969, 970
``[60:48]``        thirteen chains of the top                   clk     940, and 941 on
                                                                        bits 54 and 60
``[61]``           the APB slave and the staged configuration   pclk    245
=================  ===========================================  ======  ================

That is 58,995 flops. A full load takes 970 shift cycles, 9.7 us at 100 MHz. The scan pins
of the top and of the north row of tiles sit at the north end of the west edge, and those of
the south row beside the channel between the rows (see Pins). In the routed netlists of
top-48 and tile-15 all 62 chains shift their length in simulation (``make scan-sim-top``).

Bumps and drop
==============

The package fixes the bump map, and the drop analysis assumes it:

- VDD and VSS bumps lie on a 50 um grid starting at (25, 25) um from the die's lower left
  corner, 8 columns (x = 25 to 375 um) by 5 rows (y = 25 to 225 um).
- Column i carries VDD for even i and VSS for odd i, which gives 20 bumps of each rail.
- A square landing pad of 16 um over each bump lands on four M9 straps of its own rail, 1.6 um
  wide at a 4 um pitch and centred on the column. These straps are the block's supply pins.
- The bumps are the only feed points. Sign-off feeds each as 16 points on its straps within
  the pad (``signoff/rfe_top.bumps.toml``), and the project's drop check feeds the straps under
  the whole pad.

The bump settings are ``TOP_BUMP_PITCH``, ``TOP_BUMP_ORIGIN`` and ``TOP_BUMP_PAD`` in
``flow/rfe_top/config.mk``. If the package gives another grid, offset or pad, the power grid
and the drop analysis must be run again. Each tile placement has one bump column of each rail
over it, at offsets that differ by up to 2.4 um between the placements.

The limit is 3% of VDD per rail at 1.25 times peak-load power, in every tile placement and at
the top. Static drop scales with current, so that is 2.4% at peak-load power, shared as 1.8%
for the top (bumps to tile pins) and 0.6% for the tile. The drop at each placement is judged
on the project's drop check (``make ir-check``). It analyzes the top from the bumps with each
tile copy drawing its peak-run power spread along its M6 pins, takes the top's worst drop over
that copy's pins, and adds the copy's own worst drop, from an analysis of the copy alone fed at
its pins. The table below was printed by ``scripts/ir_maps.py`` (``make ir-maps``) from the
drop check of release 1.1, on the routed netlists of top-48 and tile-15 at the peak run's
140.45 mW and 0.70 V. The top row of each rail is the top's worst cell outside the tiles.

.. Drop table: from scripts/ir_maps.py on the drop check of top-48 with tile-15. Replace the
   whole table with the one of a later run.

==========  ====  =======  =======  =======  ======  ========  =======  =====
Placement   Rail  Top mV   Tile mV  Sum mV   Sum %   1.25x mV  1.25x %  Limit
==========  ====  =======  =======  =======  ======  ========  =======  =====
u_tile0     VDD   3.11     2.34     5.45     0.779   6.81      0.973    met
u_tile1     VDD   3.13     2.34     5.47     0.782   6.84      0.977    met
u_tile2     VDD   3.26     2.34     5.60     0.800   7.00      1.000    met
u_tile3     VDD   3.29     2.34     5.62     0.803   7.03      1.004    met
u_tile4     VDD   3.25     2.34     5.59     0.799   6.99      0.998    met
u_tile5     VDD   3.28     2.34     5.62     0.802   7.02      1.003    met
u_tile6     VDD   6.80     2.34     9.14     1.305   11.42     1.631    met
u_tile7     VDD   6.81     2.34     9.15     1.307   11.44     1.634    met
top         VDD   12.16    -        12.16    1.738   15.20     2.172    met
u_tile0     VSS   4.50     2.33     6.84     0.977   8.55      1.221    met
u_tile1     VSS   4.39     2.33     6.73     0.961   8.41      1.202    met
u_tile2     VSS   3.51     2.33     5.85     0.835   7.31      1.044    met
u_tile3     VSS   3.37     2.33     5.71     0.815   7.13      1.019    met
u_tile4     VSS   2.98     2.33     5.32     0.760   6.65      0.950    met
u_tile5     VSS   2.84     2.33     5.17     0.739   6.46      0.924    met
u_tile6     VSS   2.89     2.33     5.22     0.746   6.53      0.933    met
u_tile7     VSS   2.74     2.33     5.08     0.725   6.34      0.906    met
top         VSS   11.79    -        11.79    1.684   14.73     2.105    met
==========  ====  =======  =======  =======  ======  ========  =======  =====

.. End of the drop table.

Every placement holds the limit, the worst being ``u_tile7`` on VDD at 1.307% (1.634% at 1.25
times peak power). The top's own worst points drop 1.738% on VDD and 1.684% on VSS, within
the top's 1.8% share. The maps of each rail are ``runs/img/ir_rfe_top_VDD_top48.png`` and
its neighbours, drawn by the same script from the same analyses.

Sign-off's ir check is a different figure. It judges each level alone against its share, at
sign-off's own power of 138.98 mW: the top's worst point 1.571% on VDD and 1.572% on VSS (run
top-48), the tile's 0.268% and 0.253% (tile-15). Its top-level analysis draws each copy's
whole current at one node in the middle of the copy, reached along the copy's own M6 pins, so
its figure at a copy (9.98 mV at ``u_tile6`` on VDD, against 6.80 mV at the worst pin in the
drop check) is not the drop at the copy's pins and must not be added to the tile's own drop.
*Broadbill-RFE specification*, section Static drop, gives the breakdown.

Power
=====

Power is standard-cell power at the typical corner, from gate-level activity of the routed
netlists with their parasitics. Peak load is one-block triangles streaming back to back while
every tile fetches each cycle (``+test=peak``), counted over the run's steady window from
571.3 to 1036.7 ns. The sustained workload spreads small triangles over the screen and the
banks (``+test=sustained``), and idle has no records in flight with both clocks running
(``+test=idle``).

===========  =================  ===============  ============  =================================
Workload     Top's cells (mW)   Each tile (mW)   Total (mW)    Source
===========  =================  ===============  ============  =================================
Peak         32.48              13.31            138.98        sign-off's power check of top-48
                                                               over the peak window, with
                                                               tile-15
Sustained    31.79              9.91 to 10.74    114.10        ``make power-check`` on top-48
                                                               and tile-15
Idle         2.162              0.244 to 0.267   4.226         ``make power-check`` on top-48
                                                               and tile-15
===========  =================  ===============  ============  =================================

Idle is 3.7% of sustained power, against a limit of 15%. Every instance was annotated in the
sustained and idle runs, and every pin in sign-off's peak analysis. Sign-off takes its activity
from a simulation without cell delays, so its peak figure leaves out glitch power.

What is not signed off
======================

Release 1.1 is the layout of commit e06341f, built from an empty build folder by ``make
signoff`` (runs tile-15 and top-48) and signed off for release on that build (tile-16 and
top-49); its record is ``runs/release.rst``. Both levels pass sign-off, flat timing of the two
passes, and the hand-off views read back within 1.7 ps of flat timing (``make
handoff-check``). The block is nevertheless not signed off, because one of the project's own
checks fails:

- The strip's crossings. The wires that cross the north strip use 62.1% of its horizontal
  tracks at the centre cut and 72.2% at the most crowded cut, against a bound of 60%
  (top-48). Three attempts did not meet it. The top routes with no violation nonetheless.

The tile's routed utilization is 60.0% of its core after the clock tree and 468 hold buffers
(57.7% placed, which the 58% +/- 2 target judges).

Release 1.1 also predates three changes at the ports, which the reset and status rules of this
document describe. In its layout a commit that is pending when ``rst_n`` falls can be lost
while ``COMMIT`` reads 0 after the reset, ``rec_ready``, ``rec_release``, ``freq_valid``,
``blk_valid`` and ``attr_valid`` stay high until the first ``clk`` edge after ``rst_n`` falls,
and a read of ``ACTIVE_BEATS`` can return a mix of the old and new count for one ``pclk``
cycle after a commit or a core reset. With release 1.1, ignore the five outputs at the first
``clk`` edge after ``rst_n`` falls, wait for ``COMMIT`` to read 0 before a core reset, and read
``ACTIVE_BEATS`` until two reads agree.
The layout of commit cd78c28 (runs tile-21 and top-61) has the three changes; its
release runs and hand-off views have not been made.
