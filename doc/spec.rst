==============================
Broadbill-RFE specification
==============================

Broadbill-RFE is the sort-middle raster front end of a discrete GPU. Eight geometry clusters
send primitive records into it, and eight raster tiles take them out again. Each tile
rasterizes the screen tiles that it owns into 8 x 8 pixel blocks and feeds its own fine
rasterizer with block records and attribute beats. Attributes stay in the clusters' SRAM
banks outside the block, and each tile fetches the attributes of its triangles by index.

The block is built in ASAP7 at 1.1 GHz as two levels. ``rfe_tile`` is one hardened design
that is placed eight times. ``rfe_top`` holds the distribution stage, the record crossbar,
the fetch crossbars, the APB registers and the eight tile instances. What you see at the
ports and registers is specified in *Broadbill-RFE interface*, which is the reference for
verification. This document gives the structure, the timing, the floorplan and the budgets
behind it.

Data flow
=========

A record enters on its cluster link into a 4-entry buffer at the north edge, which is also
the link's input register. As the record is captured, its bounding box is reduced to a column
mask and a row mask of the ownership map. In the next cycle the distribution stage of that
cluster tests the masks against the map, and the crossbar control in the middle of the strip
stores the result as the record's 8-bit pending mask. The control offers the oldest record of
each cluster to every tile whose bit is set. A tile takes records only from the cluster that
its token names, and the record retires when its mask is empty. The tile's column then loads
the record from the cluster's buffer into its output register and sends it to the tile.

Inside a tile the record goes into the 4-entry record queue, then through triangle setup
(three edge equations, signed area and facing), and then to the coarse rasterizer. Setup
also computes the triangle's own box in blocks from its vertices and clips it to the
record's screen-tile box. The coarse rasterizer walks the blocks of that box that lie in
screen tiles owned by this tile and tests ``EVALUATORS`` blocks per cycle against the three
edges. Covered blocks leave through a block FIFO on the block link, one record per cycle.

In parallel the fetch unit sends one request per attribute beat and allocates an entry of
the 8-entry attribute return buffer for each. A request crosses the request crossbar to the
bank that holds the beat, and the beat returns through the response crossbar straight into
its entry. The buffer drains the beats in triangle order onto the attribute link.

The crossbars' control sits in the middle of the north strip, and the data stays at its ends.
Every loop that closes within one cycle therefore reaches any cluster or tile column in half
the strip's length, and no such loop crosses the strip twice.

Units
=====

=====  =========================  ===============================================================
Level  Unit                       Function
=====  =========================  ===============================================================
top    ``rfe_apb_regs``           APB slave on ``pclk``: staged map, beats, commit, status
top    ``rfe_cfg_cdc``            commit handshake into the ``clk`` domain, a copy of the active
                                  map for each half of the strip, active beats
top    ``rfe_column_cfg`` (x4)    each column's two 64-bit masks, expanded from the active map
top    ``rfe_link_in`` (x8)       cluster link buffer of 4 entries, the input register, box
                                  reduced to column and row masks at capture, head register
top    ``rfe_distribute`` (x8)    destination test of the masks against the map, one copy per
                                  cluster beside the crossbar control
top    ``rfe_record_xbar``        per tile column: select register, 8:1 choice of cluster
                                  heads, output register, count of the queue's 4 credits
top    ``rfe_record_control``     tokens, 5 credits per tile, take and skip decisions
top    ``rfe_pending`` (x8)       mirror of a link buffer's valid, eob, destination and pending
                                  bits, retire
top    ``rfe_release``            batch markers, finished batches, ``rec_release``
top    ``rfe_fetch_arbiter``      mirror of the bank of every request FIFO entry, round-robin
                                  arbiter per bank
top    ``rfe_fetch_xbar``         data of the 5-entry request FIFO per tile with a head register, bank port
                                  registers, tag delay lines, response registers with a
                                  one-hot tile select, per-tile response registers
tile   ``rfe_record_queue``       4 entries, credit return to the top
tile   ``rfe_setup``              edge coefficients, signed area, facing, cull, block box
tile   ``rfe_coarse``             block walker, block FIFO, ``EVALUATORS`` x ``rfe_block_eval``
tile   ``rfe_fetch``              request sequencer, request register with the request's bank,
                                  request credits
tile   ``rfe_attr_buffer``        8-entry return buffer, allocated and drained in order, written
                                  from the ``frsp_`` port, with a bypass for the oldest entry
tile   ``rfe_link_out`` (x2)      block and attribute link output registers with skid buffers
both   ``rfe_clock_gate``,        wrappers for the ICG cell, the two-flop synchronizer and the
       ``rfe_sync``,              reset synchronizer
       ``rfe_reset_sync``
=====  =========================  ===============================================================

``rfe_record_control`` holds the eight ``rfe_pending`` mirrors and ``rfe_release``, and sits
inside ``rfe_record_xbar``. ``rfe_fetch_arbiter`` sits inside ``rfe_fetch_xbar``.

``EVALUATORS`` is the sizing parameter of ``rfe_tile`` (planned 2, range 1 to 3). It is set
inside the tile, because the top instantiates the tile with no parameter override. It is 3,
which comes nearest to the planned 26,000 cells (see Size and throughput).
``BANK_LATENCY`` (L below) is a parameter of ``rfe_top`` with a default of 2. The design is
correct for any L of 1 or more, and its throughput figures hold at L = 2.

Distribution protocol and API order
===================================

API order is kept by a token per tile. Every tile visits the clusters in the same order,
0 to 7 and then 0 again, and takes records only from the head of the cluster that its token
names. It stays on that cluster until it passes the cluster's end-of-batch record. Because
every tile moves in the same cyclic order, the tile that is furthest behind always finds its
own cluster's head waiting for it, so the crossbar cannot deadlock.

A record that ends no batch gets its destination set as pending mask. If the set is empty
(an empty box), the record is dropped and never offered. An end-of-batch record starts with
all eight pending bits set, whatever it covers. A tile that is a destination takes it. Every
other tile skips it, which clears its bit and advances its token without sending it anything.
This rule lets a tile that is held back by back-pressure still see the end of every batch in
order.

A tile takes a record when its token names the cluster, its bit is set, it is a destination
and it holds a record credit. The control decides from registered state only: the token, the
pending bits, the credit counter with the credit returning in the same cycle, and the batch
markers. Several destinations can take the same head in the same cycle.
The top sustains one record per cycle on each cluster link. Since all tiles work through one
cluster's batch at a time, the array as a whole takes at most one record per cycle, whatever
the crossbar. The sustained workload needs about 0.67.

Release
-------

A cluster may rewrite the attribute slots of a batch only after ``rec_release`` pulses for
that batch. The top pulses ``rec_release[c]`` once per batch of cluster c, in batch order,
when every tile has passed the batch's end-of-batch record and finished every record of the
batch that it took. A record is finished when its triangle's last block record has entered
the block link's output stage and its last attribute beat has entered the attribute link's
output stage, whichever comes later. The tile signals this by one ``rec_done`` pulse per
triangle. This closes the gap between the link handshake, which frees the record, and the
fetch, which reads the slot many cycles later. The walker latches the ownership mask when a
triangle's walk starts, so a finished triangle depends on no later configuration. Setup trims
a small box with the mask a few cycles earlier, which is why a commit is allowed only while
the block is idle.

For each tile the top counts the records taken and the records finished, and keeps a FIFO of
four batch markers. A marker holds the end-of-batch record's cluster and the tile's taken
count including that record, because the take and the marker are written at the same edge.
It retires once the finished count has reached that value. A marker that held the count
before the edge would miss the end-of-batch record itself, and the release would come early
(see Protocol model). A tile may not take or skip an end-of-batch record while its marker
FIFO is full. This back-pressure is part of the protocol. For each cluster the top counts,
per tile, the batches finished but not yet released, and pulses the release when all eight
counts are nonzero. The release is decided from registered counts, and at the earliest the
pulse is on ``rec_release`` five cycles after the last ``rec_done`` pulse of the batch.

Attribute layout and fetch
==========================

