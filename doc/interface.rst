==========================
Broadbill-RFE interface
==========================

This document specifies what you see at the ports and registers of ``rfe_top`` and
``rfe_tile``. It is written so that you can predict every output from the inputs alone. Where
two requests can meet on one resource, it gives the outcome, or says that the order is free
and what stays fixed. The structure and timing behind it are in *Broadbill-RFE
specification*.

Conventions
===========

Bit vectors are numbered from the least significant bit. A packed port of several links holds
link i at bits ``[W*i + W - 1 : W*i]``, where W is the width of one link. Links on the north
edge are indexed by cluster c (and bank b, which is served on cluster port b). Links on the
south edge are indexed by tile t. Tiles are numbered by column, so tile 2k is the north tile
of column k and tile 2k + 1 the south one.

An edge is a rising edge of ``clk``, and a cycle is the time between two edges. A signal is
high in a cycle when it is high just before the edge that ends the cycle. All ``clk`` ports are
sampled and driven on ``clk``, and the APB ports on ``pclk``. The data bits of a link are
specified only in cycles in which its valid is high. In other cycles you must not check them.

Parameters
==========

=================  ============  ========  ================================================
Parameter          Level         Default   Meaning
=================  ============  ========  ================================================
``BANK_LATENCY``   ``rfe_top``   2         cycles from a request to its response, 1 or more
``EVALUATORS``     ``rfe_tile``  3         blocks tested per cycle, 1 to 3, set in the tile
=================  ============  ========  ================================================

Neither parameter changes what a port carries or in which order. ``BANK_LATENCY`` (L below)
must equal the banks' latency. ``EVALUATORS`` changes only the cycles taken by a walk.

Ports of rfe_top
================

======================  =====  ======  ======  ==============================================
Port                    Dir    Width   Edge    Meaning
======================  =====  ======  ======  ==============================================
``clk``                 in     1       west    core clock, 909 ps
``rst_n``               in     1       west    core reset, active low, asynchronous assertion
``scan_en``             in     1       west    scan shift enable, 0 in functional mode
``test_mode``           in     1       west    test mode, 0 in functional mode
``scan_in``             in     62      west    scan chain inputs, unused in functional mode
``scan_out``            out    62      west    scan chain outputs; bits 48 to 61 are 0 in the RTL
``pclk``                in     1       west    APB clock, 10 ns, asynchronous to ``clk``
``presetn``             in     1       west    APB reset, active low, asynchronous assertion
``paddr``               in     12      west    APB byte address
``psel``                in     1       west    APB select
``penable``             in     1       west    APB enable
``pwrite``              in     1       west    APB write
``pwdata``              in     32      west    APB write data
``prdata``              out    32      west    APB read data
``pready``              out    1       west    APB ready
``pslverr``             out    1       west    APB error
``rec_valid``           in     8       north   record valid, per cluster
``rec_data``            in     1152    north   record, 144 bits per cluster
``rec_ready``           out    8       north   record ready, per cluster
``rec_release``         out    8       north   batch release pulse, per cluster
``freq_valid``          out    8       north   fetch request valid, per bank
``freq_data``           out    192     north   fetch request, 24 bits per bank
``frsp_valid``          in     8       north   fetch response valid, per bank
``frsp_data``           in     512     north   attribute beat, 64 bits per bank
``blk_valid``           out    8       south   block record valid, per tile
``blk_data``            out    768     south   block record, 96 bits per tile
``blk_ready``           in     8       south   block record ready, per tile
``attr_valid``          out    8       south   attribute beat valid, per tile
``attr_data``           out    512     south   attribute beat, 64 bits per tile
``attr_ready``          in     8       south   attribute beat ready, per tile
======================  =====  ======  ======  ==============================================

Scan chains are stitched during layout. Bits ``[6t+5:6t]`` of ``scan_in`` and ``scan_out`` are
tile t's six chains, bits ``[60:48]`` are the top's chains on ``clk`` and bit 61 is the top's
chain on ``pclk``. The top's RTL wires bits ``[6t+5:6t]`` to tile t's own scan pins, whose
chains the tile's layout stitches; bits ``[61:48]`` of ``scan_out`` are 0 and those of
``scan_in`` are not read until the top's layout stitches its own chains.

Ports of rfe_tile
=================

The tile is tested where it stands, through the top. Its ports are listed here for the
integration of the top and for the tile's own constraints.

