==============================================
Main rebuilt by one ``make signoff`` (ef4fd24)
==============================================

Main's layout (tile-21 and top-61, see `core_reset.rst <core_reset.rst>`_) had been signed off
by steps run by hand on the builds of an earlier ``make signoff``. This record is one
``SIGNOFF_ALL_RECORD=1 make signoff`` of commit ef4fd24, run on 2026-12-23 from a clean clone
on a newly provisioned machine, whose build folder (a link to a folder outside the clone) held
the output of ``make test-power-checks`` when the run began. The script emptied it::

    signoff-all 13:29:42 emptying the build folder (1 entries, such as build/pwr)

A CI run (``.ci/run``, empty ``HOME``, 12 of 12 steps passed) ran in another clone beside the
layout steps, so the times below include that load.

Steps
-----

The script's summary, copied from its output:

.. code-block:: text

    Step             Result                                         Minutes
    checkout         PASS                                               0.0
    tile_build       PASS                                               1.3
    tile_views       PASS                                               0.1
    tile_signoff     PASS                                               9.0
    tile_floorplan   PASS                                               0.1
    top_build        PASS                                              10.3
    bumps            PASS                                               0.0
    top_signoff      PASS                                              34.1
    top_floorplan    FAIL exit 2                                        0.3
    scan_sim         PASS                                               0.1
    xsim             PASS                                               0.0
    flat_timing      PASS                                               0.4
    power_sim        PASS                                               2.5
    power_check      PASS                                               0.3
    ir_check         PASS                                               0.3
    total                                                              48.8

    SIGNOFF-ALL FAIL: top_floorplan

Sign-off
--------

tile-22::

    SIGNOFF PASS rfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

top-62 (lines of its report)::

    PASS  slack        45 of 45 items passed, 303 s
    PASS  mutants      2 of 2 items passed, 661 s
    PASS  ir           2 of 2 items passed, 791 s
    PASS  drc          3 of 3 items passed, 1281 s
    PASS  clocks       16 of 16 items passed, 2034 s
    PASS  sdc          23 of 23 items passed, 2037 s
    SIGNOFF PASS rfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``). The file the runs wrote
is equal byte for byte to the one committed from tile-21 and top-61, so every recorded figure
is reproduced: tile setup +23.7 ps, hold +1.8 ps, 13.205 mW, 24,039 synthesized cells; top
setup +7.8 ps, hold +7.4 ps, 137.54 mW, 43,575 synthesized cells, 59,353 timed endpoints.

The project's checks
--------------------

From the step logs in ``build/signoff_all``:

- flat timing passes: setup +6.9 ps and hold +10.6 ps at the slow corner, hold +3.3 ps at the
  fast corner, 312,064 of 312,064 drivers annotated;
- 62 of 62 scan chains shift, and the four-state reset leaves no checked output unknown;
- idle 4.152 mW against sustained 113.144 mW, 3.7% (limit 15%), 100% of 294,473 cells
  annotated; peak 139.142 mW;
- the drop at every placement passes (``IR CHECK PASS``): 1.332% at most (u_tile7, VDD;
  1.665% at 1.25 times). The top's own worst point reads 1.857% on VDD (1.795% on VSS), which
  the check notes as over the top's 1.8% share and does not judge;
- the tile's floorplan and scan check passes;
- the top's floorplan check fails on the strip's crossings alone::

      PASS bisection: cut between columns 1 and 2 at x = 207.4 um: 2737 nets, 56.2% of 4867 tracks on M2,M4,M6 in a strip of 82.9 um
      FAIL bisection: most crowded cut at x = 181.3 um: 2980 nets, 61.2% of 4867 tracks on M2,M4,M6 in a strip of 82.9 um, bound 60.0%
      FLOORPLAN CHECK FAILED: 1 failures

  That miss stays listed in ``signoff/pending`` with its figure.

Every figure of the project's checks above equals the one that tile-21 and top-61 gave, and the
unit picture shows the same counts (16,916 hold buffers, 16,713 repair and port buffers). Of the
figures that sign-off does not record, top-62's mutants (30 of 30 and 19 of 20, survivor 99),
drop (1.64%) and clock slew at registers (48.8 ps) read as in `core_reset.rst
<core_reset.rst>`_; its port register skew reads 20.4 ps at the slow corner (limit 45.5 ps),
where that record gives 20.5 ps for top-61. The skew of top-61 was not kept beyond that figure,
so the difference was not traced. The routed DEFs of tile-21 and
top-61 were not kept, so the layouts were compared through their figures, not line by line.

The routed top by unit (``scripts/layout_picture.py --run top-62``):

.. image:: img/rfe_top_units_top62.png

Not run
-------

Release runs (``signoff run --release``), the hand-off views, the resolved SDC files and the
drop maps were not made for this layout.