Beat k of slot s lives in bank (s + k) mod 8, and bank b is served on cluster port b of the
``freq_`` and ``frsp_`` links. The requirements fix the eight banks, the index and the
round-robin arbitration and leave the placement of a triangle's beats open, so the clusters
must write attributes to this layout. It spreads a triangle's beats over the banks, and a
tile's successive requests go to successive banks. With all beats of a triangle in one bank,
the tiles that fetch the same triangle would queue on that bank and the array would fall
short of 4 beats per cycle. The sustained run measures the figure with this layout.

For each triangle the fetch unit requests beats 0 to n - 1 in order, one per cycle, where n
is the beat count (1 to 8) that the tile held when the record left its queue. Each request
needs a request credit and a free return-buffer entry. A bank port takes a request in any
cycle, has no ready, and returns exactly one beat per request, in order, exactly L cycles
later. The top therefore keeps a tag delay line per bank with the tile and return-buffer
entry of each granted request.

The tile sends the request's bank, (slot + beat) mod 8, on ``freq_bank`` beside the request,
from a register of its own. The top's arbiters then need no adder behind their long input
wires. They work on a mirror of the banks of every request FIFO entry in the middle of the
strip, and only the pop crosses back to each FIFO and the grant to each bank port.

Triangle setup and the block record
===================================

Setup forms the edge functions of the edges (v0, v1), (v1, v2) and (v2, v0) in 1/16 pixel
units and their sum D, the doubled signed area. A triangle with D = 0 is culled. One with
D < 0 is back-facing, and its edge functions are negated so that the inside is where all
three are at least zero. A block of 128 x 128 units is covered when every edge function is
at least zero at the block's corner that maximizes it. An edge accepts the whole block when
it is at least zero at the corner that minimizes it.

Every triangle that a tile takes ends with exactly one block record marked ``last``. When no
block is covered (a culled triangle, or a box that falls in no owned screen tile), that
record is an empty one. The triangle also owns exactly the number of attribute beats named
in its block records, and both streams keep the tile's take order. The fine rasterizer can
therefore pair beats with triangles by counting, whatever the triangle covers.

Pipelines and loops
===================

Edges are rising ``clk`` edges, counted from the first event of each table. The fetch round
trip is five cycles plus the bank time L, within the required seven cycles excluding bank
time. It has no spare stage, because a route that needed a repeater stage would need one in
each direction and would also lengthen both credit loops.

=======  ======================================================================  =====
Edge     Register                                                                Level
=======  ======================================================================  =====
0        request register, return-buffer entry allocated                         tile
1        request FIFO entry                                                      top
2        bank request register, after arbitration and grant mux, on ``freq_``    top
3 + L    response register, captures ``frsp_``                                   top
4 + L    per-tile response register, after tag and demux                         top
5 + L    return-buffer entry written from the tile's ``frsp_`` port              tile
=======  ======================================================================  =====

The bank sees ``freq_valid`` in the cycle after edge 2 and drives ``frsp_valid`` L cycles
later, in the cycle before edge 3 + L. Because every bank has the same latency and a tile's
requests leave its FIFO in order, one tile's responses come back in request order and at most
one per cycle.

At L = 2 a return-buffer entry lives at most eight cycles:

=====  ===================================================================================
Edge   Entry e
=====  ===================================================================================
0      allocated to the request that loads the request register
7      written from the ``frsp_`` port, or moved at once into the attribute link's output
       registers through the bypass when it is the oldest entry
8      moved into the output registers at the latest, and allocated again at this edge
=====  ===================================================================================

Eight entries therefore sustain one request per cycle in each tile. At L = 3 an entry lives
nine cycles and a tile sustains 8/9 of a request per cycle.

A record moves from the cluster link to a tile in four cycles:

=====  ==========================================================================  ===============
Edge   Register                                                                    Place
=====  ==========================================================================  ===============
0      link buffer entry, and the box's column and row masks                       cluster slice
1      pending mirror entry, after the destination test against the map            middle
2      decision: select register of each taking column, token, credit, pending     middle, column
       bits, and the retire register when the mask empties
3      output register and ``rec_valid``, the link buffer's entry freed             column, cluster
4      record queue entry                                                          tile
=====  ==========================================================================  ===============

The link buffer holds a record from edge 0 to edge 3, so four entries and a registered
``rec_ready`` sustain one record per cycle. The control offers a cluster's next record in the
cycle after the previous one retires.

Two loops count record credits. The column holds the tile's four queue credits and adds the
returning credit in the same cycle in which it decides to send:

=====  ================================================  ========================================
Edge   Column                                            Tile
=====  ================================================  ========================================
0      ``rec_valid`` loads, queue credit spent
1                                                        queue entry captures the record
2                                                        setup takes the entry, ``rec_credit`` set
3      ``rec_valid`` loads with that credit
=====  ================================================  ========================================

This loop is three cycles, and four credits sustain one record per cycle with one to spare.
The column registers the returning credit and passes it on to the control, which holds five
credits per tile, one for each queue entry and one for a record held in the output register:

=====  =====================================================================================
Edge   Event
=====  =====================================================================================
0      control decides to take, credit spent
1      output register loads and ``rec_valid`` rises
2      queue entry captures the record
3      setup takes the entry, ``rec_credit`` set
4      column registers the credit for the control
5      control decides with that credit
=====  =====================================================================================

This loop is five cycles, and five credits sustain one record per cycle with none to spare. A
record that finds the queue full waits in the output register, and no second record arrives
behind it, because the control's five credits cover exactly the queue and that register.

A request credit goes round this loop, unchanged by the position of the arbiters:

=====  ================================================  ========================================
Edge   Top                                               Tile
=====  ================================================  ========================================
0                                                        request register loads, credit spent
1      request FIFO captures the request
2      FIFO pops into the bank request register,
       ``freq_credit`` set
3                                                        credit register captures the credit
4                                                        request register loads with that credit
=====  ================================================  ========================================

The request credit loop is four cycles, so the request FIFO has five entries, one more than
the loop. The spare entry absorbs a cycle of bank contention without a gap in the requests.

In the tile, setup has four register stages (record, products, sums, corner offsets) and
advances one record per cycle. The walker visits ``EVALUATORS`` blocks per cycle, and two
evaluation stages follow it before the block FIFO. A one-block triangle takes one walker
cycle, so one-block triangles stream through a tile at one per cycle.

Configuration and commit
========================

Software writes the staged map and beat count over APB and then launches a commit. A
four-phase request and acknowledge carries it into the ``clk`` domain. The ``pclk`` side
holds the request high with the staged values stable. The ``clk`` side copies them into the
active configuration and raises the acknowledge, and each side drops its signal when it sees
the other's. A core reset clears the acknowledge and the active configuration, so a commit
that is pending when it comes is applied again after it. The ``pclk`` side raises the request
again and holds it through the reset and for two edges after its copy of the reset releases,
and the ``clk`` side applies the commit at the end of its wait after the reset from a
synchronized copy of the pending bit, even before the raised request has passed its own
synchronizer. The commit stays pending until an apply after the reset is acknowledged. The active 192-bit map is held twice, once in each half of the strip, and both
copies load from the staged map at the same edge, so they never differ and the commit takes
no longer than with one copy. The west copy serves the distribution stages of clusters 0 to 3
and columns 0 and 1, the east copy clusters 4 to 7 and columns 2 and 3. The staged map
therefore crosses the middle of the strip once, from the staged words' flops, and each tile
column expands its two tiles' 64-bit masks locally into registers that drive the tiles'
``cfg_`` ports.

Software commits only while the status register shows the block idle. A commit made while
traffic flows takes effect between two records of the distribution. Records already tested
keep their pending masks, and a tile walks each triangle with the mask that it held when the
walk started.

Clocks, resets and modes
========================

=========  ===================  =========  ==========================================
Clock      ``func``             ``shift``  Use
=========  ===================  =========  ==========================================
``clk``    1.1 GHz (909 ps)     100 MHz    every register but the APB slave
``pclk``   100 MHz              100 MHz    APB slave, asynchronous to ``clk``
=========  ===================  =========  ==========================================

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, every clock gate is held open by its
test enable, and the reset synchronizers are bypassed. In ``func`` mode both pins are 0 by
case analysis. Each tile has six scan chains and the top fourteen, of which thirteen shift on ``clk``
and the last on ``pclk``. Scan is inserted during layout, and the RTL ties the scan outputs
low.

Resets
------