=================  =====  ======  ==============================================================
Port               Dir    Width   Meaning
=================  =====  ======  ==============================================================
``clk``            in     1       core clock
``rst_n``          in     1       core reset, the top's ``rst_n`` port, synchronized in the tile
``scan_en``        in     1       scan shift enable
``test_mode``      in     1       test mode
``scan_in``        in     6       scan chain inputs
``scan_out``       out    6       scan chain outputs, 0 in the RTL
``rec_valid``      in     1       high for one cycle per record, from a top flop, also opens the
                                  tile's root clock gate
``rec_data``       in     144     record, bits 143 to 137 are zero
``rec_cluster``    in     3       cluster that the record came from
``rec_credit``     out    1       high for one cycle per record that leaves the record queue
``rec_done``       out    1       high for one cycle per triangle, once its last block record and
                                  its last beat have both entered their links' output stages
``freq_valid``     out    1       high for one cycle per fetch request
``freq_data``      out    22      fetch request of the tile
``freq_bank``      out    3       bank of the request, (slot + beat) mod 8, valid with
                                  ``freq_valid``
``freq_credit``    in     1       high for one cycle per entry freed in the tile's request FIFO
``frsp_valid``     in     1       high for one cycle per response for this tile
``frsp_entry``     in     3       return-buffer entry of the response
``frsp_data``      in     64      attribute beat
``cfg_mask``       in     64      this tile's ownership mask, from a top register
``cfg_beats``      in     4       beats per triangle, 1 to 8, from a top register
``blk_valid``      out    1       block link valid
``blk_data``       out    96      block record
``blk_ready``      in     1       block link ready
``attr_valid``     out    1       attribute link valid
``attr_data``      out    64      attribute beat
``attr_ready``     in     1       attribute link ready
=================  =====  ======  ==============================================================

The top sends a record to a tile only while it holds one of the tile's four record credits,
and the tile sends a request only while it holds one of its five request credits. Both
counters start full after a core reset. Each ``rec_credit`` or ``freq_credit`` pulse returns
one credit. The tile accepts every ``rec_valid`` and ``frsp_valid`` pulse, so these ports have
no ready. Every tile input is captured by a tile register with no logic ahead of it apart
from a write enable, with two exceptions. ``rec_valid`` also drives the root clock gate's
enable. ``frsp_valid``, ``frsp_entry`` and ``frsp_data`` also reach the attribute link's output
register through the bypass of the oldest return-buffer entry.

Formats
=======

Record
------

A cluster sends 144-bit records. Coordinates are unsigned 12.4 fixed point, in 1/16 pixel, on
a screen of 4096 x 4096 pixels. A screen tile is 64 x 64 pixels, and a block is 8 x 8 pixels
(128 x 128 units).

===========  ========  =======================================================================
Bits         Field     Meaning
===========  ========  =======================================================================
15:0         v0x       vertex 0, x
31:16        v0y       vertex 0, y
47:32        v1x       vertex 1, x
63:48        v1y       vertex 1, y
79:64        v2x       vertex 2, x
95:80        v2y       vertex 2, y
101:96       tx0       first screen-tile column of the box
107:102      ty0       first screen-tile row of the box
113:108      tx1       last screen-tile column of the box, inclusive
119:114      ty1       last screen-tile row of the box, inclusive
135:120      slot      attribute slot index
136          eob       end of batch
143:137      reserved  written zero by the cluster, ignored by the block
===========  ========  =======================================================================

The box is empty when tx0 > tx1 or ty0 > ty1.

Fetch request
-------------

On the bank port (``freq_data``, 24 bits per bank):

======  =======  =====================================================
Bits    Field    Meaning
======  =======  =====================================================
15:0    slot     attribute slot index of the triangle
18:16   beat     beat index k, 0 to 7
21:19   tile     requesting tile, for observation, ignored by the bank
23:22   zero     always 0
======  =======  =====================================================

The request goes to bank (slot[2:0] + beat) mod 8. At the tile (``freq_data`` of
``rfe_tile``, 22 bits) bits 15 to 0 are the slot, 18 to 16 the beat, and 21 to 19 the
return-buffer entry. The top replaces the entry with the tile number. The tile also sends the
request's bank on ``freq_bank``.

Fetch response and attribute beat
---------------------------------

A response (``frsp_data``, 64 bits) is the attribute beat that the bank holds for the
request. The block passes it through unchanged: the beat on ``attr_data`` is bit for bit the
``frsp_data`` of its response.

