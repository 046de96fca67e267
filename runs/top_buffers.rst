Hold and repair buffers of the top
==================================

The routed top of run top-48 (release 1.1, commit e06341f) holds 17,456 hold buffers and
17,585 cells named by the other repairs and the port buffering, beside 43,099 synthesized
cells. Run top-47, the same design with clock gates of 64 registers or more given the ICGx3
drive instead of 16, held 12,702 hold buffers. This record sorts the hold buffers by the
paths that they pad, compares the two runs class by class and stage by stage, and ranks the
causes that a cut of buffers can aim at. No layout setting was changed for it.

How the buffers are classified
------------------------------

``make top-buffer-classes`` reads the routed netlist and sign-off's parasitics of a run with
the tile's Liberty views, at the fast and the slow corner, each in a session of its own
(``scripts/top_buffer_classes.tcl``), and ``scripts/top_buffer_summary.py`` writes the
tables. The script walks each hold buffer (a cell named ``hold<N>``) back to the first buffer
of its chain and forward to the endpoints that it reaches, and times the worst hold path from
the chain to each endpoint. The path's start and end give its class:

- scan: a scan input or output port, or an ``SI`` or tile scan pin at either end;
- configuration: either end on ``pclk``, an APB port, or a register of ``u_apb_regs``,
  ``u_cfg_cdc`` or a column configuration;
- record, response and ready: paths from those input ports;
- tile to top, tile to output, top to tile, inside top: by the parts that launch and capture.

A buffer takes the class of most of its endpoints. The skew of a path is the late arrival of
the capturing clock less the early arrival of the launching one and the reconvergence
credit, at the registers. A port's launch is the register at the mean arrival from which the
constraints count the port budgets, and a tile's registers lie the clock insertion of its
view (``min_clock_tree_path`` and ``max_clock_tree_path``, about 117 and 140 ps at FF)
behind its clock pin. The stage at which a buffer came in is read from the DEF of each stage,
with the global route's DEF written from its database. ``make top-buffer-tree`` classifies
the clock tree stage's database in the same way, with wires estimated from placement, as
that stage's repair saw it.

Run it for a build of your own with the defaults, or point it at another run::

    make top-buffer-classes BUFFER_RUN=top-48 BUFFER_BUILD=/var/cache/rfe-rel3/rfe_top \
      BUFFER_SIGNOFF=/var/cache/rfe-keep/signoff_run48/rfe_top \
      BUFFER_TILE_VIEWS=/var/cache/rfe-rel3/rfe_tile/abstract \
      BUFFER_BASE=build/buffers/top-47r BUFFER_BASE_RUN=top-47r
    make top-buffer-tree BUFFER_RUN=top-48 BUFFER_BUILD=/var/cache/rfe-rel3/rfe_top \
      BUFFER_TILE_VIEWS=/var/cache/rfe-rel3/rfe_tile/abstract

Each run of either target took 40 to 56 seconds. ``make test-top-buffer-classes`` runs the
script on a small case in ``tests/cases/buffer_top`` and shows it failing on the same netlist
with no hold buffer.

Margins that the repairs pad to
-------------------------------

The top repairs hold at three stages. The constraints carry 8 ps of hold uncertainty at every
stage. The top sets no ``HOLD_SLACK_MARGIN``, and it does not read ``tools/hold_repair.tcl``,
which keeps the tile's repairs from padding ends that already meet the margin, so the top's
repairs after the tree and on global routes may pad such ends. The routed repair
(``flow/scripts/top_route_post.tcl`` and ``tools/eco_route.tcl``) aims 10 ps past zero and
moves the inputs' minimum delay earlier by the flat timing margins. Flat timing itself allows
no negative slack and adds no margin.

===============================  =========  =================  ===========
Paths                            Tree (ps)  Global route (ps)  Routed (ps)
===============================  =========  =================  ===========
record inputs                        8 + 0              8 + 0  8 + 10 + 24
response, ready and scan inputs      8 + 0              8 + 0  8 + 10 + 12
every other path                     8 + 0              8 + 0       8 + 10
===============================  =========  =================  ===========