``rst_n`` is asserted asynchronously and released through a synchronizer at the top and in
each tile. ``presetn`` does the same for the APB domain. ASAP7's scan flops have no
asynchronous reset, so every other register resets synchronously, and its clock must run
during reset. Every clock gate is open while its domain is in reset.

A core reset alone clears every ``clk`` register, returns the active map and beat count to
their defaults, holds ``rec_ready``, ``rec_release``, ``freq_valid``, ``blk_valid`` and
``attr_valid`` low, and ignores responses. Each of those five outputs is its register ANDed
with the synchronized reset, which falls with ``rst_n``, so none stays high until the edge
that clears the logic behind it. After it ``rec_ready`` stays low until the ``clk`` side has sampled
the commit request again and applied any pending commit, so no record is distributed under a
map that is about to change. This wait also covers the one cycle by which the top's and a
tile's synchronizers may release apart.

An APB reset alone clears the APB slave's registers and keeps ``pready`` low until its
synchronized release. It never touches the commit request or the acknowledge synchronizer,
and it clears the staged configuration only while no commit is pending, so a launched commit
always completes in full and the active map is never torn.

The power-up reset is both resets asserted together. Only it clears the commit request, and
it clears the staged configuration even with a commit pending. Without it the request could power up high and commit an unknown
staged map.

In test mode each reset synchronizer passes its reset input straight through. Its output is
the released flop ORed with ``test_mode`` AND the reset input. The released flop can be high
only while the reset input is, so the output equals the reset input in test mode, and in
functional mode ``test_mode`` alone blocks the raw reset. A multiplexer would do the same
logically, but synthesis can build it with a consensus term through which the raw reset
reaches the registers in functional mode.

Clock gating
------------

Each tile has a root clock gate beside its clock pin that closes when the tile holds no
work. Its enable is the tile's registered busy state, ORed with the ``rec_valid`` port, a
register that covers the edge after an arrival, and the tile's synchronized reset.
``rec_valid`` comes straight from a top flop, so the gated edge that captures an arriving
record is already open. The tile's reset synchronizer and its ``cfg_`` registers sit on the
ungated clock, so a tile leaves reset and takes a new configuration while idle. The top gates
each cluster link, the record crossbar and the fetch crossbar the same way and counts
outstanding credits and tags as work. The fetch crossbar's gate also opens for any tile's
``freq_valid`` port. This is what meets the idle power limit.

Clock insertion
---------------

The insertion target is 350 ps from the ``clk`` port to any register at the slow corner. Of
this, at most 245 ps lie in a tile's tree below its root gate, and the rest in the gate and
the top's tree up to the tile clock pins. The top's tree
balances its own registers to the tiles' internal arrival, as the tiles' Liberty views give
it. Port budgets count from the mean clock arrival at the registers, so a balanced insertion
cancels out of them. What remains is the 5% derate on the insertion, 0.05 x 350 = 17.5 ps,
which every port budget below carries as 18 ps.

The root gate's enable is the one path where the insertion does not cancel. A top flop that
is balanced to the tile's registers launches ``rec_valid`` as late as the tile's registers see
the edge, while the gate's own clock pin sees it earlier by the tree below the gate. The
enable must reach the gate before the next edge at that pin. It is timed as a gating check
against the gate's early clock.

==============================================================================  =======
Gating check of the tile's root gate                                            ps
==============================================================================  =======
Period                                                                          909
Top flop and route to the tile's ``rec_valid`` pin (the tile's input budget)    -300
Lead of the gate's clock over the tile's registers, at most                     -245
**Left in the tile, from its pin to the gate's enable pin**                     **364**
of which enable setup of ``ICGx1_ASAP7_75t_R`` at the slow corner               80
of which setup uncertainty                                                      27
of which route from the pin and the OR gate                                     257
==============================================================================  =======

The top's cluster-link gates also take ``rec_valid`` straight from the input port. That
gating check leaves 909 - 455 - 80 - 27 - 18 = 329 ps for the insertion between the gate and
the link's registers and for the route from the pin. The floorplan keeps each link's gate
within 100 ps of tree ahead of its registers, which leaves 229 ps for the route. The fetch
crossbar's gate takes the tiles' ``freq_valid`` outputs in the same way, within the top's
545 ps share of those paths.

The trees are built of low-threshold buffers at both levels, and the top's of its own gates
and buffers down to the tiles' clock pins. The tile's root gate is moved under its clock pin
before the tree is built. The routed figures are these.

