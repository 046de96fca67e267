======================================
Core reset and commit crossing (1.2.1)
======================================

Three faults at the top's ports came from the reset and configuration crossing, and commits
bf2b19f, 5437928 and cd78c28 mend them (see the specification's RTL freeze section and review
rows D6, C19 and C20):

- A commit that was pending when ``rst_n`` fell alone was lost in about the last two thirds of
  its pending time. The ``pclk`` side dropped the request once the acknowledge was seen, and a
  core reset then cleared the acknowledge and the active configuration, so after the reset
  nothing was applied and the handshake completed. ``+test=reset_commit`` on the earlier RTL::

      ERROR: reset 23.0 ns after the commit: tile 0 sent the record after the reset, expected
      destinations 00001000 under the committed configuration with 3 beats

- ``rec_ready``, ``rec_release``, ``freq_valid``, ``blk_valid`` and ``attr_valid`` stayed high
  until the first ``clk`` edge after ``rst_n`` fell. ``+test=reset_ports`` on the earlier RTL::

      ERROR: rec_ready 00000010 1 edges after rst_n fell, expected 0

- ``ACTIVE_BEATS`` could read a mix of two counts. The probe bench's ``+test=active_beats_skew``
  forces such a sample into the synchronizers and read 4 and 10 on the earlier RTL, where only
  6 and 8 were ever active.

The three tests fail on the earlier RTL and pass on commit cd78c28, whose bench runs all pass.

Trial layouts
-------------

The first mend was built in a scratch build folder at 8 threads and timed by sign-off's slack
check alone (``--only slack``):

=======  =================================================  ================  ==============
Run      RTL                                                Top setup / hold  Worst setup
=======  =================================================  ================  ==============
top-59   the record capture on the gated ``rec_ready``      +12.0 / +3.0 ps   ``rec_valid[4]``
                                                                              to the link's
                                                                              head register
top-60   the capture on the ready register, as committed    +29.2 / +7.4 ps   record inputs
=======  =================================================  ================  ==============

The gate put an AND into the record inputs' path to the head register, which flat timing
counts from a later mean arrival than sign-off. The capture now reads the register, because
the reset clears every count, select and flag that a capture at that edge would change.

Whole runs
----------

``SIGNOFF_ALL_RECORD=1 make signoff`` ran from a clean clone of commit bf2b19f with an empty
build folder. Its tile sign-off (tile-19) failed the sdc check alone::

    FAIL  sdc          21 of 22 items passed
            fail limits/shift: set_max_delay: 4.909 (at most 0.909)

In shift mode the reset synchronizer passes ``rst_n`` to the tile's new gates, so ``rst_n``
reached ``blk_valid`` and ``attr_valid`` with 4,000 ps of output budget after it (-3.3 ns under
the one-period bound), and a longer bound breaks the limit. Commit 5437928 enables the tile's
gates with the synchronized reset ORed with ``test_mode``, so the path is gone in shift mode. The
run was stopped. The next ``make signoff``, of commit 5437928, failed the tile's sdc and
exceptions checks (tile-20) on the same bound, which that commit had left in the tile's shift
constraints and which now matched no path. Commit cd78c28 removes it, and changes nothing else;
the shift constraints are not an input of the layout.

That run's builds were kept: the tile built in 2.8 minutes and the top in 27 minutes, beside a
CI run. The checkout was moved on to cd78c28, ``make signoff`` was stopped, and its remaining
steps were run by hand, with the same commands, on the same builds:

.. code-block:: text

    Step             Result                                         Minutes
    tile_build       PASS (make signoff of 5437928)                     2.8
    tile_views       PASS (make signoff of 5437928)                     0.1
    top_build        PASS (make signoff of 5437928)                    27
    tile_signoff     PASS, tile-21                                     18
    tile_floorplan   PASS (make signoff of 5437928)                     0.1
    bumps            PASS                                               0
    top_signoff      PASS, top-61                                      80
    top_floorplan    FAIL exit 2 (the strip's crossings)                0.2
    scan_sim         PASS                                               0.2
    xsim             PASS                                               0.1
    flat_timing      PASS                                               0.9
    power_sim        PASS                                               4
    power_check      PASS                                               0.6
    ir_check         PASS                                               0.8

So every step passes but the top's floorplan check, on the strip's crossings alone, as in
top-58.

tile-21 passes every check of the tile::

    SIGNOFF PASS rfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its setup is +23.7 ps and hold +1.8 ps (+17.8 and +2.0 ps in tile-18), power 13.20 mW, the drop
0.266%, 24,039 synthesized cells, mutants 30 of 30 and 20 of 20.

top-61 (lines of its report)::

    PASS  slack        45 of 45 items passed, 824 s
    PASS  mutants      2 of 2 items passed, 1094 s
    PASS  ir           2 of 2 items passed, 1718 s
    PASS  drc          3 of 3 items passed, 3195 s
    PASS  crossings    11 of 11 items passed, 326 s
    PASS  clocks       16 of 16 items passed, 4826 s
    PASS  sdc          23 of 23 items passed, 4834 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==========================  ==========================
Figure                          top-58 (commit e21bd49)     top-61 (commit cd78c28)
==============================  ==========================  ==========================
Setup / hold slack (sign-off)   +26.3 ps / +7.5 ps          +7.8 ps / +7.4 ps
Power over the peak window      138.08 mW                   137.54 mW
Static drop (sign-off)          1.53% at most               1.64% at most (11.5 mV)
Port register skew              40.6 ps                     20.5 ps (limit 45.5 ps)
Clock slew at registers         not recorded                48.8 ps (limit 60 ps)
Synthesized cells               43,411                      43,575
Placed logic cells of the top   74,626                      77,713
Mutants                         30 of 30, 19 of 20          30 of 30, 19 of 20
==============================  ==========================  ==========================

The project's checks on the same routed netlists and sign-off's parasitics:

- the strip's crossings: 31.9%, 56.2% and 28.3% at the three column cuts and 61.2% at the
  most crowded cut of the sweep (x = 181.3 um), against 60% (top-58: 60.8%);
- flat timing passes: setup +6.9 ps and hold +10.6 ps at the slow corner, hold +3.3 ps at the
  fast corner, all 312,064 drivers annotated;
- 62 of 62 scan chains shift, and the four-state reset leaves no checked output unknown;
- idle 4.152 mW against sustained 113.144 mW, 3.7% (limit 15%), every cell annotated;
- the drop at every placement at the peak run's 139.14 mW (``IR CHECK PASS``): 1.332% at most
  (u_tile7, VDD; 1.665% at 1.25 times). The top's own worst point reads 1.857% on VDD, which
  the check notes as over the top's 1.8% share and does not judge (top-58: 1.700%).

Setup at the top fell from +29.2 ps in the trial top-60 to +7.8 ps. The worst paths run from
``rec_valid[0]`` to cluster 0's head register (``head_data[114]``), the record inputs' path
that the trial had measured at cluster 4. The trial had other placement and repair results for
the same kind of path, and its cause was not analysed further in this run.

The routed top by unit (``scripts/layout_picture.py --run top-61``):

.. image:: img/rfe_top_units_top61.png

Not run
-------

Release runs (``signoff run --release``), the hand-off views, the resolved SDC files and the
drop maps were not made for this layout. The top's figures were not compared with a release
run's bars.
