===================
Release 1.2 attempt
===================

The layout of commit 4d88df2 was built once from a clean clone of that commit, with
``build/`` a link to an empty folder outside the checkout, by ``SIGNOFF_ALL_RECORD=1 make
signoff`` (runs tile-17 and top-56, sign-off version 1.6d). It holds the active map in a copy
for each half of the strip, splits the control's guide at the centre cut, narrows the channel
between the rows and the south margin, and lets the top's tree and global-route repairs pad
only ends that miss hold (``top_route.rst``, runs top-50 to top-55). Both levels pass
sign-off, but the run ends ``SIGNOFF-ALL FAIL: top_floorplan flat_timing``:

.. code-block:: text

    Step             Result                                         Minutes
    checkout         PASS                                               0.0
    tile_build       PASS                                               2.7
    tile_views       PASS                                               0.1
    tile_signoff     PASS                                              20.4
    tile_floorplan   PASS                                               0.2
    top_build        PASS                                              15.2
    bumps            PASS                                               0.0
    top_signoff      PASS                                              84.2
    top_floorplan    FAIL exit 2                                        0.7
    scan_sim         PASS                                               0.2
    xsim             PASS                                               0.1
    flat_timing      FAIL exit 2                                        0.8
    power_sim        PASS                                               4.9
    power_check      PASS                                               0.6
    ir_check         PASS                                               0.8
    total                                                             113.8

    SIGNOFF-ALL FAIL: top_floorplan flat_timing

Release 1.2 is therefore not released. Flat timing misses setup, which release 1.1 meets, so
release 1.2 is not at least as good as release 1.1 on every target, and release 1.1 stays the
released layout, with its hand-off views and integration notes. No release run was made of this
build, and ``runs/signoff.csv`` keeps release 1.1's record: the figures that top-56's
``--record`` wrote into the checkout were not committed, and the table below gives them.

Sign-off
--------

tile-17 equals tile-15 in every figure recorded (setup +17.8 ps, hold +2.0 ps, 13.31 mW),
since the tile did not change::

    SIGNOFF PASS rfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

top-56 (lines of its report)::

    PASS  slack        45 of 45 items passed, 759 s
    PASS  mutants      2 of 2 items passed, 1004 s
    PASS  routing      6 of 6 items passed, 1174 s
    PASS  power        4 of 4 items passed, 1353 s
    PASS  lvs          7 of 7 items passed, 1367 s
    PASS  ir           2 of 2 items passed, 1738 s
    PASS  drc          3 of 3 items passed, 3407 s
    PASS  clocks       16 of 16 items passed, 5028 s
    SIGNOFF PASS rfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures below come from its report (``report.json``): mutants 30 of 30 and 19 of 20 in
control logic, the drop 10.70 mV at most, the port register skew 40.5 ps and the clock slew
49.0 ps.

==============================  ==========================  ==========================
Figure                          top-48 (release 1.1)        top-56 (release 1.2 attempt)
==============================  ==========================  ==========================
Setup / hold slack (sign-off)   +8.8 ps / +6.8 ps           +11.8 ps / +7.5 ps
Power over the peak window      138.98 mW                   138.09 mW
Static drop (sign-off)          1.57% on each rail          1.53% at most (10.70 mV)
Port register skew              32.5 ps                     40.5 ps (limit 45.5 ps)
Clock slew at registers         not recorded                49.0 ps (limit 60 ps)
Synthesized cells               43,099                      43,411
Placed logic cells of the top   78,355                      74,650
Hold buffers of the top         17,456                      14,472
SLVT share of the top           11.7%                       14.2%
Global-route overflow           111 tracks                  104 tracks
==============================  ==========================  ==========================

The project's checks
--------------------

On the same routed netlists and sign-off's parasitics:

