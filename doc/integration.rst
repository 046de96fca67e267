===========================
Broadbill-RFE integration
===========================

These notes are for the team that places Broadbill-RFE in the GPU. The ports, formats and
rules are specified in *Broadbill-RFE interface*, and the floorplan, clocking and budgets in
*Broadbill-RFE specification*.

Hand-off views
==============

Both levels are delivered. ``rfe_tile`` is placed eight times inside ``rfe_top``, so you
integrate ``rfe_top`` alone and need the tile's views only to read the top's hierarchy.

==================  ==============================================================
View                Content
==================  ==============================================================
GDS                 ``rfe_top`` with the tiles merged in, and ``rfe_tile``
LEF                 abstract of ``rfe_top``, pins, routing blockages up to M7 and
                    the M9 supply straps; abstract of ``rfe_tile``, pins and
                    routing blockages up to M6
Liberty             ``rfe_top`` and ``rfe_tile`` at the slow, typical and fast
                    corners, each written in a session of its own from the
                    routed layout and the constraints without their driving
                    cell
Netlist             Verilog of each level after routing, scan chains stitched
SPEF                extracted parasitics of each level
SDC                 the constraints of each level for the ``func`` and ``shift``
                    modes
IR maps             static drop per rail at peak-load power, at both levels
==================  ==============================================================

``make handoff`` builds the GDS, netlist, SPEF, SDC, LEF and Liberty views of both levels
into ``build/handoff`` from a clean checkout with the installed tools (``make top-abstract``
writes the top's views alone). The IR maps are the sign-off run's ``ir/NET.voltage.csv`` of
each level. The top's Liberty views carry its ports' timing arcs and checks as the router's
timing model writes them. They were written from run top-32; no check of the project reads
them back or compares them with flat timing. Figures that rest on an estimate are marked as
such in the run records.

Clocks
======

``clk`` (1.1 GHz, 909 ps) and ``pclk`` (100 MHz) enter on the west edge and are
asynchronous to each other. In the ``shift`` mode both run at 100 MHz. The block's insertion
target is 350 ps from the ``clk`` port to any register at the slow corner, and the Liberty
view gives the measured latency. Balance your tree to that latency at the port. The port
budgets count from the mean clock arrival at the block's registers, so they hold once the
tree is balanced to it.

The block gates its own clocks. It needs ``clk`` running during a core reset and at all
times that the banks may return a beat, and ``pclk`` running during an APB reset.

Reset sequencing
================

At power-up, hold ``rst_n`` and ``presetn`` low together for at least four ``pclk`` cycles
with both clocks running. This power-up reset is the only one that clears the commit request
and the staged configuration. Release the two in any order. ``rec_ready`` rises within eight
``clk`` cycles after ``rst_n`` rises, and ``pready`` within three ``pclk`` cycles after
``presetn`` rises.

After the release the block runs the default map (tile (x + 2y) mod 8 owns map entry
(x, y)) with six beats per triangle. To run another configuration, write ``MAP0`` to
``MAP5`` and ``BEATS``, write 1 to ``COMMIT``, poll ``COMMIT`` until it reads 0, and check
``ACTIVE_BEATS``. Commit only while ``STATUS.idle`` reads 1 and no cluster sends records.

You may assert either reset alone at any time. A core reset alone loses every record and
beat in flight, returns the active configuration to the default, and sends no release for a
batch sent before it. Reset the clusters' links and the fine rasterizers with it, and treat
every slot of an unreleased batch as free once ``rst_n`` is low. Commit again after it if you
need the staged map. An APB reset alone leaves the core running and completes any launched
commit.

Cluster and bank obligations
============================

The clusters and their banks must do the following. The block does not check any of it
except the bank timing.

- Write beat k of slot s into bank (s + k) mod 8 before sending the slot's record.
- Rewrite the slots of a batch only after ``rec_release`` has pulsed for that batch. The
  pulses of one cluster come in batch order, one per batch.
- End every batch with a record that has ``eob`` set. A cluster that stops in mid-batch holds
  every tile that reaches it, and so the whole array.
- Write the seven reserved bits of every record (143 to 137) as zero.
- Give a record a box in screen tiles that covers its triangle. The block clips the triangle
  to the box, so the parts outside it are not rasterized.
- Hold ``rec_valid`` and ``rec_data`` until the transfer, once ``rec_valid`` is high.
- Serve bank b on port b with a latency of exactly ``BANK_LATENCY`` cycles (2 as built), one
  response per request, in order, with no ready. A request may arrive in every cycle. The
  response data must be valid in the cycle in which ``frsp_valid`` is high. A missing or
  extra response sets ``STATUS.bank_error``.

A cluster may wait for the release of a batch before it sends its next one. The release does
not depend on later batches, so this cannot deadlock.

Fine rasterizer obligations
===========================

Each tile sends block records and attribute beats on two separate links in triangle order.
Every triangle ends with one block record marked ``last`` and owns the number of beats in its
``beats`` field, so you pair beats with triangles by counting. The two links are not ordered
against each other, so buffer one against the other. A ready held low stalls that tile, and
through the tokens it can hold every tile once the others reach the stalled tile's cluster.

Pins
====

===========  ==========  =================================================================
Edge         Layers      Ports
===========  ==========  =================================================================
north        M5, M7      ``rec_``, ``freq_`` and ``frsp_`` of cluster c in the c-th eighth
                         of the edge, from west to east
south        M5, M7      ``blk_`` and ``attr_`` of tile t in the t-th eighth of the edge,
                         from west to east
west         M4, M6      ``clk``, ``rst_n``, ``pclk``, ``presetn``, APB, ``scan_en``,
                         ``test_mode``, ``scan_in``, ``scan_out``
===========  ==========  =================================================================

Pins are placed by the floorplan script, and the DEF gives their final positions. The
outline is 3:2, 414.72 x 276.48 um (run top-26). The block uses M2 to M7 for signals, and
M8 and M9 for power only.

Power
=====

The block has one supply pair, VDD and VSS. Its power pins are the M9 straps that run under
the bump columns of their own rail. The drop analysis assumes this bump map, which the
package fixes:

- VDD and VSS bumps lie on a 50 um grid starting at (25, 25) um from the die's lower left
  corner.
- Column i, at x = 25 + 50i, carries VDD for even i and VSS for odd i.
- A square landing pad of 16 um over each bump feeds the M9 strap beneath it.
- The bumps are the only feed points.

If the package gives another grid, offset or pad size, the drop analysis must be run again.
The drop budget is 1.8% of VDD at the top, from the bumps to the tile pins, and 0.6% in each
tile, at peak-load power. Their sum, 2.4%, is the limit of 3% at 1.25 times peak-load power.