Hold buffers of top-48
----------------------

Read on top-48's sign-off netlist and parasitics. Skew and slack are medians over the padded
endpoints. Excess is the median over chains of the worst slack over both corners less the
routed margin above, and the last column estimates the buffers that each chain could lose
and still meet it, at its mean cell delay.

==============  =======  =========  ========  =========  =========  ==================  ======  =============
Class           Buffers  Endpoints  Skew, FF  Slack, FF  Slack, SS  Tree/global/routed  Excess  Beyond margin
==============  =======  =========  ========  =========  =========  ==================  ======  =============
record           10,375     14,213      44.1       54.2      125.6       7,771/4/2,600    16.3          1,062
response          1,907        522      59.5       52.9      153.9        602/77/1,228    30.9            357
tile to top         429        789      41.7       72.4      191.9            42/387/0    57.0            357
tile to output    1,083        615      45.5       58.9      161.7           0/1,083/0    48.9          1,083
inside top          978        970      20.0       47.5      118.1           214/1/763    36.4            892
scan              2,678      2,131      17.9       30.0       85.9        613/45/2,020    20.0          1,235
configuration         6        526      43.9      179.6      353.2               0/0/6    21.6              4
total            17,456     19,766                                   9,242/1,597/6,617                  4,990
==============  =======  =========  ========  =========  =========  ==================  ======  =============

No hold buffer pads the ready inputs or a path from the top into a tile. 73 buffers pad
endpoints of more than one class (72 of them inside the top). Tile to output are the
fine-rasterizer links, which leave the tiles through the top's output buffers. Inside the top,
920 endpoints run from a link's entry registers to its head register. Scan is almost all
(2,655 buffers) register to ``SI`` shift paths, which the functional constraints time with
``scan_en`` held low; 12 buffers follow the scan inputs and 11 the tiles' scan outputs. The
fast corner decides every class: each class keeps over twice as much slack at the slow
corner.

The record and response inputs hold 70% of the buffers. Their budgets count from the register
at the mean arrival with a minimum delay of 0, which the specification's limits fix. The
path's launch takes that register's early arrival and its capture the link register's late
one, and the timer gives no reconvergence credit between the two, so the ±5% derates on about
335 ps of clock latency at FF make most of the 44 and 60 ps of skew. Without their hold
buffers the record endpoints would miss by a median of 6 ps at FF, and the response endpoints
by 39 ps.

Top-47r: top-47's settings on release 1.1's build
-------------------------------------------------

The rebuild copies release 1.1's build folder (12 GB, 1.5 minutes) and runs ``make top-final
TOP_STRONG_GATE_SINKS=64`` at four threads. The build folder was made in another checkout,
and its content stamps name that checkout's paths. Each stamp was recomputed with the paths of
this checkout and compared with the old one as it would read with the old paths: all five
stage stamps and the synthesis inputs agreed, so the stamps were rewritten to this
checkout's paths and the checkout's files dated before the build, and the flow restarted at
the clock tree stage. The stages from the tree to the GDS took 22.2 minutes. The stage
resized 43 gates, and the tiles' clock balance printed top-45's lines. Sign-off's parasitics
(``signoff run signoff/rfe_top.toml --only parasitics``, 10.5 minutes) were then read as for
top-48. The routed DEF holds 12,702 hold buffers and 73,527 placed logic cells, and global
routing ended 152 tracks over, as top-47 did.

==============  =======  ======  ======  =============  ============  ================  =================
Class           top-47r  top-48  Change  Skew, top-47r  Skew, top-48  Stages, top-47r   Stages, top-48
==============  =======  ======  ======  =============  ============  ================  =================
record            7,718  10,375  +2,657           41.8          44.1     6,874/125/719      7,771/4/2,600
response          2,997   1,907  -1,090           54.7          59.5        2,928/68/1       602/77/1,228
tile to top         555     429    -126           43.1          41.7           0/555/0           42/387/0
tile to output       10   1,083  +1,073           50.6          45.5            0/10/0          0/1,083/0
inside top          146     978    +832           39.9          20.0          22/124/0          214/1/763
scan              1,276   2,678  +1,402           23.4          17.9         338/9/929       613/45/2,020
configuration         0       6      +6              -          43.9             0/0/0              0/0/6
total            12,702  17,456  +4,754                               10,162/891/1,649  9,242/1,597/6,617
==============  =======  ======  ======  =============  ============  ================  =================