- the strip's crossings (``make check-floorplan-top-final``): 32.5%, 56.4% and 27.7% at the
  three column cuts and 60.6% at the most crowded cut of the sweep (x = 184.3 um), 28 nets
  over the bound of 60% (top-48: 62.1% at the centre cut and 72.2% at the sweep's peak);
- flat timing fails setup at the slow corner and passes hold at both corners::

    FAIL setup: WNS -7.5 ps, TNS -375.7 ps, 137 failing endpoints, none allowed
         -7.5  top only       rec_valid[4] -> g_cluster[4].u_link_in.head_data[112]$_DFF_P_/D
         -7.2  top only       rec_data[1115] -> g_cluster[7].u_link_in.captured_box[15]$_DFF_P_/D
    PASS hold: WNS 12.2 ps, TNS 0.0 ps, 0 failing endpoints, none allowed
      clk    tiles' mean minus the top's mean: 18.0 ps
      clk    port delays count from the mean over all registers, 14.2 ps from the top's own mean
    PASS hold: WNS 4.2 ps, TNS 0.0 ps, 0 failing endpoints, none allowed     (fast corner)

- 62 of 62 scan chains shift, and the four-state reset leaves no checked output unknown;
- idle 4.299 mW against sustained 113.411 mW, 3.8% (limit 15%), 100% of 290,610 cells
  annotated in both runs;
- the drop at every placement at the peak run's 139.59 mW (``IR CHECK PASS``): 1.328% at most
  (u_tile7, VDD; 1.660% at 1.25 times), the top's own worst points 1.700% on VDD and 1.642% on
  VSS.

Flat timing counts the record inputs' budget from the mean clock arrival over the registers of
both levels, which lay 14.2 ps after the top's own mean, from which sign-off and the routed
repair count it, since the top's registers stood 18.0 ps before the tiles' mean. The routed
repair's margins covered that difference for the inputs' hold and the outputs' setup, but not
for the inputs' setup. The routed repair now also times every ``clk`` input's
setup harder by a margin (``TOP_FLAT_INPUT_SETUP_MARGIN``, 20 ps, commit e21bd49).

top-57 rebuilt top-56's top from the global-route stage with that margin, in the same build
(``make top-final``, 4.4 minutes), and sign-off's parasitics (``--only parasitics``, 8.0
minutes) and flat timing were run on it. The routed repair ended with setup met in its own
timing, and flat timing passes::

    PASS setup: WNS 7.9 ps, TNS 0.0 ps, 0 failing endpoints, none allowed
    PASS hold: WNS 12.2 ps, TNS 0.0 ps, 0 failing endpoints, none allowed
    FLAT TIMING PASSED at the slow corner
    PASS hold: WNS 4.2 ps, TNS 0.0 ps, 0 failing endpoints, none allowed
    FLAT TIMING PASSED at the fast corner

The rest of sign-off and of the project's checks was not run on top-57; a whole run of commit
e21bd49 is the next step towards release 1.2.

Whole run of commit e21bd49
---------------------------

``SIGNOFF_ALL_RECORD=1 make signoff`` from a clean clone of commit e21bd49 with an empty build
folder (runs tile-18 and top-58, 111.2 minutes) ended on the strip alone::

    tile_signoff     PASS                                              18.4
    top_signoff      PASS                                              83.2
    top_floorplan    FAIL exit 2                                        0.6
    scan_sim         PASS                                               0.1
    xsim             PASS                                               0.1
    flat_timing      PASS                                               0.9
    power_check      PASS                                               0.6
    ir_check         PASS                                               0.8
    SIGNOFF-ALL FAIL: top_floorplan

    SIGNOFF PASS rfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS setup: WNS 7.9 ps, TNS 0.0 ps, 0 failing endpoints, none allowed      (flat, slow corner)
    PASS hold: WNS 4.2 ps, TNS 0.0 ps, 0 failing endpoints, none allowed       (flat, fast corner)
    FAIL bisection: most crowded cut at x = 184.3 um: 2957 nets, 60.8% of 4867 tracks on M2,M4,M6 in a strip of 82.9 um, bound 60.0%

top-58 passes sign-off with setup +26.3 ps and hold +7.5 ps, 138.08 mW over the peak window, a
drop of 1.53% at most, port register skew 40.6 ps (limit 45.5 ps), clock slew 49.0 ps, and
mutants 30 of 30 and 19 of 20. Flat timing holds setup +7.9 ps and hold +12.2 ps at SS and
+4.2 ps at FF; idle power is 4.297 mW against 113.365 mW sustained (3.8%, 100% of 290,586 cells
annotated); the drop at every placement is 1.328% at most (u_tile7, VDD) and the top's own worst
points 1.700% and 1.642%. The strip's cuts are 32.5%, 56.5% and 27.7%, and 60.8% at the sweep's
peak; the top holds 14,433 hold buffers and 74,626 placed logic cells (SLVT 14.4%), and global
routing ends 104 tracks over. tile-18 equals tile-15.

This layout meets every target that release 1.1 meets and misses the strip's bound and the
overflow by less, so it is the candidate for release 1.2. Its figures were committed to
``runs/signoff.csv`` as a commit of their own. The release runs (``signoff run --release`` at
both levels on the same build), the hand-off views, the drop maps and the integration notes of
release 1.2 were not made in this session; until they are, release 1.1 stays the released
layout.