Block record
------------

==========  =======  =========================================================================
Bits        Field    Meaning
==========  =======  =========================================================================
13:0        seq      triangle number in this tile, modulo 2\ :sup:`14`
46:14       area     \|D\|, the doubled triangle area in 1/256 pixel\ :sup:`2`, 0 when culled
49:47       accept   bit i set when edge i accepts the whole block, 0 in an empty record
50          full     all three edges accept, 0 in an empty record
51          back     the triangle is back-facing (D < 0)
52          eob      the triangle's record had eob set
53          empty    the triangle covers no block in this tile
54          last     last block record of the triangle
58:55       beats    attribute beats that belong to the triangle, 1 to 8
61:59       cluster  cluster that the record came from
70:62       by       block row, 0 to 511, 0 in an empty record
79:71       bx       block column, 0 to 511, 0 in an empty record
95:80       slot     slot of the triangle
==========  =======  =========================================================================

``seq`` is 0 for the first triangle that a tile takes after a core reset and counts up by one
for each triangle taken. Every record of a triangle carries the same ``seq``, ``area``,
``back``, ``eob``, ``beats``, ``cluster`` and ``slot``.

Ownership map
=============

The map has 64 entries of 3 bits, 192 bits in all. Entry e = 8y + x, for x and y from 0 to
7, is map bits ``[3e+2:3e]`` and names the tile that owns every screen tile (X, Y) with
X mod 8 = x and Y mod 8 = y. Tile t's ownership mask has bit e set when entry e equals t.

The default map, active after a core reset and staged after the power-up reset, gives entry
(x, y) to tile (x + 2y) mod 8.

=====  ======================
Tile   Default mask
=====  ======================
0      ``0x0410400104104001``
1      ``0x0820800208208002``
2      ``0x1040010410400104``
3      ``0x2080020820800208``
4      ``0x4001041040010410``
5      ``0x8002082080020820``
6      ``0x0104104001041040``
7      ``0x0208208002082080``
=====  ======================

Destinations
------------

The column mask of a record has bit (X mod 8) set for every X from tx0 to tx1, and the row
mask bit (Y mod 8) for every Y from ty0 to ty1. A side that spans eight or more screen tiles
sets all eight bits. Tile t is a destination when some entry (x, y) with column bit x and row
bit y set equals t. A record with an empty box has no destination.

Attribute layout and the bank contract
======================================

Beat k of slot s lives in bank (s + k) mod 8. The clusters must write every beat there before
they send the record, and must leave the beats of a batch unchanged until ``rec_release``
pulses for that batch.

Bank b is served on cluster port b. It may see ``freq_valid[b]`` high in any cycle, and it has
no ready. For each cycle n in which ``freq_valid[b]`` is high, the bank must drive
``frsp_valid[b]`` high in cycle n + L, with ``frsp_data[b]`` holding beat ``beat`` of slot
``slot`` of that request. It drives ``frsp_valid[b]`` low in every other cycle. Responses
therefore come back in request order, exactly one for each request.

Links
=====

The cluster links, block links and attribute links are valid and ready links. A transfer
happens at an edge when valid and ready are both high in the cycle that it ends. Once valid
is high it stays high, with its data unchanged, until the transfer. The block obeys this on
every ``blk_`` and ``attr_`` link, and the clusters must obey it on ``rec_``. The block's
valid outputs come from flops, each ANDed with the synchronized core reset, and do not
depend on the ready inputs in the same cycle. A
ready input may stay low for any number of cycles, and the block then holds its outputs.

``rec_ready[c]`` comes from a flop ANDed with the synchronized core reset. It is high in exactly the cycles in which cluster c's
4-entry input buffer holds fewer than four records, except while the core is in reset or
waiting after it. A record is held from the edge that transfers it until the third edge
after, or longer while a tile that it goes to is not ready for it. One record per cycle can
be sustained on every link.

``rec_release[c]`` is a one-cycle pulse. Two pulses of one cluster are separated by at least
one low cycle.

``freq_valid[b]`` is high for one cycle per request, and may be high in consecutive cycles.

Distribution and API order
==========================

A tile takes records from one cluster at a time, the one that its token names. Every token
is 0 after a core reset. A tile's token moves to the next cluster (from 7 back to 0) when the
tile takes or skips an end-of-batch record of the cluster that it names, and at no other
time.

Each cluster offers its records one at a time, in link order, with a pending mask of eight
bits.