The stronger gates did not clock their registers earlier. Matched by name, every group of
the top's registers arrives later at FF after routing, and the group medians against the
reference register's early arrival (306.1 ps in top-47r, 312.2 ps in top-48) run from -5.6
to +10.1 ps:

============================================  =========  =================  ==========================
Registers (gate in top-47r, top-48)           Registers  Late arrival (ps)  Against the reference (ps)
============================================  =========  =================  ==========================
link registers (ICGx3, ICGx3)                     5,584               +8.6                        +2.4
link registers (ICGx1, ICGx3)                       136               +6.8                        +0.6
fetch crossbar (ICGx3), responses among them      1,560               +9.2                        +3.1
fetch queues (ICGx1, ICGx3)                         880              +14.3                        +8.1
fetch arbiter (ICGx3)                               352               +0.6                        -5.6
record crossbar (ICGx1)                           1,120              +16.3                       +10.1
record control (ICGx1)                              575              +10.7                        +4.5
record control (ICGx3)                              888               +7.0                        +0.8
column configuration (ungated)                      544               +7.9                        +1.7
============================================  =========  =================  ==========================

The whole tree is longer, the tiles' launch too (297.6 to 305.5 ps). The median skew of each
class changed by -20 to +5 ps, and the link registers' 2.4 ps against the reference account
for part of the record growth at most. The growth comes from what each stage's repair left:

- At the tree stage of top-48, setup stood 2.3 ps short when the hold repair began (9.0 ps
  over in top-47r). Padding 893 ends would have moved cells in full rows at the cost of setup
  slack that the setup repair could not win back, so the repair took those pads back, and the
  stage ended 86 ps short of hold. Read again from the stage's database, 891 endpoints still
  missed at FF: 419 response, 207 record and 265 scan endpoints, the worst 86.2, 71.2 and 22.2
  ps short over both corners. Top-47r's tree stage left 49 endpoints within 3.5 ps. The fetch
  crossbar's registers, the response registers among them, stood no later against the
  reference at that stage (46.5 ps in top-48, 49.1 ps in top-47r), so these were pads that the
  repair could not place, not a larger skew.
- On global routes, top-48's repair padded 1,083 buffers on the fine-rasterizer links from the
  tiles to the output ports. Top-47r's repair added 10 there, and after routing its 1,296 such
  endpoints keep at least 21.7 ps of slack at FF; top-48's padded ones would keep at least
  14.8 ps without their buffers.
- The routed repair then found 5,273 ends under its margin in top-48, the worst 110 ps short,
  against 8 and then 2,660 in top-47r, and added 6,617 buffers against 1,649: the response
  ends that the tree stage left (1,228), record (2,600), scan (2,020) and 763 inside the top,
  mostly at the link's head registers.

Top-48's padding also ends further past its margins: 4,990 buffers beyond them by the estimate
above, against 811 in top-47r.

Repair and port buffers
-----------------------

The same sessions record every cell that the other repairs and the port buffering named, with
its loads, its net's wire capacitance and the worst setup slack through it at SS. Cells that
came in at placement are sorted by their net: 8 loads or more is fanout, 8 fF of wire or more
is a long wire, and the rest slew and load. This count, 17,585 in top-48, adds 116 cells with a
hierarchical prefix and 10 tile clock delay buffers to the 17,459 named at the top level; 759
of them are logic cells that the setup repair rebuilt, not buffers.

