====================
Plan review findings
====================

The plan was reviewed from the requirements and the plan alone, in three passes: ordinary
operation, then limits, errors and mode changes, then the budgets. A second review of the
corrected plan added cases R1 to R4. The top's later restructuring changed the architecture,
and its changes were reviewed the same way in cases C1 to C6. Release 1.2 holds the active map
twice and splits the crossbars' control at the centre cut, and that revision was reviewed by
one new reviewer from the requirements and the revised plan alone, in cases D1 to D6. Cases
C19 and C20 are faults at the ports found after that. Each row gives a failing case
that was worked through the plan, its severity, what was done, and the test or run that covers
it. Testbench runs are named by their plusargs (``+test=NAME``) and layout runs by their run
records. A row whose check needs a layout, flat timing or a drop analysis says so while that
run does not yet exist.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - With one-beat triangles sent to random tiles, a single head per cluster delivers
       exactly 1.00 record per cycle to the whole array.
     - serious as reported
     - None. Every tile must pass a batch's end before it leaves the cluster, so during a
       batch one link feeds the array whatever the crossbar. The sustained workload needs
       0.67 records per cycle, and the peak run is defined within the bound.
     - ``+test=sustained`` (figure), ``+test=peak`` (assertion that every tile requests in
       every cycle of the steady window, which passes, see R3 and C8)
   * - O2
     - At a bank time of 2 an entry allocated at edge 0 was written at edge 8 and freed at
       edge 9, so a tile sent at most 8/9 = 0.89 requests per cycle.
     - serious
     - Entries are written straight from the ``frsp_`` port, the oldest can bypass into the
       output register, and an entry is allocated again in the cycle that it leaves. Its life
       is at most eight cycles.
     - ``+test=wake`` (one tile fetching alone sends a request in every cycle),
       ``+test=peak``
   * - O3
     - A small triangle inside one screen tile walked all 64 blocks of the record's box, 32
       cycles at two evaluators, which caps sustained throughput near 1.5 beats per cycle.
     - serious
     - Setup computes the triangle's own block box and clips it to the record's box and the
       owned screen tiles.
     - ``+test=wake`` (one-block triangles into one tile move a record, a block and a beat
       in every cycle), ``+test=sustained``
   * - O4
     - With all beats of a triangle in one bank, queue models give 3.6 to 3.8 beats per
       cycle, below the required 4.
     - serious as reported
     - Kept. The requirements leave the placement of a triangle's beats open, so the interface
       requires beat k of slot s in bank (s + k) mod 8 from the clusters.
     - the testbench's bank model, which indexes by that layout, and ``+test=sustained``
   * - O5
     - The request FIFO pops at edge 2 and the tile reuses the credit at edge 4, so four
       entries gave exactly one request per cycle and any bank conflict left a gap.
     - minor
     - Five entries.
     - ``+test=wake`` (one tile fetching alone), ``+test=peak``
   * - L1
     - Tile 5, held by back-pressure on cluster 2, never sees the end of cluster 3's batch
       that only tile 0 covers, so it runs cluster 3's next batch ahead of clusters 4 to 7.
     - serious
     - An end-of-batch head starts with all eight pending bits, and tiles that it does not
       cover skip it.
     - ``+test=order`` (tile 5 held while cluster 3's batch belongs to tile 0 alone), the
       protocol model
   * - L2
     - A record sent to a tile whose root gate is closed meets no clock edge, so it and its
       credit are lost and the crossbar hangs after four records. The tile's reset
       synchronizer behind the gate never releases.
     - serious
     - ``rec_valid`` drives the gate enable directly and is timed as a gating check. The reset
       synchronizer and ``cfg_`` registers use the ungated clock. The top counts outstanding
       credits and tags as work.
     - ``+test=wake`` on RTL and netlists (one record to each idle tile, then a core reset
       while idle and a record in the first cycle after it)
   * - L3
     - ``presetn`` asserted between the two edges of the request synchronizer lets the core
       side copy a cleared or half-cleared staged map.
     - serious
     - A launched commit always completes in full. The request flop is outside the APB
       reset, and the staged configuration clears with it only while no commit is pending.
     - ``+test=apb_reset`` (``presetn`` at sixteen offsets 5 ns apart through the handshake,
       then a probe of every map entry: old map or new, never a mix)
   * - L4
     - A commit pending across a core reset lands after traffic restarts, so a record taken
       under the default map is walked with the new mask and lost.
     - serious
     - ``rec_ready`` stays low after a core reset until the pending commit is applied.
     - ``+test=core_reset`` (commit launched during a core reset, record offered as the
       reset ends, checked against the committed map)
   * - L5
     - An unrequested beat while the fetch clock is gated sets no error, and beats of
       requests sent before a core reset set the error after a clean reset.
     - minor
     - ``frsp_valid`` is sampled on the ungated clock for this check, which ignores such a
       response until the first L + 2 ``clk`` edges after ``rst_n`` rises have passed.
     - ``+test=order`` (an unrequested beat while idle and a lost response each set the bit,
       a core reset clears it), ``+test=core_reset`` (a core reset in mid-fetch leaves it
       clear), both at L = 2. The case at L = 3 is still open, because the testbench does not
       override parameters.
   * - L6
     - An APB write in the first cycle after ``presetn`` rises completes while the registers
       are still held by the synchronized reset, and is lost.
     - minor
     - ``pready`` stays low until the synchronized APB reset has ended.
     - ``+test=apb_reset`` (write in the first cycle, read back)
   * - B1
     - The path from a top flop to the root gate's enable ends at a clock that runs ahead of
       the tile's flops by the tile's tree, against an enable setup of 56 to 71 ps, and had
       no budget.
     - serious
     - Budgeted as a gating check. ``rec_valid`` gets 300 ps outside the tile, and with the
       tree below the gate at most 245 ps the tile keeps at least 364 ps from its pin to the
       enable.
     - the tile's and the flat timing run (gating slack), still open until the first layout
   * - B2
     - With about 350 ps of insertion, balancing the top's tree to the tiles' depth seemed to
       leave the output port budgets 350 ps short.
     - serious as reported
     - Not a fault. Port budgets count from the mean clock arrival at the registers, so a
       balanced insertion cancels. The 5% derate on it, 18 ps at the 350 ps target, is
       carried in every port budget.
     - the top's sign-off timing (sdc, clocks, slack) and the flat timing run, still open
       until the first layout
   * - B3
     - About 2,540 wires crossed the middle of the north strip against about 3,050 usable
       horizontal tracks, 83%.
     - serious
     - The 192-bit map crosses the strip and each column expands its own masks. The
       floorplan script reports every vertical cut against a bound of 60%. The count stays
       over the bound after placement, see C2.
     - the floorplan and placement reports (top-2) and the top's global-route overflow,
       open
   * - B4
     - A repeater stage put into the spare seventh fetch cycle is needed in the other
       direction too, which makes eight cycles and lengthens both credit loops.
     - minor
     - The round trip is five cycles plus bank time, with no spare stage.
     - the testbench's bound on each uncontended round trip, checked in ``+test=peak``,
       ``+test=sustained`` and ``+test=wake``
   * - B5
     - About 9,100 top flops gave an estimate of 26,000 to 28,000 cells against the planned
       17,000.
     - minor
     - None to the function. The link buffer is the link's input register. The synthesized
       top has 39,773 cells and 11,097 registers (top-2), for the four-entry link buffers, the
       crossbars' output registers and FIFOs, the control's mirrors and scan-compatible flops
       with inverted outputs. The planned size is corrected to that count, with neither
       padding nor cut function. It exceeds the sign-off ceiling of 34,000 cells.
     - the top's synthesis report (top-2), open against the ceiling
   * - R1
     - A triangle that covers no block of a tile (culled, or outside its owned screen tiles)
       sends no block record while its beats are fetched, so the fine rasterizer cannot tell
       which beats belong to which triangle.
     - serious
     - Every triangle ends with exactly one block record marked ``last``, an empty one when
       no block is covered, and carries its beat count.
     - ``+test=order`` (empty, culled and out-of-box triangles), and the block checker in
       every run
   * - R2
     - A cluster reuses a slot as soon as its record's link transfer completes, while a tile
       fetches that slot's beats several cycles later and receives the next triangle's
       attributes.
     - serious
     - ``rec_release`` pulses per batch once every tile has passed the batch's end and
       finished its records, and slots are reused only after it.
     - ``+test=order`` (no release while tile 2 holds its beats, one after), and the release
       check in every run, which fails a release that comes before the banks have returned
       every beat of the batch's records.
   * - R3
     - The plan's peak run, at eight beats per triangle, gives each tile a triangle only
       every eight cycles, so setup and the evaluators idle seven cycles in eight and the
       drop analysis misses the peak.
     - serious
     - Two beats per triangle, one-block triangles on corners common to four screen tiles
       with four owners, alternating tiles 0 to 3 and 4 to 7, slots of the second group four
       banks apart and staggered so that every tile fetches in every cycle.
     - ``+test=peak`` and its assertion that every tile requests in every cycle of the
       steady window, which passes. The drop analysis is open until the first routed run.
   * - R4
     - Once ``presetn`` no longer clears it, the commit request flop can power up high and
       commit an unknown staged map.
     - serious
     - The request flop and the staged configuration are cleared by the power-up reset, both
       resets asserted together.
     - every run, which starts with the power-up reset, and the four-state simulation in
       which no control output is unknown after reset
   * - C1
     - The first placement spread the crossbars' control along the strip. The loops from a
       cluster's head to each tile column and back, and from each request FIFO to each bank
       arbiter and back, crossed the strip twice in one cycle and missed 909 ps by 1.89 to
       2.6 ns (top-1).
     - serious
     - The control moved to the middle of the strip, with mirrors of the link buffers'
       pending state and of the FIFOs' banks, so that only registered signals cross. Each
       column has a select register, the tile sends the request's bank, and the record
       reaches the tile queue at edge 4 after capture. The column's credit loop stays at three
       cycles and the control's is five, with five credits.
     - ``+test=wake`` (one record per cycle into one tile) and ``+test=sustained`` for the
       function. The top's timing is open until the routed run and the flat timing run.
   * - C2
     - The strip's crossings were 3,451, 81.9% of the horizontal tracks, at the first
       floorplan (top-1).
     - serious
     - In part. The restructured top gives 2,544 crossings, 59.9%, at the floorplan estimate,
       but 2,762, 64.9%, counted after placement (top-2), still over the bound of 60%. The
       strip and die have not been grown.
     - the floorplan and placement reports and the top's global-route overflow, open
   * - C3
     - With the box test in its own cycle and the retire registered in the control, a record
       holds its link buffer entry from edge 0 to edge 3. A 2-entry buffer with a registered
       ``rec_ready`` could not sustain one record per cycle.
     - serious
     - Four entries. The box is reduced to column and row masks at capture, and ``rec_ready``
       is high while fewer than four records are held.
     - ``+test=wake`` (one record per cycle from one cluster), ``+test=sustained``
   * - C4
     - A batch marker that holds the registered count of outstanding records misses an
       end-of-batch record taken in the same cycle. The marker retires before the tile has
       finished that record, and the release lets the cluster rewrite a slot that the tile
       still fetches. The protocol model found this.
     - serious
     - The marker holds the tile's taken count including the take of its own cycle, and
       retires once the finished count reaches it.
     - the pipeline model and its seeded fault (caught), and the release check of
       ``+test=random``. No directed case yet.
   * - C5
     - The reset synchronizer's test-mode bypass was built as a multiplexer with a consensus
       term, through which ``rst_n`` reached 1,043 resets and gate enables in functional mode.
     - serious
     - The bypass is written as ``released | (test_mode & rst_n)``, which equals ``rst_n`` in
       test mode, so ``test_mode`` alone blocks the raw reset in functional mode, and
       synthesis keeps the synchronizer whole.
     - the top's reset crossing check, not yet run again
   * - C6
     - A triangle with many blocks fetches its beats long before its walk ends. With
       ``rec_done`` on the last beat alone, ``STATUS.idle`` could read 1 and the release
       could come while the walker still ran, and a commit then changed the mask in
       mid-walk.
     - serious
     - ``rec_done`` pulses once per triangle when both its last block record has entered the
       block link stage and its last beat the attribute link stage. The walker latches the
       mask when a triangle's walk starts.
     - ``+test=order`` (release and status while beats are held), the status checks of
       ``+test=idle``, the release check of every run
   * - C8
     - In the peak run each tile's clipped box holds four blocks in four screen tiles of
       four owners, and the walker spent a cycle on each unowned screen tile, so a tile took
       a triangle every four cycles and four of the eight tiles sent no request in each cycle.
     - serious
     - Setup trims a box of at most 2 x 2 screen tiles by a column or row that holds no
       screen tile of its own, so the walker tests the owned block in one cycle. The blocks
       that are sent do not change.
     - ``+test=peak`` (every tile requests in every cycle), the block checker in every run
   * - C9
     - With the trimmed tile the top placed at -104 ps: the arbiter read each mirror's oldest
       entry and compared its bank with every bank before the round-robin choice, and the
       pop then crossed half the strip to the request FIFO.
     - serious
     - Each FIFO head's one-hot bank request is a register in the arbiter, loaded with what
       the entry select gives after each edge and with the pop as the last select.
     - the placed top (run top-15, -31.8 ps), and every run of the bench
   * - C10
     - ``presetn`` falls while an APB write is in its access phase. ``pready`` was a register
       that stayed high until the next ``pclk`` edge, so the write completed at that edge while
       the registers reset, and was lost although the port had accepted it.
     - minor
     - ``pready`` is the ready register ANDed with the synchronized APB reset, which is
       asserted at once, so it falls with ``presetn``.
     - ``+test=apb_reset`` (``pready`` low at every ``pclk`` edge of an APB reset; fails on
       the earlier design)
   * - C11
     - The first stitch of the top put its 12,232 ``clk`` registers on nine chains of 1,359
       flops, well over the aim of about 1,000 a chain, which lengthens every shift pattern.
     - minor
     - The top has fourteen chains of its own, thirteen on ``clk`` of 940 or 941 flops and one
       on ``pclk`` of 245, and ``scan_in`` and ``scan_out`` grow to 62 bits.
     - ``make scan-sim-top`` on the routed netlists (62 of 62 chains shift their length)
   * - C12
     - The strip's horizontal crossings pass an M7 strap every 5.4 um, and each strap's via
       stacks from the rails took a track of M4 and M6 at every row, so global routing of
       the top overflowed in stripes at the straps and detailed routing stopped at 6,410
       violations (top-23).
     - serious
     - Each rail keeps the stacks of one strap in four, staggered from rail to rail, the
       channels are planned at 11 um, which makes the strip 3.2 um taller, and cells keep a
       free site on each side. The thinned rails raise the strip's static drop to 6.8% at
       peak load, over the top's share of 1.8%, which stays open.
     - top-26 (118 tracks of overflow, no router violation); sign-off's drop check of top-28
       fails
   * - C13
     - In shift mode the resets pass the bypassed synchronizers to every register, and the
       one-period bound on them, copied from ``func``, failed on the trees behind them
       (-347 ps) and on ``presetn`` to ``pready``.
     - minor
     - In ``shift`` the resets are timed as the tester's inputs on their own clocks, and six
       buffers ahead of the APB reset synchronizer's reset pins meet its removal check.
     - sign-off's slack check of top-28 (45 of 45 items pass)
   * - C14
     - The RTL tied the tiles' scan inputs low and left their outputs unread, and the top's
       layout wired them to the top's scan ports, so the routed netlist differed from the RTL
       at 48 tile inputs, which sign-off's equivalence and RTL checks fail (top-28).
     - serious
     - ``rfe_top`` wires each tile's six chains to bits ``[6t+5:6t]`` of its scan ports. The
       stitch keeps the connection, adds a buffer at each port, and never removes a block
       as a dead driver.
     - sign-off's ``equiv`` and ``rtl`` checks of top-30 and top-32
   * - C15
     - One ICGx1 of the record links drove its branch's first buffer over a 10 fF net with
       a 158 ps edge, so its 137 registers, all on port paths, stood 70 ps after the mean
       arrival of the port registers, where 5% of the period (45.5 ps) is allowed (top-28).
     - serious
     - Before the tree, each top clock gate of 64 registers or more takes the ICGx3 drive
       (43 of 434 gates).
     - sign-off's clocks check of top-32
   * - C16
     - The strip's static drop was 6.8% against 1.8%: one rail carried 311 of the tree's
       cells, lined up at a placement guide's edge, and the rails reached the M7 straps at
       one strap in four, with 28 to 38 um of rail past the last stack at the die's edges
       (top-28, top-30).
     - serious
     - The tree's cells are spread over neighbouring rows outside the guides, and the
       strip keeps the rail stacks of every other strap and of each net's edge straps.
       Global routing's overflow rose from 166 to 409 tracks, and detailed routing still
       ends clean.
     - sign-off's ir check of top-31 (1.24% on VDD, 1.73% on VSS) and of top-32
   * - C17
     - Sign-off's power check averaged the whole peak run, reset and ramp included, and gave
       the top 74.0 mW and a tile 6.96 mW, about half of the steady window's 144.0 mW and
       13.6 mW, so the drop was judged at half of the peak-load power that its limits
       assume (top-32).
     - serious
     - The bench prints the steady window's edges as figures, and both levels' power
       settings name them as the window. Sign-off's power then agrees with the project's
       peak run within 2.1% at both levels.
     - sign-off's power check of tile-10 and of top-32 over the window (140.96 mW, which
       failed the top's drop at 2.16% on VDD and 2.02% on VSS)
   * - C18
     - At peak-load power the strip's rails carried the clock leaf buffers' current over up
       to 10.8 um of two 18 nm rails to a stack at one M7 strap in two; sign-off read 2.16%
       on VDD against the top's 1.8% (top-32 over the peak window). A stack at every strap
       overflowed global routing by 6,430 tracks (top-24).
     - serious
     - An M3 strap beside each M7 strap joins every rail of its net in the strip, and the
       strip keeps its stacks to M7 at one strap in four, staggered. M3 runs upright, so it
       takes no track from the strip's crossings. A strap centred under the M7 strap broke the
       rectangle rule of M3 at every rail via (top-33); it stands 0.33 um east of the centre.
     - sign-off's ir check of top-35 and the project's drop check of top-35 (1.75% and 1.67%
       at the top's own worst point, every placement 1.33% at most)
   * - C19
     - A core reset drops ``rec_ready``, ``rec_release``, ``freq_valid``, ``blk_valid`` and
       ``attr_valid`` only at the first ``clk`` edge after ``rst_n`` falls, because each is a
       register with a synchronous clear. At that edge a cluster's record transfers into a
       link buffer that the same edge clears, and banks and fine rasterizers take transfers.
     - serious
     - Each of the five outputs is its register ANDed with the synchronized core reset, which
       falls with ``rst_n``, as ``pready`` is with the APB reset (C10). The tile's two gates
       are open in test mode, where the synchronizer passes ``rst_n``. The internal logic
       keeps reading the register, because the reset clears all that it would change. The
       delay from ``rst_n`` falling to a port falling is not timed as one path: the
       constraints' bound from ``rst_n`` ends at the synchronizers' clear pins, since the
       timer carries no arrival through a clear arc, and the stretch from each synchronizer
       through its gate to the port is timed as a ``clk`` path against the port's output
       budget.
     - ``+test=reset_ports`` (``rst_n`` falls at several phases of a cycle, also for less
       than a cycle, with records, requests and beats flowing), a logic test that does not
       time the fall; sign-off's slack check, for the recovery at the synchronizers and the
       ``clk`` paths from them to the ports
   * - C20
     - ``ACTIVE_BEATS`` can read a count that was never active. A core reset or a commit
       changes the four bits of the ``clk`` count at once, asynchronously to ``pclk``, and
       four independent synchronizers can catch a mix of the old and new count.
     - minor
     - A read takes a sample of the four synchronizers only when it equals the sample before
       it, and otherwise the count last taken, so a mixed sample, which lasts one edge, is
       never read. The crossing's written reason says so.
     - the probe bench's ``+test=active_beats_skew`` (a mixed sample forced into the
       synchronizers); sign-off's crossings check
   * - D1
     - With the control split at the centre cut, a tile's decision on the head of a cluster on
       the other side, the clear back to that cluster's pending mask and its retire, and the
       arbiter's request and grant between a tile's FIFO mirror and a bank on the other side
       cross the cut twice in one cycle. Each half fills to its outer edge, so such a loop can
       run the guide's whole width, and the plan gives it no timing figure.
     - serious as reported
     - None to the structure. Both halves lie inside the same 110 x 24 um guide that held the
       whole control before the split, so a loop within the guide is no longer than it was,
       and the routes from the guide to the columns' select registers and the bank ports are
       unchanged. A pipeline stage is no fix, since it would lengthen the credit loops and
       the fetch round trip. The placed and routed timing is the judge.
     - setup repair at global routing of top-50 (worst slack +10.1 ps after repair), and
       sign-off's slack check of top-56 (45 of 45 items, setup +11.8 ps)
   * - D2
     - The derivation of the strip's crossings covers only the three column cuts, while the
       bound had always been missed at the guide's east edge. It leaves out the active beat
       count, and it says both that each column expands its masks locally and that the outer
       columns take 128 decoded bits.
     - minor
     - The plan now says that each column's masks are decoded from its half's copy, wherever
       the placer puts the comparators, and that the sweep of every 2 um, placed and routed,
       judges the bound. The beat count crosses on 4 nets.
     - the floorplan check's sweep after global placement and on the routed top
   * - D3
     - The plan gives the commit's load of the east copy, far from the synchronizer, no
       budget, and the staged map's paths to both copies no bound. A stage ahead of one copy
       or a synchronizer of its own would let the copies differ for a cycle.
     - minor
     - None needed in the RTL. One synchronizer and one clock gate load both copies, and the
       gate's output is a clock, which the tree delivers to both copies at the same edge.
       The staged map's paths to both copies are bounded at one ``clk`` period by the
       constraints' maximum delay from ``pclk`` to ``clk``, whose written reason covers them.
     - sign-off's crossings and slack checks of top-56 (10 of 10 and 45 of 45 items); the
       bench's commit and reset runs
   * - D4
     - Synthesis can merge the two copies, which have the same inputs, and leave one half of
       the strip reading the other's.
     - minor
     - Synthesis keeps every register. The floorplan script stops with an error when either
       copy has no register.
     - the floorplan step of every top build (FLW-936)
   * - D5
     - The narrowed channel between the rows and the south margin carry more than the plan
       listed (the north row's outputs and each tile's jogs to its eighth of the south edge),
       and the die table, the bump offsets over each placement and the drop figures describe
       the old floorplan.
     - minor
     - The plan lists what the channel and the margin carry and gives the new rows. Global
       routing shows no overflow in either, and the drop is analysed again at every
       placement.
     - global routing of top-54 and top-56 (overflow only at the guide's top edge); the drop
       check of top-56 (1.328% at most at a placement) and sign-off's ir check of top-56
       (1.53%)
   * - D6
     - A core reset during the acknowledge of a commit can end with the default map or the
       staged map, depending on whether the ``pclk`` side saw the acknowledge. This predates
       the change.
     - serious
     - A commit that is pending when ``rst_n`` falls stays pending through the reset and is
       applied in the first cycle after the reset's wait, before ``rec_ready`` rises. The
       ``pclk`` side raises the request again and holds it until two edges after its copy of
       the reset releases, and the ``clk`` side samples the pending bit through a synchronizer
       of its own.
     - ``+test=reset_commit`` (a core reset swept over the whole handshake, the first records
       checked against the committed map), ``+test=core_reset`` and ``+test=apb_reset``