=======================================================  ======================  =========
Figure                                                   Value                   Run
=======================================================  ======================  =========
Tile root gate to clock pin                              1.55 um                 tile-8
Tile insertion below the pin, slow corner, routed        249.5 to 265.4 ps       tile-8
Tile skew (sign-off)                                     18.1 ps                 tile-8
Tile mean arrival (sign-off, SS / TT / FF)               232 / 168 / 132 ps      tile-8
Gating check of the tile's root gate, setup / hold       +126.0 / +176.4 ps      tile-8
Top ``clk`` tree, built (tiles' pins to top registers)   233.3 to 495.9 ps       top-26
Top ``pclk`` tree, built                                 148.2 to 167.8 ps       top-26
Top ``clk`` registers, flat timing, slow corner          443.0 to 513.0 ps       top-32
Top port registers from their mean (sign-off, SS)        36.7 ps at most         top-32
Top clock gates given the ICGx3 drive (64 registers up)  43 of 434               top-32
=======================================================  ======================  =========

The tile's insertion came out 5 to 20 ps over the 245 ps share, and the gating check of its
root gate still holds 126 ps. The top's registers sit at about 480 ps, balanced to the tiles'
pins plus their internal arrival. The tiles' views give the internal arrival at the slow
corner as 237 to 281 ps.

Floorplan
=========

The die is 3:2, with the tiles in two rows of four under a strip of top logic. The figures
below come from the tile's placement run tile-3 and the top's placement run top-2.

Tile side
---------

=====================================================  ==========================================
Figure                                                 Value
=====================================================  ==========================================
Cells after synthesis, ``EVALUATORS`` = 3              23,776, of them 5,812 registers (tile-3)
Core utilization at sizing                             56%, before taps and repair buffers
Side                                                   89.64 um (332 rows of 0.27 um)
Placed instances                                       26,320, of them 1,137 taps (tile-3)
Utilization after placement                            57.9% (tile-3)
=====================================================  ==========================================

The core is sized at 56% so that the tile lands at the specification's 58% once taps and
repair buffers are placed. Sized at 58%, the first placement (tile-1) ended at 60%.

Die and channels
----------------

The array is four tiles wide with five channels, between the tiles and at the east and west
ends. The floorplan script takes the width nearest to four tiles and five 11 um channels on
the site and M5 grids, sets the height to two thirds of it, and shares the rest of the width
among the channels. A channel of about 8 um separates the rows and a margin of about 6 um lies
below the south row, and the strip above the north row takes the rest of the height. Until
release 1.1 the channel between the rows was 11 um and the margin 10 um, and the strip was
75.33 um tall (see Crossings of the split strip).

=============  ============================================================
Figure         Value
=============  ============================================================
Die width      414.72 um
Die height     276.48 um (3:2)
Channels       10.75 to 11.18 um between columns and at the ends, 7.83 um
               between the rows, against the limit of 12 um
Rows           south row from y = 5.94 um, north row from y = 103.68 um
North strip    from y = 193.59 um, 82.89 um tall
=============  ============================================================

=======  ========  ============  ============
Column   x (um)    North tile    South tile
=======  ========  ============  ============
0        11.232    ``u_tile0``   ``u_tile1``
1        111.888   ``u_tile2``   ``u_tile3``
2        212.976   ``u_tile4``   ``u_tile5``
3        313.632   ``u_tile6``   ``u_tile7``
=======  ========  ============  ============

Every tile has orientation R0. Tiles are numbered by column, so tile 2k is the north tile of
column k and tile 2k + 1 the south one.

North strip
-----------

In the strip the pins and logic of each cluster sit together in cluster order from west to
east, each in a slice of 414.72 / 8 = 51.84 um. The link buffers of a cluster lie in a band
under its own pins along the north edge of the strip. Each tile column's output registers,
request FIFO ports and response registers lie in a band above that column. The crossbars'
control (``rfe_record_control``, ``rfe_distribute`` and ``rfe_fetch_arbiter``) lies in a guide
of 110 x 24 um in the middle of the strip, halfway between the clusters at its two ends, so
that each decision reaches any cluster or column in half the strip. The guide is split at the
centre cut by what each part serves. A cluster's pending masks, release counts and
distribution stage, a bank's arbiter and the west or east map copy stand on the side of
their cluster, bank or half, and a tile's token, credits, batch markers and request FIFO
mirror on the side of its column. APB, configuration and reset logic sit at the west end.
Placement is timing driven.

The first placement spread the control along the strip. Its loops from a cluster's head to
each tile column and back, and from each request FIFO to each bank arbiter and back, crossed
the strip twice within one cycle, and the clock of 909 ps was missed by 1.89 to 2.6 ns
(top-1). The restructured top moved the control to the middle and left only registered
signals on the long wires. The heads of the link buffers and request FIFOs are registers of
their own, loaded with what the entry select gives after each edge, with the control's retire
or pop as the last select, so that a head crosses the strip from a flop (top-7).

The strip's height is set by the wires that cross it. The floorplan script counts the nets
that cross each vertical cut between the tile columns, at the floorplan from the guides and
again after global placement, against a bound of 60% of the horizontal tracks on M2, M4 and
M6. Power straps on M4 or M6 in the strip come off the track count.

======  ========================================
Layer   Horizontal tracks across 72.36 um (top-2)
======  ========================================
M2      1,611
M4      1,507
M6      1,131
Total   4,249
======  ========================================

=================================================  ================  ==========  ======
Count                                              Worst cut         Crossings   Share
=================================================  ================  ==========  ======
First floorplan, control along the strip (top-1)   columns 0 and 1   3,451       81.9%
Restructured, floorplan estimate (top-2)           columns 0 and 1   2,544       59.9%
Restructured, after global placement (top-2)       columns 1 and 2   2,762       64.9%
=================================================  ================  ==========  ======

After placement the most crowded cut of a 2 um sweep holds 2,971 crossings, 69.8% of the
tracks (top-2). The bound is missed after placement, and this is open. The flow reports the
miss and does not yet grow the die. Meeting the bound at the placed count needs about 4,600
tracks, a strip about 6 um taller, and the 3:2 outline then widens the die by about 9 um.

With 11 um channels the strip is 75.33 um tall and holds 4,431 tracks. The routed top
(top-35) has 2,836 crossings at the centre cut (64.1%) and 3,281 at the most crowded cut of
the sweep (74.2%, at the east edge of the crossbars' guide), so the bound is missed. It
routes nonetheless, because the guide of the crossbars' control is 110 um wide, every cell
keeps a free site on each side, and the strip's rail stacks are thinned (see the power
grid), which the 60% bound on raw tracks did not assume.

By bus (``scripts/strip_crossings.tcl`` on top-35), the records, requests and responses
cross the centre cut on 1,898 nets, against the plan's 1,950, which is the floor of an
8 x 8 crossbar. The map crosses on 469 nets against its 192 bits, because all eight
distribution copies spread over the guide and the map's repeater trees cross more than
once, and the crossbars' control on 421 nets against about 58, because its guide straddles
the cut and the placer keeps the control's logic outside the guide. The strip cannot grow:
the die keeps exactly 3:2 with the tiles on a 0.432 um grid, so its width moves in steps of
6.48 um, and the next step (421.20 x 280.80 um) is over the outline goal of 117,400 um2
with channels of 12.31 to 12.53 um (top-34).

Crossings of the split strip
----------------------------

The strip can still gain height inside the die. The channel between the rows carries the
south row's scan pins, the short jogs into the south row's inputs and the north row's outputs
on their way to the south edge, and the margin below the south row carries the port buffers
and each tile's jogs to its eighth of the south edge. All of these run mostly upright, on M5
and M7, so they are narrowed to 7.83 um and 5.94 um on the row grid, and global routing
finds no overflow in either (run top-54). That moves both rows down and makes the strip
82.89 um tall, with 4,875 horizontal tracks after placement (M2 1,853, M4 1,727 and M6 1,295,
as the floorplan script counts them). The bound of 60% is then 2,925 crossings. Narrower
still, at 6.75 um and 4.32 um, the repair of the tree stage found no room for the hold cells
of the north edge's input registers and left 2,255 ends short of hold (run top-55).

The count below derives the nets that cross each cut between the tile columns once the map
is held in two copies and the guide is split at the centre cut. The records, requests and
responses keep their routed count of top-48, because neither change moves their registers. The
other buses are counted from the registers that they join:

- map, centre cut: the 192 staged bits reach the east copy, and nothing else of the map
  crosses;
- map, cuts 0|1 and 2|3: the staged bits reach both copies at cut 0|1, and each outer column
  decodes its two tiles' masks from its half's copy, so 128 decoded bits or the 192 map bits
  cross, whichever side of the cut the placer puts the comparators on (128 are counted);
- the active beat count (4 bits) reaches the east columns across the centre cut and is
  counted with the control;
- control, centre cut: for each cluster and tile on opposite sides, the offer and destination
  bits one way and the clear bit back (3 x 32), each cluster's end of batch to the other
  half's tiles (8), for each tile and bank on opposite sides, the request and the grant
  (2 x 32), each tile's finished batch, a valid and a cluster, to the other half's release
  counts (4 x 8), and the busy terms (about 8);
- control at the outer cuts, clock, scan, test and reset: as routed in top-48.

==========  ==========  ================  ================  ==========================
Cut         Bus         Routed (top-48)   Derived, split    Derived share of 4,875
==========  ==========  ================  ================  ==========================
column 0|1  records,    1,059             1,059
            requests,
            responses
            map         331               320
            control     92                92
            other       94                94
            total       1,576             1,565             32.1%
column 1|2  records,    1,906             1,906
            requests,
            responses
            map         412               192
            control     366               208
            other       89                89
            total       2,773             2,395             49.1%
column 2|3  records,    1,173             1,173
            requests,
            responses
            map         132               128
            control     85                85
            other       61                61
            total       1,451             1,447             29.7%
==========  ==========  ================  ================  ==========================

In top-48 the most crowded cut of the sweep (3,207 nets, 72.5%) lay at the guide's east edge,
where 1,037 control nets joined the guide to the rest of the strip. The derivation cannot
place the decision logic between the registers, which decides how many nets cross a cut
inside the guide, so the floorplan check's sweep of every 2 um, after global placement and on
the routed top, judges the bound.

The routed top of run top-54 has 1,582, 2,747 and 1,348 crossings at the three column cuts
(32.5%, 56.4% and 27.7% of 4,867 tracks), and 2,948 at the most crowded cut of the sweep
(60.6%, at x = 184.3 um), 28 nets over the bound. The map crosses the centre cut on 196 nets,
as derived, but the control on 539, because the placer stands much of the decision logic
between a pending mask and a token on the far side of the cut from one of them. The sweep's
peak lies in the west half of the guide, where the west copy of the map fans out to four
distribution stages and to the masks of columns 0 and 1 (561 nets of the map cross there).
The bound is therefore still missed, by 0.6 of a point, and the miss stays listed.

Pins
----

======  ========  ===================================================================
Edge    Layers    Ports, in order from west to east
======  ========  ===================================================================
north   M5, M7    ``rec_``, ``freq_`` and ``frsp_`` of cluster c in the slice of cluster c
south   M5, M7    ``blk_`` and ``attr_`` of tile t in the t-th eighth of the edge
west    M4, M6    ``clk``, ``rst_n``, ``pclk``, ``presetn``, APB, ``scan_en``,
                  ``test_mode``, scan
======  ========  ===================================================================

The tiles have their inputs on the north edge and their fine-rasterizer outputs on the south
edge, on M5. The top routes to the south row through the channels and on M7 over the north
row, and the north row's outputs reach the south edge the same way over the south row.

Power grid and bump map
=======================

======  ==========  ===============================================================
Layer   Direction   Use
======  ==========  ===============================================================
M1, M2  horizontal  cell rails, in the tiles and at the top
M5      vertical    tile straps
M6      horizontal  tile straps, which are the tile's power pins
M7      vertical    top straps over the whole die, with vias onto each tile's M6
M8      horizontal  top straps, power only
M9      vertical    top straps under the bump columns of their own rail, power only
======  ==========  ===============================================================

The top's rails reach the M7 straps through via stacks from M2, which block tracks of M3 to
M6 at their rail. In the channels and margins every stack stands. In the strip an M3 strap
0.09 um wide stands 0.33 um east of each M7 strap's centre, clear of the stacks' M3 pads, and
joins every rail of its net there, and each rail keeps the stacks of one strap in four of its
net, staggered from rail to rail, and those of its net's first and last strap. A rail's
current thus reaches the nearest stack of any rail of its net, while the strip's crossings
keep most of their M4 and M6 tracks (from top-35).

VDD and VSS bumps sit on a 50 um grid starting at (25, 25) um. Column i, at x = 25 + 50i,
carries VDD for even i and VSS for odd i, so each rail has a bump column every 100 um with a
bump every 50 um along it. The die holds 8 columns (x = 25 to 375 um) and 5 rows (y = 25 to
225 um), which is 20 VDD and 20 VSS bumps. The package fixes this map and the landing pad.
The drop analysis assumes a square landing pad of 16 um, and feeds each bump as points on its
M9 strap within the pad. The bumps are the only feed points of the top's analysis.

============  ==================  ==================
Tile column   VDD column offset   VSS column offset
============  ==================  ==================
0             13.77 um            63.77 um
1             13.11 um            63.11 um
2             12.02 um            62.02 um
3             11.37 um            61.37 um
============  ==================  ==================

Offsets count from each tile's west edge, for the die of 414.72 um (top-26). The south row
sees bump rows 14.74 and 64.74 um above its lower edge, and the north row 13.76 and 63.76 um.
Because the column pitch of the array is close to the 100 um pitch of each rail, every tile
has one column of each rail over it, at offsets that differ by up to 2.4 um between the
placements. The drop is still analyzed
at all eight placements.

Budgets
=======

Static drop
-----------

The limit is 3% per rail at 1.25 times peak-load power. Static drop scales with current, so
that is 3 / 1.25 = 2.4% at peak-load power, divided between the levels because their
drops add.

=========================================  ===================  ==========
Part                                       At peak-load power   At 0.70 V
=========================================  ===================  ==========
Tile, from its M6 pins to its cells        0.6%                 4.2 mV
Top, from the bumps to the tile pins       1.8%                 12.6 mV
Sum at each placement                      2.4%                 16.8 mV
Sum at 1.25 times peak-load power          3.0%                 21.0 mV
=========================================  ===================  ==========

Sign-off's ir check judges each level alone against its share, at its own peak-load power over
the peak run's steady window, the tile fed at its M6 pins and the top at its bumps. The limit at
each placement is judged on the project's drop check (``make ir-check``), because sign-off gives
no figure at a tile's pins. The drop check analyzes the top from the bumps with each tile copy
drawing its power of the gate-level peak run, spread along the copy's M6 pins, and reads the
top's worst drop over that copy's pin nodes. It adds the worst drop of an analysis of the copy
alone, at the same run's activity, fed at its pins. A placement or the top's own worst cell
fails over 2.4% at peak-load power.

====================================================  ==================  ===================
Figure                                                Value               Run
====================================================  ==================  ===================
Tile alone, sign-off, at 13.31 mW, VDD / VSS          0.268% / 0.253%     tile-15
Top alone, sign-off, at 138.98 mW, VDD / VSS          1.571% / 1.572%     top-48
Each placement, drop check at 140.45 mW               1.307% at most      top-48 with tile-15
Top's own worst cell, drop check, VDD / VSS           1.738% / 1.684%     top-48 with tile-15
Top before the M3 straps, sign-off, VDD / VSS         2.16% / 2.02%       top-32
Top with the M3 straps, sign-off, VDD / VSS           1.61% / 1.58%       top-35
====================================================  ==================  ===================

Sign-off's figure at a tile copy is a different quantity, and it is never added to the tile's
own drop. Its top-level analysis draws the copy's whole current at one node in the middle of
the copy, which the current reaches along the copy's own M6 pins, so the figure holds a drop
along the tile's straps that the tile's spread cells do not cause and that the copy's own
analysis covers already. At ``u_tile6`` on VDD it reads 9.98 mV where the drop check reads 6.80
mV at the worst pin. Of the 3.18 mV, the centre node gives 2.1 mV, sign-off's M8 and M9
resistance (0.401 ohm per square against the kit's extraction rules, 0.338 and 0.356) gives
0.9 mV, and its feed at 16 points per bump in place of the whole pad gives 0.2 mV, while its
lower power takes off 0.06 mV. At ``u_tile0`` the centre node alone gives 3.9 mV. The record of release 1.1 in ``runs/`` shows how
each part was measured.

Both levels hold their shares at peak-load power. The worst points of the top lie in the
strip, at leaf buffers of the ``clk`` tree in the north rows of the crossbars' guide, and on
VDD at tiles 6 and 7, which stand farthest from a VDD bump column. The strip's rails reached
their stacks only at one strap in two, 21.6 um apart, and carried the leaf buffers' current
along 18 nm rails; the M3 straps took the top's drop at peak-load power from 2.16% to 1.61%
(top-32 to top-35).

Peak load
---------

Peak load is one-block triangles streaming back to back while every tile fetches each cycle.
The ``+test=peak`` run makes it with two beats per triangle. It commits a map in which every
2 x 2 group of screen tiles has four different owners, from tiles 0 to 3 or from tiles 4 to
7, and puts each triangle on the corner that a group shares, so one record reaches four tiles
as one block each. Records alternate between the two groups at one record per cycle, so each
tile takes a triangle every two cycles and needs a beat in every cycle. The slots are chosen
so that in each cycle the two groups ask banks four apart, and a lead-in of single-tile
records staggers the tiles of a group. An assertion checks that every tile sends a request in
every cycle of the run's steady window. The run's activity gives the power and the drop at
both levels.

Each tile's clipped box of such a triangle spans four screen tiles, of which it owns one.
In a box of at most 2 x 2 screen tiles, setup drops a column that holds none of the tile's own
screen tiles when the other column holds one, and then, in what remains, a row that holds none
when the other row holds one. A box that holds none of the tile's screen tiles is walked whole.
The trim leaves the peak run's triangle one screen tile in each tile, so the walker spends one
cycle on it, not four. Without the trim a tile took a triangle every four cycles and four of
the eight tiles sent no request in each cycle of the window.

Port budgets
------------

The top's budgets are the specification's limits. The time left inside is the period less
the outside delay, the setup uncertainty of 27 ps and the 18 ps derate.

===========================================  ===========  ==========  ===================
Top ports                                    Outside ps   Inside ps   Path inside
===========================================  ===========  ==========  ===================
``rec_valid``, ``rec_data``                  455          409         pin to link buffer
``rec_ready``                                455          409         flop to pin
``rec_release``                              365          499         flop to pin
``freq_valid``, ``freq_data``                410          454         flop to pin
``frsp_valid``, ``frsp_data``                410          454         pin to flop
``blk_``, ``attr_`` outputs                  365          499         tile flop to pin
``blk_ready``, ``attr_ready``                365          499         pin to tile
APB, against ``pclk``                        5,000        4,955       pin to flop
===========================================  ===========  ==========  ===================

The requirements give no delay for ``rec_release``. It is held to 365 ps, the tightest
output figure of the requirements.

The tile's budgets are derived from the top's routes, with T = 909 ps, and count from the
mean clock arrival at the tile's registers. Each boundary path gives at least 40% of the
period (364 ps) to the side that holds its logic, and a side that only captures or launches
gets the rest. A top flop with up to about 120 um of route fits in 60% of the period.

==================================================  ====  ===========  ==========================
Tile ports                                          Dir   Outside ps   Reason
==================================================  ====  ===========  ==========================
``rec_data``, ``rec_cluster``, ``freq_credit``,     in    545          captured by a register
``frsp_data``, ``cfg_mask``, ``cfg_beats``,                            with only a write enable
``scan_in``, ``scan_en``, ``test_mode``                                ahead, the top has 60%
                                                                       for its flop and route
``rec_valid``, ``frsp_valid``, ``frsp_entry``       in    300          root gate enable, queue
                                                                       write and return-buffer
                                                                       write decode
``blk_ready``, ``attr_ready``                       in    475          the top's 365 ps port
                                                                       budget and 110 ps of
                                                                       route
every output                                        out   545          the tile holds only
                                                                       clock-to-output and the
                                                                       route to its pin
==================================================  ====  ===========  ==========================

``rec_valid`` drives the root gate's enable, whose clock leads the tile's registers by the tree
below the gate. With that tree at most 245 ps, the 300 ps budget leaves the tile at least
909 - 300 - 245 = 364 ps to the gate (see Clock insertion). ``frsp_valid`` and ``frsp_entry``
also select the return-buffer entry and the bypass into the attribute output register, and
get the same budget. The ready inputs drive the link output stages' load enables.

Note that ``frsp_data`` also reaches the attribute link's output register through the bypass
of the oldest entry, a two-way multiplexer ahead of that register's own, so that path holds a
little logic besides a write enable. Hold on the short top-to-tile paths of the north row is
checked at the fast corner.

The earliest change at each tile input (its minimum input delay) also counts from the tile's
mean clock arrival. A top flop launches the record, fetch and configuration inputs, and its
clock-to-output and route kept each of them at least 26.6 ps after the tile's mean arrival at
the fast corner in flat timing of the top (run top-32); the tile takes them to change no
earlier than 20 ps after it. The ready, scan and test inputs come straight from the top's
ports, whose budgets count from the mean over the top's registers, and a tile placement's own
mean arrival lay up to about 12 ps after that; the tile takes them to change up to 12 ps
before its mean arrival. Shift mode takes the same figures. Flat timing of each build times
the top's flops and ports into every tile placement as they stand, so it checks both figures.
Until run tile-13 every earliest change was taken at 0 ps, and the tile held 1,416 hold
buffers (runs/tile_route.rst).

Size and throughput
-------------------

======================  =============================================  =====================================
Figure                  Budget                                         Measured
======================  =============================================  =====================================
Cells, tile             26,000, ``EVALUATORS`` chosen to come nearest  23,776 after synthesis with
                                                                       ``EVALUATORS`` = 3, 26,320 placed
                                                                       instances with taps (tile-3)
Cells, top              17,000 planned                                 39,773 after synthesis, of them
                                                                       11,097 registers (top-2)
SLVT share              at most 32% of cells at each level             tile 15.2% (tile-3), top not yet
                                                                       measured
Tile utilization        58%                                            57.9% (tile-3)
Sustained throughput    at least 4 beats per cycle over all tiles      5.19 beats per cycle
                                                                       (``+test=sustained``)
Idle power              at most 15% of the sustained workload's        Measured on ``+test=idle``:
                                                                       not yet measured
======================  =============================================  =====================================

With one, two and three evaluators the tile synthesized to 18,634, 20,715 and 23,407 cells
(tile-1), so three evaluators come nearest to 26,000.

The top is more than twice its planned size. The plan counted cells, not the registers that
its own structure needs, and the difference is function, not padding. The synthesized top is
kept as it is, with neither padding nor cut function, and its planned size is corrected to the
synthesized count. The registers follow from the RTL, and the last row is what remains of the
synthesized count:

===========================================================================  ======
Registers                                                                    Flops
===========================================================================  ======
Link buffers, 8 clusters x 4 entries x 137 bits                              4,384
Output registers of the record crossbar, 8 x (137 + 3)                       1,120
Request FIFOs, 8 x 5 x 22                                                    880
Response registers, 8 banks x 77 and 8 tiles x 68                            1,160
Ownership map staged and active, and the columns' masks and beats            936
The rest: mirrors, arbiters, bank ports, tags, tokens, credits, markers,     2,617
release counts, APB registers and synchronizers
**Total after synthesis (top-2)**                                            11,097
===========================================================================  ======

The second copy of the active map in release 1.2 adds 192 flops to the map's row (1,128).
Synthesis of that RTL counts 43,419 cells, 12,665 of them registers, against 43,099 cells for
release 1.1 (runs top-50 and top-48).

The ASAP7 scan-compatible flops have inverted outputs, so most flops also carry an inverter,
which adds to the cell count beside the registers. The top's sign-off limits set a ceiling of
34,000 cells, twice the planned size, which the synthesized count exceeds.

Protocol model
==============

The distribution protocol (tokens, pending masks, end-of-batch records, credits, batch
markers and release) is model-checked in Murphi at the smallest size at which requests
collide. ``make model`` runs the models outside CI, and ``make model-faults`` checks that each
seeded fault is caught.

==========================  =========================================================================
Model                       Scope
==========================  =========================================================================
``model/distribution.m``    messages: 2 clusters, 2 tiles, 2 batches and 3 records per cluster
``model/xbar_pipeline.m``   cycle by cycle: the head, pending mask, token, credit loop with its
                            bypass, tile queue and release markers of the plan's pipeline
==========================  =========================================================================

==============================================  ============================================  ==========  ===========
Run                                             Result                                        States      Check time
==============================================  ============================================  ==========  ===========
distribution                                    pass                                          6,152,456   43 to 48 s
xbar_pipeline                                   pass                                          2,628,057   103 to 106 s
distribution with an end of batch pending       caught (deadlock, or a tile skips an end of   204         under 1 s
only for its destinations                       batch)
xbar_pipeline with the same fault               caught (deadlock)                             451,414     7 s
xbar_pipeline with a stale marker count         caught (release before every destination      48,004      1 s
                                                finished)
==============================================  ============================================  ==========  ===========

The whole of ``make model`` takes about three minutes with four threads. Every cover
statement is reached, and a passing run whose cover statements are not all reached fails.

Findings
--------

- An end-of-batch record pending only for its destinations breaks the protocol in both
  models (L1 of the plan review). An end of batch with an empty box retires at once, is seen
  by no tile, and every tile then waits on that cluster forever. A covered end of batch
  retires once its destination takes it, and a slower tile still on that cluster acts on the
  next batch's record out of order. With all eight bits set, neither occurs.
- A batch marker must hold the tile's outstanding count after the take and the done pulse of
  its own cycle. A marker that holds the registered count misses an end-of-batch record taken
  in the same cycle, retires before the tile has finished that record, and lets the release
  come while the tile still fetches the batch's slot. The RTL marks each end of batch with the
  taken count that includes the take of that cycle, which is equivalent.
- With the protocol as specified, no violation was found at these sizes. Every record reaches
  exactly its destinations once, each tile takes records in batch order round by round, the
  credits stay within their limits and balance, the queue never overflows, each cluster gets
  one release per batch in order and only after every destination finished and every tile
  passed the end of batch, and every run ends with everything delivered and released.

Decisions
---------

The plan was silent on these points, and the models fix them:

- A record's pending mask is set before it becomes the head, and a head whose last bit clears
  retires at that edge while the next head is offered in the following cycle, which gives one
  record per cycle per link.
- A record without eob and with an empty box becomes the head with no pending bit and retires
  in its first head cycle without being offered. An end of batch with an empty box sets all
  bits, and every tile skips it.
- Take and skip decisions read registered state only, with one bypass: the credit that returns
  in the same cycle. There is no bypass for a marker that frees in the same cycle.
- A record's done pulse comes at least one edge after it leaves the queue, and the credits
  guarantee that a record never meets a full queue.
- A cluster may wait for the release of its previous batch before it sends the next, and this
  causes no deadlock.

What the models leave out
-------------------------

- Two tiles instead of three. With three tiles the message model did not finish in five
  minutes. Two clusters and two tiles are the smallest size at which two tiles contend for
  one head and a tile can wait on one cluster while the other moves on.
- The message model has 2 credits and 2 markers per tile, and returns a credit when the tile
  pops its queue. Liveness is checked by deadlock detection and the end-of-run assertions.
- The pipeline model has 1 batch per cluster, at most one record before cluster 1's end of
  batch, no empty-box records that end no batch, 2 credits and a 2-entry queue, 1 marker and
  no clusters that wait for a release.
- The pipeline model follows the plan's pipeline, with a 2-entry link buffer and one 3-cycle
  credit loop. The restructured pipeline, with its 4-entry link buffers, the control's
  mirrors, the 5-cycle loop of the control and the 3-cycle loop of each column, is not
  modelled. The testbench alone covers it.
- Neither model has the ownership map, commits, fetch, banks, resets, the tile's pipeline, or
  more than three records per cluster.

Verification
============

The testbench drives ``rfe_top`` from *Broadbill-RFE interface* alone and checks every output
against its own reference model: block records and beats per tile in take order, requests on
the bank ports, the release pulses, status, and that no control output is active during a
core reset. Each run is selected by a plusarg (``+test=NAME``). A second bench repeats every
run with probes inside the design (see Probes inside the design).

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Traffic and checks
     - State
   * - ``sustained``
     - Small triangles spread over the screen and the banks, six beats each. Prints
       ``FIGURE sustained_beats_per_cycle``, which must be at least 4, and is the only run that
       does.
     - passes
   * - ``peak``
     - One-block triangles on four-owner corners, two beats each. Every tile must request in
       every cycle of the steady window, and each uncontended round trip is bounded.
     - passes
   * - ``idle``
     - 6,000 cycles with no records, with no output activity and the status idle. Gives the
       activity for idle power. Under the probe bench every clock gate must stay closed.
     - passes
   * - ``random +seed=1``, ``random +seed=2``
     - Mixed traffic with random maps, beat counts, gaps and back-pressure, including empty
       boxes and empty ends of batch, with the release check.
     - passes
   * - ``core_reset``
     - Core reset in mid traffic, a record in the first cycle after it, and a commit pending
       across a core reset.
     - passes
   * - ``apb_reset``
     - APB reset in mid traffic and at sixteen offsets of a commit, a write in the first cycle
       after it, and register errors: writes to the read-only registers, a ``BEATS`` word with
       high bits, misaligned accesses and a commit word of zero. Every write checks that
       ``prdata`` stays 0.
     - passes
   * - ``order``
     - End-of-batch order with tile 5 held, empty and culled triangles, a release withheld
       while beats are held, and bank errors.
     - passes
   * - ``wake``
     - One record to each idle tile, a core reset while idle, one tile at one record per
       cycle, and one tile fetching alone.
     - passes
   * - ``release``
     - An end of batch with an empty box while the tiles wait at cluster 0 (four records
       held, nothing leaves), one tile's four markers filled behind its held attribute link
       (six triangles taken and two releases until the link moves), and a record's done pulse
       swept across the take of its batch's end over link gaps of 0 to 30 cycles.
     - passes
   * - ``walk_rate``
     - Sixteen walks into each tile in turn, under a map that gives screen-tile row y to tile
       y mod 8: one-block, culled and empty triangles, and slivers whose record box cuts out
       up to 21 x 11 blocks that they miss, some reaching into the next tile's rows and one
       trimmed by setup. The cycles between two triangles' last records must equal the
       walker rate below.
     - passes
   * - ``reset_ports +then=reset_commit``
     - Two tests in one run. ``reset_ports`` drops ``rst_n`` at five phases of a cycle in mid
       traffic, with cluster 1 offering a record into a ready link and fetch traffic live,
       for seven cycles and, at three more phases, for less than one cycle. ``rec_ready``,
       ``rec_release``, ``freq_valid``, ``blk_valid`` and ``attr_valid`` must be 0 at the edge
       that ends the cycle of the fall and at every edge until ``rec_ready`` rises, and the
       bench's monitors must count no transfer at that edge. ``reset_commit`` commits a map
       that differs from the default in entry 0, with 7 or 3 beats, and asserts ``rst_n`` alone
       0.5 to 80.5 ns after the commit's completing edge in steps of 2.5 ns (seven cycles long),
       at four points for 0.4 ns, and at one for 200 cycles. A ``COMMIT`` read started after
       the fall tells whether the commit was pending. The record offered at the release must
       then reach the tile that the committed map gives it (or the default map's, when the
       commit had completed), ``ACTIVE_BEATS`` must show the matching count, and ``rec_ready``
       must rise within eight cycles of the release.
     - passes

The release check in every run fails a release that comes before the bank model has returned
every beat of every record of the batch, to every tile that took it, or that comes twice or
out of order.

Walker rate
-----------

A walk costs one cycle for each group of up to ``EVALUATORS`` blocks of a row that lie in one
owned screen tile, counted from the row's first block and from the first block of each later
screen tile, and one cycle for each screen tile of a row that the tile does not own, counted on
the box after setup's trim (see Peak load). A culled triangle or an empty box costs one cycle.
The next triangle's walk starts in the cycle after the last one, except after a walk whose
last cycle skips an unowned screen tile of more than ``EVALUATORS`` blocks, which costs one
cycle more.

The ``walk_rate`` run checks this for every triangle after the first of each tile's stream.
Each triangle leaves exactly one record, either its one covered block or an empty record,
and the walker never waits for setup, so the cycles between two last records equal the later
walk's cycles. The slivers run just outside their box, so the tile tests every block of it and
finds none covered. The other tiles that take a record walk it faster than the tile under
test. The run prints the owned blocks visited per walker cycle (2.37 with three evaluators).

Idle clock of a tile
--------------------

No port of ``rfe_top`` shows whether an idle tile's root clock gate is closed. A tile
register that loads while the tile is idle either loads a value that it already holds or
loads data that no output reads before the next record replaces it. The top holds an idle
tile's response data at zero, so even the attribute link's output register, which the bypass
feeds from ``frsp_data``, keeps its value.

The top's probe bench therefore watches the gates from inside the design (see Probes inside
the design). Once every tile has drained in the ``idle`` run and the status reads idle, no
clock gate of the design may pass an edge in the 6,000 cycles that follow. In the ``release``
run no tile's root gate may pass one in the 200 cycles in which records wait in cluster 3's
link.

The tile also has a testbench of its own, ``rfe_tile_tb``, which drives ``rfe_tile`` alone
and which sign-off runs as an extra bench of the tile. Its one run, ``idle_gate``, lets
the tile go idle after reset and after one triangle with two beats, then changes
``rec_data``, ``rec_cluster``, ``frsp_entry`` and ``frsp_data`` in every cycle for 64 cycles
with their valids low. Every output must hold. A tile whose clock still runs passes
``frsp_data`` through the bypass into the attribute link's output register. Link data carries
no meaning while its valid is low, but it must not toggle in an idle tile, because that
activity is idle power.

The counterexamples of the protocol model become these cases:

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Case
     - Traffic and outcome
     - Run
   * - End of batch with an empty box
     - A cluster ends a batch with an empty box and sends its next batch at once. Every tile
       skips the end of batch, the next batch waits for the other clusters' ends, one release
       comes for the empty batch, and nothing hangs.
     - ``release``, ``random``
   * - End of batch under back-pressure (L1)
     - Tile 5 is held by its ready inputs on cluster 2 while cluster 3's end of batch covers
       only tile 0 and is followed by a record for tile 5. Tile 5 keeps batch order, and
       cluster 3's release waits until tile 5 has passed its end.
     - ``order``
   * - Markers full
     - One tile's attribute link is held while every cluster sends it one-record batches. The
       tile stops passing ends of batch while its four markers are held, and every release
       comes once, in order, after the link is freed.
     - ``release``
   * - Take and done in one cycle
     - Beats per triangle 1. Record A and, g cycles later, end of batch B go to one tile, and
       the attribute ready is toggled so that A's done pulse falls in the cycle in which B is
       taken, for g from 0 to 30 with the links always ready, which makes A's done meet B's
       take at g = 12 on the current RTL. The release waits for B.
     - ``release``
   * - Credit returned in the deciding cycle
     - One tile takes back-to-back records from one cluster. It takes one record per cycle
       while not stalled, none is lost or duplicated, and every credit is back at the end.
     - ``wake`` (one record per cycle), ``random`` (back-pressure)

The sustained run measures the stated throughput and gives the activity for power. The peak
and idle runs give the activity for drop and idle power, each analyzed alone.

Probes inside the design
------------------------

Sign-off runs the bench on the synthesized and final netlists as well as on the RTL, and its
design check fails a bench that reaches inside the design. ``rfe_tb`` therefore keeps to the
ports. A second top, ``rfe_probe_tb``, instantiates it unchanged and binds three probes into the
design:

- A probe on every instance of the clock gate cell. It counts the edges of each tile's root
  gate, the instance whose path ends in ``u_tileN.u_clock_gate.u_icg``, and notes any gate
  that passes an edge in the idle run's stretch. A run fails unless it finds all eight root
  gates, each of which has passed an edge before a quiet stretch begins.
- An assertion in ``rfe_fetch_xbar`` that each request FIFO's count equals the arbiter's count
  of the same FIFO at every edge of the crossbar's gated clock, outside its synchronized
  reset. Both counts take the same push and pop on that clock. Only the FIFO's own count
  feeds its term of the crossbar's busy flag, and the arbiter's term covers it, so no port
  shows a wrong count.
- A probe in ``rfe_apb_regs`` that forces the first flop of ``u_active_beats_sync`` to a mix of
  the old and new active beat count for the one ``pclk`` edge after the count changes, with
  the low two bits from the new count and the high two from the old. A real edge within the
  skew of the four bits takes such a mix, which simulation cannot produce. It acts only in the
  ``active_beats_skew`` run, which changes the count from 6 to 8 by a commit and back by a core
  reset at four phases while ``ACTIVE_BEATS`` is read back to back. Every read must return 6
  or 8. The run fails on the RTL before the change that asked for it (see RTL freeze).

Sign-off runs ``rfe_probe_tb`` with the bench's twelve runs and ``active_beats_skew`` as an
extra bench of the top. An extra bench runs in the coverage and mutant checks only, and a release run counts the bench
alone. A bind to a module that the design does not contain attaches nothing, so the probe
bench also builds on sign-off's flattened mutant netlist, which keeps the names of the gate
instances but has no fetch crossbar or APB register module, so ``active_beats_skew`` there
checks its reads without the forced mix. After the power-up reset each run prints a
``probes:`` line with what it found. ``make test-bench-probes`` runs the probe bench in the
simulator on the RTL and on the four mutants in ``tests/cases/``, each of which must fail.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Run
     - Clock gates
     - FIFO counts
   * - ``rfe_tb`` on the RTL and on the netlists: sign-off's bench, coverage, mutant and
       gate-level checks, and the power runs
     - not checked
     - not checked
   * - ``rfe_probe_tb`` on the RTL: sign-off's coverage check and ``make test-bench-probes``
     - checked
     - checked
   * - ``rfe_probe_tb`` on sign-off's flattened mutant netlist of the top, with and without a
       mutant
     - checked
     - not checked
   * - The tile's sign-off run, whose benches are ``rfe_tb`` and ``rfe_tile_tb``
     - not checked
     - not checked

Coverage
--------

Sign-off measures line and branch coverage of the RTL over all runs together, and counts each
module once however often it is instantiated. The runs reach every counted line and branch at
both levels: 812 lines and 335 branches at the top, and 410 lines and 146 branches in the tile,
against a bar of 90%. The bench alone reaches them too, without the probe bench's runs. No code
is excluded. Sign-off leaves out four points in constant functions, such as the default map.
Full coverage does not show that a corner case happened in the right cycle, so the ``release``
run makes the protocol model's counterexamples directly. Each of its cases was seen to fail in
a scratch copy of the RTL with the fault that it targets: a marker that holds the count from
before the take, a tile that passes an end of batch with its markers full, and an end of batch
pending only for its destinations. From RTL freeze on, ``make test`` and so CI run the coverage
check as well.

RTL freeze
----------

The RTL is frozen at commit d6f64d0, the last change to ``rtl/``, which gave the top fourteen
scan chains of its own after the first stitch put 1,359 flops on each of nine. Both levels
were routed and signed off from it. A later RTL change must name the sign-off report, the
review row or the failing test that asks for it.

Changes after the freeze:

- ``rfe_top`` wires bits ``[6t+5:6t]`` of ``scan_in`` and ``scan_out`` to tile t's scan pins,
  where the tiles' scan inputs were tied low and their outputs unread. Asked for by the
  sign-off report of run top-28: its ``equiv`` and ``rtl`` checks found 48 tile inputs that
  differ between the RTL and the routed netlist (``u_tile7/scan_in[0]`` and the rest), since
  layout had made the connection that the RTL lacked; review row C14.
- ``rfe_cfg_cdc`` holds the active map twice, one copy for each half of the strip, loaded at
  the same edge, and ``rfe_top`` feeds each half's distribution stages and columns from its
  own copy. Asked for by the floorplan check's count by bus of the routed top of run top-48:
  the map crossed the centre cut on 469 nets against its 192 bits, through repeater trees
  from the one active map to eight distribution stages on both sides of the cut (see
  Crossings of the split strip).
- ``rfe_cfg_cdc`` keeps a commit that is pending at a core reset and applies it after the
  reset. ``rfe_link_in``, ``rfe_release``, ``rfe_fetch_xbar`` and ``rfe_link_out`` AND
  ``rec_ready``, ``rec_release``, ``freq_valid``, ``blk_valid`` and ``attr_valid`` with the
  synchronized core reset (the tile's two in ``func`` mode only, since in test mode the
  synchronizer passes ``rst_n`` straight to the gate, a path that the shift mode's 4,000 ps
  output budget cannot time). ``rfe_apb_regs`` shows ``ACTIVE_BEATS`` only from a sample that
  equals the one before it. Asked for by the failing tests ``+test=reset_commit`` (a commit
  pending at a core reset was lost) and ``+test=reset_ports`` (the five outputs stayed high
  until the first edge after ``rst_n`` fell) and the probe bench's
  ``+test=active_beats_skew`` (a sample that mixed two counts was read); review rows D6,
  C19 and C20.

Mutants
-------

Sign-off draws mutants from the RTL and runs both benches of the top on each. The function
checks of the top on commit 5f091de (run top-bench-1) caught 30 of 30 mutants over all modules and
19 of 20 in control logic, against bars of 26 and 14. They drew the same mutants as run
top-48. The bench alone, which is what a release run counts, caught 28 and 19, as in top-48.
The whole run of commit cd78c28 (top-61) caught 30 of 30 and 19 of 20, and its one survivor is
mutant 99 below, now at line 152.

Run top-48 left three survivors, none of which changes an output of ``rfe_top``:

.. list-table::
   :header-rows: 1
   :widths: 8 46 30 16

   * - Mutant
     - Change
     - Failing test
     - top-bench-1
   * - 20
     - ``rtl/tile/rfe_record_queue.sv`` line 66: bit 2 of ``entry_valid`` stuck at 1 in the
       queue-occupied flag of ``u_tile5``, which stays busy, with its root gate open, once it
       has taken a record
     - the probe bench's ``idle`` run (tile 5's root gate passes 6,000 edges)
     - caught
   * - 26
     - ``rtl/tile/rfe_tile.sv`` line 66: ``busy_q || arrival_q || rec_valid`` stuck at 1 in the
       root gate enable of ``u_tile6``
     - the probe bench's ``idle`` and ``release`` runs
     - caught
   * - 99
     - ``rtl/top/rfe_fetch_xbar.sv`` line 151: the reset condition stuck for
       ``u_fetch_xbar.g_queue[5].count``, which is cleared at every edge
     - the probe bench's count comparison, in every run but ``release``
     - survives

