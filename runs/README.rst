Runs
====

Each row is one run that decided something. The records beside this file give the paths,
the cause and the fix. Slack is at the slow corner with 5% derates and the specification's
uncertainties; before the clock tree, clocks are ideal and hold is only indicative.
The hand-off SDC of release 1.1, with every port delay resolved on tile-15 and top-48 and read
back against their sign-off figures, is recorded in `handoff_sdc.rst <handoff_sdc.rst>`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells or area
     - Record
   * - tile-1
     - rfe_tile
     - detailed placement
     - -14.3
     - -50.7
     - not recorded
     - not routed
     - not run
     - 20,715 synthesized, 60.0%
     - `tile_placement.rst <tile_placement.rst>`_
   * - tile-2
     - rfe_tile
     - detailed placement, equivalence failed
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not run
     - 23,793 synthesized
     - `tile_placement.rst <tile_placement.rst>`_
   * - tile-3
     - rfe_tile
     - detailed placement
     - -7.2
     - -7.2
     - -9.1
     - not routed
     - not run
     - 26,320 placed, 57.9%, 4,431 um2
     - `tile_placement.rst <tile_placement.rst>`_
   * - tile-4
     - rfe_tile
     - detailed placement
     - -14.9
     - -21.9
     - -10.2
     - not routed
     - not run
     - 26,195 placed, 57.8%, 4,420 um2
     - `tile_placement.rst <tile_placement.rst>`_
   * - tile-5
     - rfe_tile
     - detailed placement
     - -0.5
     - -0.5
     - -10.6
     - not routed
     - not run
     - 26,484 placed, 57.7%, 4,443 um2
     - `tile_placement.rst <tile_placement.rst>`_
   * - top-1
     - rfe_top
     - detailed placement
     - -1,890
     - -1,638,483
     - not recorded
     - not routed
     - not run
     - 31,301 synthesized
     - `top_placement.rst <top_placement.rst>`_
   * - top-2
     - rfe_top
     - detailed placement
     - -2,602
     - -2,310,000
     - not recorded
     - not routed
     - not run
     - 32,367 synthesized
     - `top_placement.rst <top_placement.rst>`_
   * - top-3
     - rfe_top
     - detailed placement
     - -110.7
     - -3,743
     - not recorded
     - not routed
     - not run
     - 39,773 synthesized
     - `top_placement.rst <top_placement.rst>`_
   * - top-4
     - rfe_top
     - detailed placement
     - -111.0
     - -1,206
     - -3.0
     - not routed
     - not run
     - 39,797 synthesized, 60,921 placed
     - `top_placement.rst <top_placement.rst>`_
   * - top-5
     - rfe_top
     - global route, stopped in repair
     - -242.5
     - -148,053
     - not recorded
     - 21,592
     - not run
     - 39,797 synthesized
     - `top_placement.rst <top_placement.rst>`_
   * - top-6
     - rfe_top
     - detailed placement, taken back
     - -110.1
     - -7,005
     - not recorded
     - not routed
     - not run
     - 39,797 synthesized
     - `top_placement.rst <top_placement.rst>`_
   * - top-7
     - rfe_top
     - detailed placement
     - -65.7
     - -241
     - not recorded
     - not routed
     - not run
     - 42,699 synthesized
     - `top_placement.rst <top_placement.rst>`_
   * - top-8
     - rfe_top
     - detailed placement, taken back
     - -419.3
     - -3,569
     - not recorded
     - not routed
     - not run
     - 42,699 synthesized
     - `top_placement.rst <top_placement.rst>`_
   * - top-9
     - rfe_top
     - detailed placement, taken back
     - -65.7
     - -241
     - not recorded
     - not routed
     - not run
     - 42,699 synthesized
     - `top_placement.rst <top_placement.rst>`_
   * - tile-5
     - rfe_tile
     - detailed placement
     - -0.5
     - -0.5
     - -10.6
     - not routed
     - not run
     - 26,484 placed, 57.7%, 4,443 um2
     - `tile_placement.rst <tile_placement.rst>`_
   * - top-10
     - rfe_top
     - detailed placement, taken back
     - -91.9
     - -1,740
     - not recorded
     - not routed
     - not run
     - 42,699 synthesized
     - `top_placement.rst <top_placement.rst>`_
   * - tile-5
     - rfe_tile
     - detailed placement
     - -0.5
     - -0.5
     - -10.6
     - not routed
     - not run
     - 26,484 placed, 57.7%, 4,443 um2
     - `tile_placement.rst <tile_placement.rst>`_
   * - top-11
     - rfe_top
     - detailed placement, taken back
     - -76.8
     - -1,703
     - not recorded
     - not routed
     - not run
     - with the stages, not recorded
     - `top_placement.rst <top_placement.rst>`_
   * - tile-5
     - rfe_tile
     - detailed placement
     - -0.5
     - -0.5
     - -10.6
     - not routed
     - not run
     - 26,484 placed, 57.7%, 4,443 um2
     - `tile_placement.rst <tile_placement.rst>`_
   * - top-12
     - rfe_top
     - detailed placement, taken back
     - -990.0
     - -317,429
     - not recorded
     - not routed
     - not run
     - with the stages, not recorded
     - `top_placement.rst <top_placement.rst>`_
   * - tile-5
     - rfe_tile
     - detailed placement
     - -0.5
     - -0.5
     - -10.6
     - not routed
     - not run
     - 26,484 placed, 57.7%, 4,443 um2
     - `tile_placement.rst <tile_placement.rst>`_
   * - top-13
     - rfe_top
     - global placement, stopped
     - -750.3
     - -324,072
     - not recorded
     - not routed
     - not run
     - with the stages, not recorded
     - `top_placement.rst <top_placement.rst>`_
   * - top-14
     - rfe_top
     - detailed placement
     - -104.2
     - -4,149
     - -3.0
     - not routed
     - not run
     - 42,773 synthesized, 63,947 placed
     - `top_placement.rst <top_placement.rst>`_
   * - top-15
     - rfe_top
     - detailed placement
     - -31.8
     - -136
     - -3.0
     - not routed
     - not run
     - 43,168 synthesized, 64,329 placed
     - `top_placement.rst <top_placement.rst>`_
   * - top-16
     - rfe_top
     - detailed placement with scan flops outside their guides, taken back
     - -808.1
     - -58,122
     - not recorded
     - not routed
     - not run
     - 12,467 flops swapped
     - `top_placement.rst <top_placement.rst>`_
   * - top-17
     - rfe_top
     - detailed placement with scan flops
     - -119.5
     - -2,975
     - +3.5
     - not routed
     - not run
     - 65,292 placed, 12,467 scan flops
     - `top_placement.rst <top_placement.rst>`_
   * - top-18
     - rfe_top
     - detailed placement with scan flops
     - -47.7
     - -566
     - +3.5
     - not routed
     - not run
     - 43,150 synthesized, 65,406 placed
     - `top_placement.rst <top_placement.rst>`_
   * - tile-6
     - rfe_tile
     - routed, whole sign-off run (4 checks failed)
     - +18.8
     - 0
     - +7.9
     - 0 (router)
     - passed
     - 23,966 synthesized
     - `tile_route.rst <tile_route.rst>`_
   * - tile-7
     - rfe_tile
     - routed; sign-off stopped at the structure check
     - not recorded
     - not recorded
     - not recorded
     - 0 (router)
     - not run
     - low-threshold tree
     - `tile_route.rst <tile_route.rst>`_
   * - tile-8
     - rfe_tile
     - routed, whole sign-off run: SIGNOFF PASS
     - +18.0
     - 0
     - +8.8
     - 0 (router)
     - passed
     - 27,964 placed, 23,958 logic
     - `tile_route.rst <tile_route.rst>`_
   * - top-19
     - rfe_top
     - clock tree
     - -49.6
     - not recorded
     - +3.2
     - not routed
     - not run
     - 11,703 hold buffers
     - `top_route.rst <top_route.rst>`_
   * - top-20
     - rfe_top
     - clock tree with -max_skew 30, not kept
     - -21.6
     - not recorded
     - -70.7
     - not routed
     - not run
     - 13,004 hold buffers
     - `top_route.rst <top_route.rst>`_
   * - top-21
     - rfe_top
     - global route; legalization failed after it
     - not recorded
     - not recorded
     - not recorded
     - 31,444
     - not run
     - 44,924 buffers added by the repair
     - `top_route.rst <top_route.rst>`_
   * - top-22
     - rfe_top
     - global route and its repair
     - -4.1
     - not recorded
     - not recorded
     - 7,869
     - not run
     - not recorded
     - `top_route.rst <top_route.rst>`_
   * - top-23
     - rfe_top
     - detailed route of top-22, stopped
     - not recorded
     - not recorded
     - not recorded
     - 6,410 router violations
     - not run
     - not recorded
     - `top_route.rst <top_route.rst>`_
   * - top-24
     - rfe_top
     - global route and its repair
     - -39.2
     - not recorded
     - not recorded
     - 6,430
     - not run
     - centre guide 110 um
     - `top_route.rst <top_route.rst>`_
   * - top-25
     - rfe_top
     - global route and its repair
     - +14.1
     - 0
     - met
     - 2,125
     - not run
     - die 414.72 x 276.48 um
     - `top_route.rst <top_route.rst>`_
   * - top-26
     - rfe_top
     - routed; sign-off timing only
     - -14.7
     - -87
     - -48.0
     - 118, 0 router violations
     - not run
     - not recorded
     - `top_route.rst <top_route.rst>`_
   * - top-27
     - rfe_top
     - routed, repaired on extracted wires; whole sign-off run stopped after its power check
     - +9.0 (router's reading)
     - 0
     - -0.1 at FF (sign-off)
     - 0 (router)
     - not run
     - not recorded
     - `top_route.rst <top_route.rst>`_
   * - top-28
     - rfe_top
     - routed, whole sign-off run: SIGNOFF FAIL (drop, scan enable slew, tile scan inputs)
     - slack check passed
     - 0
     - slack check passed
     - 0 (router)
     - see record
     - 74,875 placed top cells
     - `top_route.rst <top_route.rst>`_
   * - top-29
     - rfe_top
     - routed with the scan enable's tree repaired; sign-off's electrical and slack checks pass
     - +6.4 (router's reading)
     - 0
     - +10.0 (router's reading)
     - 0 (router)
     - not run
     - not recorded
     - `top_route.rst <top_route.rst>`_
   * - top-30
     - rfe_top
     - routed; sign-off checks of equivalence, RTL, crossings, electrical and slack pass; drop fails
     - slack check passed
     - 0
     - slack check passed
     - 166, 0 router violations
     - not run
     - 43,032 synthesized
     - `top_route.rst <top_route.rst>`_
   * - top-31
     - rfe_top
     - routed; whole sign-off run stopped after routing: drop passes, nine input ports without a buffer
     - slack check passed
     - 0
     - slack check passed
     - 409, 0 router violations
     - passed LVS; DRC not run
     - 43,032 synthesized
     - `top_route.rst <top_route.rst>`_
   * - top-32
     - rfe_top
     - routed, whole sign-off run: every check of the top passes; ``levels`` fails until the tile's run is redone on the current RTL
     - +21.9 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 409, 0 router violations
     - 0
     - 43,024 synthesized, 77,198 placed
     - `top_route.rst <top_route.rst>`_
   * - tile-9
     - rfe_tile
     - tile-8's GDS, whole sign-off run on the current RTL: SIGNOFF PASS
     - +18.0 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0 (router)
     - 0
     - 23,966 synthesized, 27,964 placed
     - `tile_route.rst <tile_route.rst>`_
   * - tile-10
     - rfe_tile
     - tile-8's GDS, whole sign-off run with power over the peak window and the tile's own bench: SIGNOFF PASS
     - +18.0 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0 (router)
     - 0
     - 23,966 synthesized, 27,964 placed
     - `tile_route.rst <tile_route.rst>`_
   * - top-33
     - rfe_top
     - routed with M3 straps under the strip's M7 straps: 20,368 ``Rect Only`` violations on M3
     - not timed
     - not timed
     - not timed
     - 128, 20,368 router violations
     - not run
     - 43,024 synthesized
     - `top_route.rst <top_route.rst>`_
   * - top-34
     - rfe_top
     - floorplan only: a taller strip puts a channel at 12.53 um, over the limit
     - not reached
     - not reached
     - not reached
     - not routed
     - not run
     - 421.20 x 280.80 um die
     - `top_route.rst <top_route.rst>`_
   * - top-35
     - rfe_top
     - routed with M3 straps beside the strip's M7 straps, whole sign-off run: SIGNOFF PASS
     - +19.0 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 297, 0 router violations
     - 0
     - 43,024 synthesized, 77,038 placed
     - `top_route.rst <top_route.rst>`_
   * - top-36, top-37
     - rfe_top
     - routed, repaired against flat timing's mean arrival; flat timing still fails
     - flat -1.9 and -6.7
     - see record
     - flat -3.0 and +3.1 at FF
     - 0 router violations
     - not run
     - 14,984 and 16,307 hold buffers
     - `top_route.rst <top_route.rst>`_
   * - top-38
     - rfe_top
     - routed with the repair margins for flat timing, whole sign-off run
     - +21.9 (sign-off); flat +6.6
     - 0
     - +7.2 (sign-off); flat +1.1 at FF
     - 297, 0 router violations
     - 0
     - 43,024 synthesized, 78,388 placed
     - `top_route.rst <top_route.rst>`_
   * - top-39
     - rfe_top
     - placement only, the distribution under its clusters' pins: strip 60.7% and 69.4%
     - -492 at global placement
     - not recorded
     - not recorded
     - not routed
     - not run
     - 43,024 synthesized
     - `top_route.rst <top_route.rst>`_
   * - tile-11
     - rfe_tile
     - release 1.0: rebuilt from an empty build folder by ``make signoff`` (layout equal to
       tile-8's), whole sign-off run with ``--record``: SIGNOFF PASS
     - +18.0 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0 (router)
     - 0
     - 23,966 synthesized, 27,964 placed
     - `release.rst <release.rst>`_
   * - top-40
     - rfe_top
     - release 1.0: rebuilt by ``make signoff`` (layout equal to top-38's), whole sign-off run
       with ``--record``: SIGNOFF PASS; strip crossings fail the project's check
     - +21.9 (sign-off); flat +6.6
     - 0
     - +7.2 (sign-off); flat +1.1 at FF
     - 297, 0 router violations
     - 0
     - 43,024 synthesized, 78,388 placed
     - `release.rst <release.rst>`_
   * - tile-12
     - rfe_tile
     - release 1.0: ``signoff run --release`` on tile-11's build: SIGNOFF PASS
     - +18.0 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0 (router)
     - 0
     - as tile-11
     - `release.rst <release.rst>`_
   * - top-41
     - rfe_top
     - release 1.0: ``signoff run --release`` on top-40's build: SIGNOFF PASS
     - +21.9 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 297, 0 router violations
     - 0
     - as top-40
     - `release.rst <release.rst>`_
   * - tile-13
     - rfe_tile
     - trial, not released: the hold-buffer cut, sign-off's slack, clocks and sdc checks
     - +17.8 (sign-off)
     - 0
     - +2.0 (sign-off)
     - 0 (router)
     - not run
     - 468 hold buffers
     - `tile_route.rst <tile_route.rst>`_
   * - top-42
     - rfe_top
     - trial, not released: the top on tile-13's views, sign-off's slack check
     - -5.5 (sign-off)
     - -25
     - not recorded
     - not recorded
     - not run
     - 12,904 hold buffers inserted
     - `tile_route.rst <tile_route.rst>`_
   * - top-43
     - rfe_top
     - routed, scratch build on tile-13's views: sign-off's slack check passes, flat hold at FF fails
     - +14.5 (sign-off)
     - 0
     - +7.4 (sign-off); flat -13.4 at FF
     - not recorded
     - not run
     - 13,118 hold buffers inserted
     - `top_route.rst <top_route.rst>`_
   * - top-44
     - rfe_top
     - routed, scratch build: sign-off's slack check fails hold by 0.3 ps, flat hold at FF fails
     - +9.9 (sign-off)
     - 0
     - -0.3 (sign-off); flat -7.0 at FF
     - not recorded
     - not run
     - 12,438 hold buffers inserted
     - `top_route.rst <top_route.rst>`_
   * - top-45
     - rfe_top
     - routed, scratch build with the tiles' clocks balanced: flat setup fails on two release outputs
     - +4.2 (sign-off); flat -36.5
     - 0 (sign-off); flat -59.0
     - +6.3 (sign-off); flat +4.2 at FF
     - not recorded
     - not run
     - 12,748 hold buffers inserted, 13 tile clock buffers
     - `top_route.rst <top_route.rst>`_
   * - top-46
     - rfe_top
     - routed, scratch build: sign-off's slack check and flat timing pass
     - +11.2 (sign-off); flat +5.0
     - 0
     - +6.3 (sign-off); flat +4.2 at FF
     - not recorded
     - not run
     - 12,732 hold buffers inserted
     - `top_route.rst <top_route.rst>`_
   * - tile-14
     - rfe_tile
     - whole sign-off run of commit 35fc093 (reverted), ``make signoff`` from a clean checkout: SIGNOFF PASS, recorded there only
     - +17.8 (sign-off)
     - 0
     - +2.0 (sign-off)
     - 14 tracks of overflow in global routing (target of none not met), 0 router violations
     - 0
     - 26,995 placed, 57.7% placed, 60.0% routed, 468 hold buffers
     - `top_route.rst <top_route.rst>`_
   * - top-47
     - rfe_top
     - whole sign-off run of commit 35fc093 (reverted), ``make signoff`` from a clean checkout: SIGNOFF FAIL, clocks (port register skew 75.6 ps against 45.5 ps)
     - +11.2 (sign-off); flat +5.0
     - 0
     - +6.3 (sign-off); flat +4.2 at FF
     - 152, 0 router violations
     - 0
     - 43,099 synthesized, 73,527 placed logic cells, 12,732 hold buffers inserted
     - `top_route.rst <top_route.rst>`_
   * - tile-15
     - rfe_tile
     - whole sign-off run of commit e06341f, ``make signoff`` from a clean checkout: SIGNOFF PASS, recorded
     - +17.8 (sign-off)
     - 0
     - +2.0 (sign-off)
     - 14 tracks of overflow in global routing (target of none not met), 0 router violations
     - 0
     - 26,995 placed, 57.7% placed, 60.0% routed, 468 hold buffers
     - `top_route.rst <top_route.rst>`_
   * - top-48
     - rfe_top
     - whole sign-off run of commit e06341f, ``make signoff`` from a clean checkout: SIGNOFF PASS, recorded; the strip's crossings fail the project's floorplan check
     - +8.8 (sign-off); flat +9.5
     - 0
     - +6.8 (sign-off); flat +4.2 at FF
     - 111 (target of none not met), 0 router violations
     - 0
     - 43,099 synthesized, 78,355 placed logic cells, 17,456 hold buffers
     - `top_route.rst <top_route.rst>`_
   * - tile-16
     - rfe_tile
     - release run (``signoff run --release``) on tile-15's build, checkout of commit 46e7018: SIGNOFF PASS, record 24 of 24
     - +17.8 (sign-off)
     - 0
     - +2.0 (sign-off)
     - as tile-15
     - 0
     - as tile-15
     - `release.rst <release.rst>`_
   * - top-49
     - rfe_top
     - release run (``signoff run --release``) on top-48's build, checkout of commit 46e7018: SIGNOFF PASS, record 24 of 24, levels read tile-16
     - +8.8 (sign-off)
     - 0
     - +6.8 (sign-off)
     - as top-48
     - 0
     - as top-48
     - `release.rst <release.rst>`_
   * - top-47r
     - rfe_top
     - rebuild of top-47's settings (``TOP_STRONG_GATE_SINKS=64`` on make's command line) on release 1.1's build from the clock tree stage to the GDS, four threads; sign-off's parasitics only
     - +9.9 (this record's timing with the tile's views)
     - not recorded
     - +6.3 at FF (this record's timing)
     - 152, 0 router violations
     - not run
     - 73,527 placed logic cells, 12,702 hold buffers, as top-47
     - `top_buffers.rst <top_buffers.rst>`_
   * - top-bench-1
     - rfe_top
     - sign-off's function checks (``--only lock,design,bench,mutants,coverage``) on commit 5f091de with the probe bench: SIGNOFF PARTIAL, 5 of 5 passed
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - mutants 30 of 30 and 19 of 20; coverage 812 of 812 lines, 335 of 335 branches
     - `top_bench.rst <top_bench.rst>`_
   * - top-50
     - rfe_top
     - map copies, split guide, channels of 7.83 and 5.94 um; placed, global routing, then routed in the same configuration (four threads)
     - +10.1 after the global-route repair
     - 0 after repair
     - repaired at global routing
     - 114
     - not run
     - 76,512 placed logic cells; crossings placed 55.7% and 59.0%, routed 55.9% and 60.9%
     - `top_route.rst <top_route.rst>`_
   * - top-51
     - rfe_top
     - top-50 with a guide 30 um tall; stopped after global routing
     - not recorded
     - not recorded
     - global-route repair found no room for hold cells
     - 102
     - not run
     - crossings placed 55.2% and 59.5%
     - `top_route.rst <top_route.rst>`_
   * - top-52
     - rfe_top
     - top-50 with a guide 130 um wide; stopped after global routing
     - not recorded
     - not recorded
     - global-route repair found no room for hold cells
     - 91
     - not run
     - crossings placed 55.7% and 59.1%
     - `top_route.rst <top_route.rst>`_
   * - top-53
     - rfe_top
     - top-50 with the guide cut in eight slots by index; stopped after global routing
     - not recorded
     - not recorded
     - not recorded
     - 66
     - not run
     - crossings placed 55.5% and 63.2%
     - `top_route.rst <top_route.rst>`_
   * - top-54
     - rfe_top
     - top-50, and the tree and global-route repairs pad only ends that miss hold; routed
     - +8.9 (the routed repair's own figure)
     - 0
     - repaired
     - 104
     - 0 router violations
     - 74,650 placed logic cells, 14,472 hold buffers; crossings routed 56.4% and 60.6%
     - `top_route.rst <top_route.rst>`_
   * - top-55
     - rfe_top
     - top-54 with channels of 6.75 and 4.32 um; stopped at the clock tree stage
     - not recorded
     - not recorded
     - 2,255 ends short after the tree stage's repair, no room for hold cells
     - not run
     - not run
     - crossings placed 54.8% and 58.2%
     - `top_route.rst <top_route.rst>`_
   * - tile-17
     - rfe_tile
     - whole sign-off run of commit 4d88df2, ``make signoff`` from a clean checkout: SIGNOFF PASS, figures recorded in the checkout only
     - +17.8 (sign-off)
     - 0
     - +2.0 (sign-off)
     - as tile-15
     - 0
     - as tile-15
     - `release12.rst <release12.rst>`_
   * - top-56
     - rfe_top
     - whole sign-off run of commit 4d88df2, ``make signoff`` from a clean checkout: SIGNOFF PASS; the project's strip and flat timing checks fail, so release 1.2 was not released
     - +11.8 (sign-off); flat -7.5
     - 0 (sign-off); flat -375.7
     - +7.5 (sign-off); flat +4.2 at FF
     - 104 (target of none not met), 0 router violations
     - 0
     - 43,411 synthesized, 74,650 placed logic cells, 14,472 hold buffers; crossings 56.4% and 60.6%
     - `release12.rst <release12.rst>`_
   * - top-57
     - rfe_top
     - top-56's top rebuilt from the global-route stage with the routed repair's input setup margin (commit e21bd49), eight threads; sign-off's parasitics and flat timing only
     - flat +7.9
     - flat 0
     - flat +12.2 at SS, +4.2 at FF
     - not recorded
     - 0 router violations
     - 74,626 placed logic cells
     - `release12.rst <release12.rst>`_
   * - tile-18
     - rfe_tile
     - whole sign-off run of commit e21bd49, ``make signoff`` from a clean checkout: SIGNOFF PASS, recorded
     - +17.8 (sign-off)
     - 0
     - +2.0 (sign-off)
     - as tile-15
     - 0
     - as tile-15
     - `release12.rst <release12.rst>`_
   * - top-58
     - rfe_top
     - whole sign-off run of commit e21bd49, ``make signoff`` from a clean checkout: SIGNOFF PASS, recorded; the strip's crossings fail the project's floorplan check, every other check passes
     - +26.3 (sign-off); flat +7.9
     - 0
     - +7.5 (sign-off); flat +4.2 at FF
     - 104 (target of none not met), 0 router violations
     - 0
     - 43,411 synthesized, 74,626 placed logic cells, 14,433 hold buffers; crossings 56.5% and 60.8%
     - `release12.rst <release12.rst>`_
   * - top-59
     - rfe_top
     - trial of the reset and commit crossing mend in a scratch build, the record capture on the gated ready; slack check only
     - +12.0 (sign-off)
     - 0
     - +3.0 (sign-off)
     - not recorded
     - not run
     - not recorded
     - `core_reset.rst <core_reset.rst>`_
   * - top-60
     - rfe_top
     - the same with the capture on the ready register, as committed; slack check only
     - +29.2 (sign-off)
     - 0
     - +7.4 (sign-off)
     - not recorded
     - not run
     - not recorded
     - `core_reset.rst <core_reset.rst>`_
   * - tile-19
     - rfe_tile
     - whole sign-off run of commit bf2b19f, ``make signoff`` from a clean checkout, stopped after it: SIGNOFF FAIL on the sdc check (a 4,909 ps bound from ``rst_n`` in shift mode)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - `core_reset.rst <core_reset.rst>`_
   * - tile-20
     - rfe_tile
     - whole sign-off run of commit 5437928, ``make signoff`` from a clean checkout: SIGNOFF FAIL on the sdc and exceptions checks (the same bound, now matching no path)
     - +23.7 (sign-off)
     - 0
     - +1.8 (sign-off)
     - not recorded
     - 0
     - 24,039 synthesized
     - `core_reset.rst <core_reset.rst>`_
   * - tile-21
     - rfe_tile
     - whole sign-off run on tile-20's build in the checkout of commit cd78c28: SIGNOFF PASS, recorded
     - +23.7 (sign-off)
     - 0
     - +1.8 (sign-off)
     - not recorded
     - 0
     - 24,039 synthesized, 27,095 placed
     - `core_reset.rst <core_reset.rst>`_
   * - top-61
     - rfe_top
     - whole sign-off run of the top of commit cd78c28, on the build of ``make signoff`` of commit 5437928: SIGNOFF PASS, recorded; the strip's crossings fail the project's floorplan check, every other check passes
     - +7.8 (sign-off); flat +6.9
     - 0
     - +7.4 (sign-off); flat +3.3 at FF
     - not recorded, 0 router violations
     - 0
     - 43,575 synthesized, 77,713 placed logic cells; crossings 56.2% and 61.2%
     - `core_reset.rst <core_reset.rst>`_
   * - tile-22
     - rfe_tile
     - whole sign-off run of commit ef4fd24, ``make signoff`` from a clean clone: SIGNOFF PASS, recorded; every figure equal to tile-21's
     - +23.7 (sign-off)
     - 0
     - +1.8 (sign-off)
     - not recorded
     - 0
     - 24,039 synthesized, 27,095 placed
     - `clean_rebuild.rst <clean_rebuild.rst>`_
   * - top-62
     - rfe_top
     - whole sign-off run of commit ef4fd24 in the same ``make signoff``: SIGNOFF PASS, recorded; every figure equal to top-61's; the strip's crossings fail the project's floorplan check, every other check passes
     - +7.8 (sign-off); flat +6.9
     - 0
     - +7.4 (sign-off); flat +3.3 at FF
     - not recorded, 0 router violations
     - 0
     - 43,575 synthesized, 77,713 placed logic cells; crossings 56.2% and 61.2%
     - `clean_rebuild.rst <clean_rebuild.rst>`_