- A record without eob gets its destination set as pending mask. A record without eob and
  with an empty box is dropped and offered to no tile.
- A record with eob gets all eight bits. A tile that is a destination takes it. Every other
  tile skips it, which clears its bit and moves its token without sending it anything. A
  record with eob and an empty box is therefore skipped by all eight tiles.

A tile takes the offered record when its token names the cluster, its bit is set, it is a
destination, and it holds a record credit. A tile skips when its token names the cluster, its
bit is set and it is not a destination, which can only happen on an end-of-batch record.
Skipping needs no credit. Taking an end-of-batch record, or skipping one, also
needs a free batch marker (see Release). The record retires when its mask is empty, and the
cluster then offers its next record.

From these rules the stream of records that each tile takes is fixed by the link streams and
the map alone. Tile t takes, in this order, every record of cluster 0's first batch of which
it is a destination, then those of cluster 1's first batch, and so on through cluster 7,
then cluster 0's second batch, and so on. A batch is the records of a cluster up to and
including the next record with eob. A tile waits at a cluster until that cluster's batch
ends, so a cluster that does not end its batch holds every tile that reaches it.

Release
-------

Each tile has four batch markers. A tile uses a marker when it takes or skips an end-of-batch
record, and cannot do either while all four are in use. A marker of a batch is freed when
every record that the tile took up to and including that end-of-batch record is finished. A
record is finished when its triangle's last block record has entered the block link's output
stage and its last attribute beat has entered the attribute link's output stage (in each
case the output register or the skid register behind it). That can be several cycles before
the block record or the beat is transferred on ``blk_`` or ``attr_``, when the ready is low.

``rec_release[c]`` pulses once for each batch of cluster c, in batch order, after every tile
has passed the batch's end-of-batch record and finished every record of the batch that it
took. In particular no request for a slot of the batch appears on any ``freq_`` port after
the release pulse. A batch whose records were taken by no tile is released once all tiles
have skipped its end.

Triangles in a tile
===================

Each record that a tile takes is one triangle. The tile fetches it with the beat count that
it held when the record left its record queue, and tests every block of the walk against the
ownership mask that it held when the triangle's walk started.

Edge functions
--------------

Let the vertices be (x0, y0), (x1, y1) and (x2, y2) in 1/16 pixel. Edge i runs from vertex a
to vertex b, for the pairs (0, 1), (1, 2) and (2, 0). With exact integer arithmetic:

- A_i = y_a - y_b, B_i = x_b - x_a, C_i = x_a y_b - x_b y_a
- E_i(X, Y) = A_i X + B_i Y + C_i
- D = C_0 + C_1 + C_2, the doubled signed area in 1/256 pixel\ :sup:`2`

When D = 0 the triangle is culled and produces one empty record with area 0 and back 0. When
D < 0 the triangle is back-facing, ``back`` is 1, and A_i, B_i and C_i are negated for the
tests below. ``area`` is \|D\|.

Block box and walk
------------------

The triangle's block box runs from column min(x) >> 7 to max(x) >> 7 and from row
min(y) >> 7 to max(y) >> 7, with x and y the vertices' 16-bit values. It is clipped to the
record's box, in which screen-tile column X covers block columns 8X to 8X + 7 (rows alike).
The walk visits the rows of the clipped box from the lowest to the highest, and within a row
the columns from the lowest to the highest. It skips a block (bx, by) when mask bit
8 ((by >> 3) mod 8) + ((bx >> 3) mod 8) is clear.

Block test
----------

Block (bx, by) covers X from 128 bx to 128 bx + 128 and Y from 128 by to 128 by + 128,
corners included. For each edge the reject corner is the corner where E_i is largest
(X = 128 bx + 128 when A_i >= 0, else 128 bx, and Y likewise with B_i), and the accept
corner is the opposite one. The block is covered when E_i at the reject corner is at least 0
for all three edges. Bit i of ``accept`` is set when E_i at the accept corner is at least 0,
and ``full`` is the AND of the three bits.

Block records
-------------

A tile sends one block record for each covered block, in walk order, and sets ``last`` on the
final one. When the triangle is culled, or no visited block is covered, the tile sends one
record instead with ``empty`` = 1, ``last`` = 1, bx = by = 0 and ``accept`` = ``full`` = 0.
Every triangle therefore ends with exactly one record with ``last`` set.

Attribute beats
---------------