====================================  =======  ======  =====  =========  ================
Class                                 top-47r  top-48  Loads  Wire (fF)  Setup slack (ps)
====================================  =======  ======  =====  =========  ================
placement: long wire                    4,156   4,269      1       15.0             198.4
tree, setup: inverter pairs             4,460   4,266      1        9.8             172.1
ports                                   3,230   3,232      1        1.2              99.1
placement: fanout                       3,006   3,126     15        7.1             186.8
placement: slew and load                1,272   1,159      1        4.9             192.6
rebuilt logic                             472     759      1        3.4             123.7
routed, setup: buffers and inverters        0     429      3        1.5              35.5
global route: slew                        321     174      1       18.5             156.2
scan ports                                118     118      1        3.6             136.1
tree, setup: buffers                       37      29      1        4.3             282.2
clock and reset delay                      19      16      1        0.2             730.3
ports given a buffer again                  7       7      1       10.2              90.7
routed: slew                                1       1      1       19.7             122.0
total                                  17,099  17,585
====================================  =======  ======  =====  =========  ================

Loads, wire and slack are top-48's medians. The ports' buffers are what sign-off asks of
every port that switches, and 223 of them sit on paths with under 20 ps of setup slack. The
placement's long wires and fanout trees and the tree stage's inverter pairs make up four
fifths of the rest, and they now sit on paths with 170 to 200 ps of setup slack at SS.

Causes to cut, ranked by buffers
--------------------------------

The figures are estimates for top-48, from each chain's worst slack over both corners at
sign-off's parasitics and its mean cell delay, and they count cell delay alone. Items 2 to 4
come from the summary with smaller margins, for example::

    python3 scripts/top_buffer_summary.py --run top-48=build/buffers/top-48 \
      --routed-margin 10 --record-margin 0 --port-margin 0

which leaves 8,178 buffers beyond the margins, and 10,611 with all three at 0. A cut must be
judged by a new run.