Mutant 99 survives because sign-off simulates its mutants in one flattened netlist of the top,
which has no fetch crossbar module to bind the comparison to and keeps no name of the count. No
test at the ports can tell it apart, since the arbiter's count of the same FIFO holds the
crossbar's busy flag high. ``make test-bench-probes`` shows the comparison failing on it in
the RTL, with the other two and one fault outside the draw, the fetch crossbar's gate held
open, which only the idle run's check of every gate catches.

The tile's last run left three survivors in the walker's prediction of a walk's last cycle:
the culled or empty flag, and the width test and the column compare of a last screen tile of
at most ``EVALUATORS`` blocks, each stuck so that the next walk started a cycle late. The
``walk_rate`` run was added for them and fails on each in a scratch copy of the RTL.

Three checks were added for survivors of an earlier draw: the exact latency of a tile's oldest
beat when the attribute output register is free, ``pready`` low during an APB reset, and a core reset swept over five points of a burst that fills every
request FIFO. Each was seen to fail on its mutant in a scratch copy of the RTL.

An earlier ``pready`` was a register cleared at the first ``pclk`` edge after ``presetn``
fell, so a transfer whose access phase met that edge completed while the APB registers reset.
``pready`` now falls with the synchronized reset, which is asserted at once, and the bench
checks it low at every ``pclk`` edge of an APB reset after power-up. That check fails on the
earlier design.