For each triangle with slot s and beat count n, the tile sends exactly n beats on its
attribute link, beats 0 to n - 1 of slot s in that order. n is the ``beats`` field of the
triangle's block records. The tile requests them in the same order, one per cycle at most.

Ordering
--------

- Each tile's block records and beats follow the tile's take order, triangle by triangle.
- The block link and the attribute link of one tile are not ordered against each other, and
  nothing is ordered between tiles.
- A tile's requests leave its request FIFO in the order in which it sends them, so they reach
  each bank port in that order.

Fetch path
==========

A tile sends a request as its request register loads, and allocates the next return-buffer
entry to it. Entries are allocated in order 0 to 7 and then 0 again, starting at 0 after a
core reset, and an entry is allocated only when it is free. Each allocated entry is written
exactly once, by the response to its request, and is free again from the cycle in which its
beat moves into the attribute output register.

Each tile has a 5-entry request FIFO at the top. In each cycle the arbiter of bank b looks at
the FIFO heads that go to bank b and grants one of them. A granted request appears on
``freq_data[b]`` with ``freq_valid[b]`` high in the next cycle. Without contention a request
that loads the tile's request register at edge 0 is on the bank port in the cycle after
edge 2, its response is on ``frsp_`` L cycles later, and its entry is written at edge 5 + L.
Counted from the cycle n in which the request is on ``freq_``, the beat is on ``attr_data``
with ``attr_valid`` high in cycle n + L + 3 when it is the tile's oldest beat and the attribute
output register is empty or transfers its beat at the end of cycle n + L + 2. When beats
ahead of it wait, it is on ``attr_data`` in the cycle after the beat ahead of it transfers.

When no core reset intervenes, every request produces exactly one attribute beat.

Registers
=========

The APB slave has 32-bit registers at these byte addresses. Reads and writes take no wait
states once ``pready`` is high.

=========  ================  ======  ===========================  ==================================
Address    Name              Access  Reset value                  Meaning
=========  ================  ======  ===========================  ==================================
``0x000``  ``MAP0``          RW      ``0x1AFAC688``               staged map bits 31:0
``0x004``  ``MAP1``          RW      ``0x8FAC23EB``               staged map bits 63:32
``0x008``  ``MAP2``          RW      ``0xB1A23E68``               staged map bits 95:64
``0x00C``  ``MAP3``          RW      ``0x1AFAC688``               staged map bits 127:96
``0x010``  ``MAP4``          RW      ``0x8FAC23EB``               staged map bits 159:128
``0x014``  ``MAP5``          RW      ``0xB1A23E68``               staged map bits 191:160
``0x018``  ``BEATS``         RW      ``0x00000006``               bits 3:0, staged beats per triangle
``0x01C``  ``COMMIT``        RW      ``0x00000000``               write bit 0 = 1 to commit, read
                                                                  bit 0 = commit pending
``0x020``  ``STATUS``        RO      ``0x00000000``               bit 0 idle, bit 1 bank error, bit 2
                                                                  commit pending
``0x024``  ``ACTIVE_BEATS``  RO      ``0x00000006``               bits 3:0, active beats per triangle
=========  ================  ======  ===========================  ==================================

The reset values of ``MAP0`` to ``MAP5`` and ``BEATS`` are set by the power-up reset, and by
an APB reset alone while no commit is pending. Unused bits read as 0.

APB transfers
-------------

A transfer has a setup cycle (``psel`` high, ``penable`` low) and then access cycles (``psel``
and ``penable`` high). It completes at the edge that ends the first access cycle with
``pready`` high. ``prdata`` and ``pslverr`` are valid in that cycle. A write takes effect at the
completing edge. A write that completes with ``pslverr`` high changes nothing, and a read that
completes with ``pslverr`` high returns 0.

``pslverr`` is high for these transfers:

- an address that is not in the table, or whose bits 1 and 0 are not zero
- a write to ``STATUS`` or ``ACTIVE_BEATS``
- a write to ``MAP0`` to ``MAP5``, ``BEATS`` or ``COMMIT`` while a commit is pending
- a write to ``BEATS`` whose data, taken as the whole 32-bit word, is not 1 to 8

A write to ``COMMIT`` with bit 0 clear and no commit pending does nothing and completes
without error. ``prdata`` is 0 for every write.

Status
------