1. Padding left by the early stages (about 4,990 buffers beyond the routed repair's own
   margins; 811 in top-47r): the tree and global-route repairs pad on estimated wires and may
   keep slack in hand, and their misses or surplus carry to the routed repair. Tile to output
   (1,083), scan (1,235), record (1,062) and the paths inside the top (892, mostly into the
   link's head registers) gain most. Suggested change: give the top's tree and global-route
   stages the tile's hold setting (``tools/hold_repair.tcl``) and a negative hold margin, so
   that they pad clear misses only, and leave the rest to the routed repair on extracted
   wires.
2. The flat timing margins on the inputs (about 3,190 more, record 2,930 and response 260):
   24 ps on the record inputs and 12 ps on the other ``clk`` inputs cover the mean over both
   levels' registers lying before the top's own. Suggested change: balance the tiles' registers to
   the top's own mean, not only to each other, and then lower ``TOP_FLAT_HOLD_MARGIN`` and
   ``TOP_FLAT_PORT_HOLD_MARGIN`` to what flat timing's read-back needs.
3. The routed repair's 10 ps margin (about 2,430 more): suggested change, measure the router's
   extraction against sign-off's on these ends and cut the margin to that gap; sign-off's
   hold slack is 6.8 ps today, so this cut has the least room.
4. The need at zero margin (about 6,850, of which record 5,050, response 1,180 and scan
   560): the minimum input delay of 0 at the mean register against ±5% derates on the tree's
   latency. Suggested changes: clock the link and response registers earlier than the mean,
   within the 45.5 ps that port registers may stray, which the record inputs' setup allows only
   in part (7.2 ps worst and 57 ps median at SS, with today's hold chains in the paths); or
   shorten the top's latency, which follows the tiles' internal arrival; or pad with cells of
   more delay each (the inputs' chains hold three or four cells of about 25 ps on average).

The repair and port buffers offer less: most sit on paths with over 150 ps of setup slack
now, so a recovery pass after routing could take some of the placement's long-wire and fanout
buffers and the tree stage's inverter pairs, within slew and load limits.

What was not traced
-------------------

- The routed repair's own view: the flow keeps no database between its rounds, so why its
  first pass found 5,273 ends under margin in top-48 (against 2,660 in top-47r), and why the
  link's head registers (763 buffers) and the shift paths (2,020) end 36 and 20 ps past their
  margin, rests on the repair's counts, not on timing of that state.
- Why setup stood 2.3 ps short at the tree stage of top-48 (at ``u_tile6/scan_in[1]``) against
  9.0 ps over in top-47r. Read again from the stage's database with estimated wires, the slow
  corner's setup slack is +3.3 ps in top-48 and -4.3 ps in top-47r, so the re-read does not
  repeat the stage's own state before its hold repair.
- The global route stage's timing, which needs the router's global routes in the session.
- The skew at the shift paths in shift mode: the classes use the functional constraints, in
  which the repairs padded them.
- Top-47r is a rebuild, judged by its DEF's counts, not compared with top-47's DEF, which was
  not kept, and its sign-off ran the parasitics group only.

Release 1.2: the tree and global-route repairs pad only ends that miss
----------------------------------------------------------------------

The first cause above is cut in release 1.2: the top's tree and global-route stages read the
same hold repair setting as the tile's, so they add no hold cell at an end that already meets
the hold margin, and the routed repair pads what remains. The release's top (run top-56, the
layout of commit 4d88df2, with the split strip of top-50 to top-54) was classified the same way
(``make top-buffer-classes BUFFER_RUN=top-56`` on that run's build and sign-off outputs, with
top-48's classes as the base, 64 s):

=================  =======  =======  =======  ================  ================
Class              top-48   top-56   Change   Skew FF, top-48   Skew FF, top-56
=================  =======  =======  =======  ================  ================
record inputs      10,375   8,790    -1,585   44.1 ps           35.4 ps
response inputs    1,907    2,727    +820     59.5 ps           41.8 ps
ready inputs       0        1        +1                         50.7 ps
top to tile        0        3        +3                         48.4 ps
tile to top        429      1        -428     41.7 ps           16.9 ps
tile to outputs    1,083    0        -1,083   45.5 ps
inside the top     978      770      -208     20.0 ps           18.2 ps
scan               2,678    2,060    -618     17.9 ps           21.6 ps
configuration      6        120      +114     43.9 ps           37.7 ps
**total**          17,456   14,472   -2,984
=================  =======  =======  =======  ================  ================

Of top-56's hold cells, 3,325 pad their chains beyond the routed repair's own margins, against
about 4,990 in top-48. The tree stage now inserts 9,304 of them, global routing 352 and the
routed repair 4,816. The response inputs gained 820 cells at the tree stage, where the tree's
repair now pads every response end that misses; in top-48 that stage took its pads back on
419 response ends and left them to the routed repair. The whole tree of the top arrives about
60 ps earlier at the fast corner than in top-48 (the reference register's early arrival is
252.9 ps against 312.2 ps), and the skew of most classes is smaller with it. Why the tree
is shorter was not traced.

=============================  =======  =======
Repair, port and delay cells   top-48   top-56
=============================  =======  =======
placement: long wire           4,269    3,967
tree stage: inverter pairs     4,266    3,861
ports                          3,232    3,218
placement: fanout              3,126    2,867
placement: slew and load       1,159    1,789
rebuilt logic                  759      280
routed setup                   429      1
others                         345      270
**total**                      17,585   16,253
=============================  =======  =======

With the top's 74,650 placed logic cells (78,355 in top-48) and eight tiles of 26,995, the whole
die places 290,610 instances, against 294,315 in release 1.1 and the requirements' estimate of
about 225,000. The estimate counts 17,000 cells at the top, where the top's own registers
(12,665 after synthesis) already need more, and the specification corrects the top's planned
size to the synthesized 43,000. The remaining hold cells are the second to fourth causes above:
the flat timing margins of the routed repair on the record and other inputs (24 and 12 ps), the
routed repair's 10 ps margin, and the need at zero margin of the link and response registers.
Neither was cut in release 1.2; both change the port registers' clocks or the margins against
flat timing, which the release would have to prove again at every corner.