``STATUS.idle`` is 1 when no record is held in any cluster's input buffer or in the record
crossbar, every record credit is back, no tile has a record that it took and has not
finished (see Release), no request, tag or response is in the fetch crossbar, and no release
is pending. It therefore waits for every triangle in a tile's setup, walker and block FIFO.
It does not wait for block records or beats in the links' output stages. A release is pending
from the arrival of a batch's end-of-batch record until its ``rec_release`` pulse, or until a
core reset. A commit made while ``STATUS.idle`` is 1 changes no walk in progress.
``STATUS.bank_error`` is sticky until a core reset. ``STATUS.commit_pending`` equals ``COMMIT``
bit 0.

``idle`` and ``bank_error`` come from the ``clk`` domain through two-flop synchronizers, so
they show a change two to three ``pclk`` cycles late. ``ACTIVE_BEATS`` comes through a two-flop
synchronizer for each bit, and a read takes a sample only when it equals the sample before it,
so it shows a change three to four ``pclk`` cycles late and never a count that was not active.
A read that completes within the first two ``pclk`` cycles after ``pready`` rises (three for
``ACTIVE_BEATS``) may return the reset values (idle 0, bank error 0, active beats 6).

Commit
------

A write of 1 to ``COMMIT`` bit 0 launches a commit. From its completing edge the commit is
pending. The ``clk`` side copies the staged map and beat count into the active configuration
in one cycle, and the commit stops being pending one ``pclk`` edge after the request and the
synchronized acknowledge have both returned to 0 in the ``pclk`` domain. With both clocks running and no reset, a commit stops
being pending within eight ``pclk`` cycles, and ``ACTIVE_BEATS`` then shows the committed
beats. The tiles' ``cfg_`` registers follow the active configuration one to two cycles after
the copy.

Commit only while ``STATUS.idle`` is 1 and no record arrives. The outcome of a commit while
records flow is given under Contention.

Modes
=====

=========  ============  ==============  ==========================================================
Mode       ``scan_en``   ``test_mode``   Behaviour
=========  ============  ==============  ==========================================================
``func``   0             0               as this document specifies, ``clk`` at 909 ps, ``pclk``
                                         at 10 ns
``shift``  1             1               both clocks at 100 MHz, every clock gate open, reset
                                         synchronizers bypassed, chains shift one bit per edge
=========  ============  ==============  ==========================================================

In ``shift`` mode nothing else is specified. Return to ``func`` mode through a power-up reset.

Resets
======

Both resets are asserted asynchronously and released through synchronizers, and each domain's
registers are cleared while its clock runs. A port never accepts a transfer while the logic
behind it is in reset.

Core reset alone
----------------

A core reset of any length acts in full. Each reset synchronizer clears both of its flops as
soon as ``rst_n`` falls and releases at the second ``clk`` edge after ``rst_n`` rises (the
third when it resolves the rise late).

While ``rst_n`` is low, and until its synchronizers release:

- ``rec_ready``, ``rec_release``, ``freq_valid``, ``blk_valid`` and ``attr_valid`` are low.
  They fall with ``rst_n`` itself, so no transfer completes at the edge that clears the logic
  behind them.
- ``frsp_valid`` and ``frsp_data`` are ignored and raise no error.
- Every ``clk`` register is cleared. Tokens go to 0, record credits to 4 and request credits
  to 5. All buffers, queues, FIFOs, tags, markers and release counts empty, ``seq`` starts
  again at 0, return-buffer allocation at entry 0 and arbiter priority at tile 0, and
  ``STATUS.bank_error`` is 0.
- The active map and beat count return to the default map and 6.

Records, requests, block records and beats in flight are lost, and no ``rec_release`` comes
for a batch that was not released before the reset. The APB registers, the staged
configuration and a pending commit are kept. A commit that is pending when ``rst_n`` falls
stays pending, and ``COMMIT`` bit 0 reads 1, until it has been applied after the reset. After
the release ``rec_ready`` stays low until the ``clk`` side has sampled the commit request and
the pending bit through their synchronizers, and a pending commit is applied in the cycle in
which that wait ends. ``rec_ready`` rises within eight
``clk`` cycles after ``rst_n`` rises, and at the earliest one cycle after the configuration
that will govern the first record is active. A response with no tag is ignored while
``rst_n`` is low and in the cycles that end at the first L + 2 ``clk`` edges after ``rst_n``
rises, which covers every response to a request sent before the reset. From the cycle that
ends at edge L + 3 (L + 4 when the synchronizer resolves the release late) it sets
``STATUS.bank_error``. Because the active configuration returns to its default, you must
commit again after a core reset if you want the staged map.

APB reset alone
---------------

While ``presetn`` is low, and until its synchronizer releases, ``pready`` is low, so a
transfer in progress waits. ``pready`` falls with ``presetn`` itself, so no transfer
completes while the APB registers are in reset. The APB response registers and status synchronizers are cleared.
The commit handshake is not touched. The staged map and beats return to the default map and 6
beats, except while a commit is pending: a launched commit holds them until the ``clk`` side
has taken them, so it completes in full and the active configuration is never torn. Once the
commit is acknowledged, the staged values clear if ``presetn`` is still low. The ``clk``
domain and all ``clk`` ports are unaffected. ``pready`` rises at the third ``pclk`` edge after
``presetn`` rises (the fourth when the synchronizer resolves the rise late), and an access in
the first cycle after it completes normally.

Power-up reset
--------------

When ``rst_n`` and ``presetn`` are low at the same time for at least two ``pclk`` edges, the
commit request and the staged configuration are cleared as well, to the default map and 6
beats, even with a commit pending. This is the reset to use at power-up. Without it the request could power up high and
commit an unknown staged map.

Contention
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two or more tiles' FIFO heads go to one bank in one cycle
     - The bank's arbiter grants one. It takes the first requesting tile in the order p,
       p + 1, ... p + 7 (mod 8), where p is the bank's pointer. After a grant to tile t the
       pointer becomes t + 1, so the granted tile has the lowest priority. The pointer is 0
       after a core reset and does not move in a cycle without requests. A losing head stays
       at the head of its FIFO and waits, and requests behind it in that FIFO wait too. A
       waiting head is granted within eight cycles.
   * - Requests of different tiles on one bank port
     - Their interleaving follows from the arbitration and from the cycles at which the heads
       arrive, which depend on each tile's pipeline. Only the order within one tile is fixed.
   * - Several tiles are destinations of one head
     - Every destination whose token names the cluster and which holds a credit takes it in
       the same cycle. The others take it later, and the head stays until all bits clear. A
       tile takes a record at most once.
   * - A head that ends no batch and does not go to a tile whose token names its cluster
     - That tile does nothing and waits for the next head of the cluster.
   * - An end-of-batch head while a tile's four markers are in use
     - The tile neither takes nor skips it, and waits until a marker is freed.
   * - Two responses for one tile in one cycle
     - Cannot occur. A tile is granted at most one request per cycle, and every bank has the
       same latency.
   * - A return-buffer entry
     - Allocated in order and only when free, written once by its own response. Responses of
       one tile arrive in the order of their requests.
   * - A commit while records flow
     - The new map applies between two records of each cluster's distribution. Records already
       tested against the map keep their pending masks. A tile fetches each triangle with the
       beat count that it held when the record left its queue, and walks it with the mask
       that it held when the walk started. Setup trims a small triangle's box with the mask
       that it holds a few cycles earlier, so a triangle set up under the old map and walked
       under the new one can miss blocks of screen tiles that the new map gives the tile.
       Each triangle still gives exactly one ``last`` record and as many beats as its
       ``beats`` field says. Which records see which configuration is not fixed.
   * - An APB write to ``MAP0`` to ``MAP5``, ``BEATS`` or ``COMMIT`` while a commit is pending
     - ``pslverr`` is high and nothing changes.
   * - A read of ``STATUS`` while a commit completes
     - Returns either the pending or the completed state.
   * - ``frsp_valid[b]`` high in a cycle with no request due on bank b (a response with no tag)
     - The beat is dropped and ``STATUS.bank_error`` is set. The check runs while the block is
       idle too. It ignores such a response only while ``rst_n`` is low and in the cycles
       that end at the first L + 2 ``clk`` edges after ``rst_n`` rises. From the cycle that
       ends at edge L + 3 (L + 4 when the synchronizer resolves the release late) it sets
       the bit.
   * - ``frsp_valid[b]`` low in a cycle in which a response is due (a due tag with no response)
     - The entry is still written, with whatever ``frsp_data[b]`` holds in that cycle, the beat
       goes out on the attribute link as usual, and ``STATUS.bank_error`` is set.
   * - Several tiles fetch the same slot
     - Each request is separate, and each gets its own response.
   * - A cluster rewrites a slot before its batch is released
     - Not allowed. A tile may then receive either the old or the new beat.
