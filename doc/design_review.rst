Design review
=============

The plan was reviewed before any design work by three independent reads of
the requirements and the plan alone, each looking for one kind of failure:
ordinary operation, limits, errors and mode changes, and the budgets. A second
read of the plan later added the cases R2-1 to R2-6, and a read of the
finished block R3-1 to R3-5. A read of release 1.0 added R4-1 to R4-3, a
read of the plan for the three-lane grade DR-13 to DR-17, a read of the
new launch and hand-off R5-1 to R5-9, a read of the plan for the four-lane
grade DR-18 to DR-21, a read of release 1.1 R6-1 to R6-4, and a read of the
early launch and merge fence, with the requirements and the plan alone,
R7-1 to R7-13, and a read of the second launched chunk R8-1 to R8-8. The
cull behind the eye of release 1.3 and its ECO plan were read for DR-22 to
DR-25 and, with the requirements and the plan alone, for R9-4 to R9-9; R9-1
to R9-3 are the release 1.2 points that the ECO must allow for. A read of
the first ECO'd state added R10-1 to R10-5, and a read of its last state,
before the release run, R11-1 and R11-2. Each finding below has a failing
case, the fix that the specification now carries, and the test or run
that covers it. Bench runs are named as in :doc:`testbench`.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A matrix packet right behind chunk N changes the coefficients while N
       is still in the lanes, and a map packet lands before N reaches the
       ownership test, so N and up to 16 older chunks are routed with the new
       configuration.
     - high
     - Two matrix banks with a bank tag per chunk. A map packet waits until
       every older chunk has passed the ownership test.
     - Bench run ``directed``: a 16-chunk backlog, then a chunk followed at
       once by a matrix packet and a map packet, masks compared with the model.
   * - DR-2
     - The box was divided by the center's w alone, with no w extent. A box at
       z = -10 with extents (2, 0, 5) gives +-0.2 in NDC where its corners
       reach +-0.4. A box spanning w = 0.5 to 7.5 escaped the near-plane test.
     - high
     - w half-extent from the absolute w row (24 multiply-adds). Each edge is
       divided by the w bound that moves it outward. Near-plane test on the
       minimum w. One-pixel guard band. NaN or infinity goes to all dies.
     - The model's property check (``model/check_cover.py``) over a random
       sweep with boxes spanning w = 0, and both boxes in the ``directed`` run.
   * - DR-3
     - With merge, walks and the next merge in series, a chunk with 4 walked
       rows takes 10 cycles, over the 9 of the goal.
     - high
     - A walk engine per die, 2 cycles per walked row, the master port shared
       by merges and walk reads. A later merge waits only at or ahead of an
       earlier walk.
     - Bench run ``workload`` (chunk_cycles); the pipeline model checks the
       merge rule.
   * - DR-4
     - The state macros are never initialized, so the first partial-row write
       merges X into the row and dies receive words the API never wrote.
     - high
     - Zeros written into all 256 rows of the five state macros after core
       reset, cmd_ready low until done. Dies reset their state to zeros with
       the router.
     - Bench run ``directed``: a one-word state write in the first cycle that
       cmd_ready is high, and the local delta carries one word. The four-state
       simulation checks that no control output is X after reset.
   * - DR-5
     - The ingress SRAM was read by the parser as well as for draw flits, which
       takes 8 to 11 port cycles per chunk.
     - medium
     - Parse at the write side. Bounds go straight to the transform, and
       state and draw flits are written once and read once. A draw flit is
       written into every destination queue in the same cycle.
     - Bench run ``workload``; a burst of four-die chunks in ``random``.
   * - DR-6
     - A core reset alone resets the core write pointer while the d2d side
       keeps reading stale entries, and the credit difference jumps.
     - high
     - Both sides of every crossing see either reset through synchronizers.
       d2d_link_up drops, and the adapter announces its credits after it
       rises.
     - Bench run ``core_reset``: core_rst_n alone at each FIFO occupancy 0 to
       8, with assertions that no flit from before the reset is sent and that
       credits never exceed the adapter's buffer.
   * - DR-7
     - A d2d reset in mid-chunk discards flits already walked into the shadow,
       the remote die never retires the chunk, and the window stops every port.
     - high
     - Link reset policy of :doc:`interface`: remote window bits cleared,
       remote queues emptied, remote shadows invalid so the full state
       precedes the next chunk (after a link spell of more than one core_clk
       cycle, as Resets gives), and the adapter discards partial chunks.
     - Bench run ``d2d_reset`` with d2d_rst_n in each cycle of one chunk's
       transfer; the link message model.
   * - DR-8
     - A clock that stops during reset and restarts two edges before the pin
       rises leaves a synchronous reset unseen.
     - medium
     - Handshake outputs forced low by their reset pin. Both clocks must run
       for 8 edges each during a reset.
     - Bench run ``clock_stop``.
   * - DR-9
     - Three upright 64x256 macros need 140 um in an east column 117 um tall,
       and the walk channels under the master were 12.6 um wide.
     - high
     - The five 256x128 in one row along the north edge with three channels,
       the 64x256 macros along the south edge, logic in the middle.
     - The floorplan script's fit check, the CI floorplan check and the
       congestion at the first global placement.
   * - DR-10
     - The FIFO words had no crossing bound, so they were timed at the 0.2 ns
       edge relation between the two clocks and synthesis relaxed the clock.
     - high
     - Every crossing path gets set_max_delay 0.8 ns -ignore_clock_latency and
       set_false_path -hold.
     - report_checks from the FIFO entries after placement; sign-off's early
       sdc and constrained checks.
   * - DR-11
     - A -80 ps offset made of buffer delay is about -60 ps at TT and -48 ps
       at FF, 20 to 35 ps off a single planned value.
     - high
     - The schedule states each group's offset at every corner and holds each
       corner to its own value within 15 ps.
     - The schedule script on the first clock tree at all three corners.
   * - DR-12
     - The estimate gives about 49,000 cells at 2 lanes and 56,000 at 3, which
       would make the 9-cycle goal unreachable.
     - medium
     - The locked throughput goal follows the chosen LANES.
     - First synthesis count at the chosen LANES and its neighbours, recorded
       in ``runs/``.
   * - R2-1
     - The one-pixel guard band cannot cover the center's rounding. A row with
       translation 0.5 and products of 2^24 and -2^24 loses the 0.5, and the
       box lands 512 pixels off.
     - high
     - A guard of three ulps of the row's largest rounded value (at least
       2^-123) is added to each half-extent, rounding up. The guard band
       covers only the projection.
     - The property check's worked cases and the ``directed`` run.
   * - R2-2
     - A later chunk's state write overtakes an earlier chunk's walk that has
       not started, so die 1 draws chunk 2 with chunk 3's state.
     - high
     - A walk that has not started, including one for a chunk whose mask is
       not known, counts as being at row 0.
     - The pipeline model finds the case with the rule removed. Bench run
       ``merge_race`` forces the sequence (R3-4), and the ``random`` and
       ``stalls`` runs check every die's state against stream order under
       queue stalls.
   * - R2-3
     - After a d2d reset, chunks already queued are sent without the lost
       state, or, if flushed, never retire and stop the window.
     - high
     - Remote queues are emptied completely, with the rest of any chunk being
       written, every remote mask bit is cleared, and the next chunk for the
       die carries the full state if its shadow became invalid
       (:doc:`interface`, Resets).
     - The link message model with the rule removed; bench run
       ``d2d_reset`` (full header after each link reset, and cmd stops exactly
       32 chunks past a die that keeps its tokens).
   * - R2-4
     - A token for a chunk drawn before a d2d reset retires a newer chunk
       after the link comes back.
     - high
     - A requirement on the dies: before credits are announced after a link
       reset, each remote die has finished or discarded every earlier chunk
       and sends no token for it.
     - The link message model with the requirement removed; stated in
       :doc:`integration`.
   * - R2-5
     - A core reset alone leaves a complete chunk in the adapter, which later
       overwrites the cleared die state.
     - high
     - A requirement on the adapter: discard every flit whenever d2d_link_up
       falls, for either reset, and clear die state after that and before
       credits are announced.
     - The link message model; stated in :doc:`integration`.
   * - R2-6
     - core_rst_n gates cmd_ready directly and can change it inside the front
       end's setup window, so the front end's flops disagree on a transfer.
     - medium
     - A requirement on the neighbours: the front end and the local receiver
       are reset whenever core_rst_n falls and leave reset no earlier than the
       router.
     - Stated in :doc:`integration`; not testable in zero-delay simulation.
   * - R3-1
     - The transform's operand fetch read a three-entry array with a two-bit
       index. The x it left made the equivalence proof need golden_x as don't
       care, and the slot-done flags were declared retimed.
     - high
     - The fetch selects by case (commit 32ce630, the RTL freeze). The
       equivalence target now stops on any read past an array's end and
       always proves with golden_x free. The flags' difference was not caused
       by the x: the rtl check still finds it with the x gone, passes when the
       same statements use a packed array, and the netlist's logic for the
       flags matches the RTL statements on 200,000 random states. The check
       reads the unpacked array, written by sixteen processes, as a memory
       with 48 write ports. The retimed entry stays, with this as its reason.
     - ``make equivalence``: EQUIVALENT with golden_x free in 14 s
       (``tools/logs/equivalence.txt``); :doc:`../runs/006_clock_and_closure`.
   * - R3-2
     - The README gave core_clk insertion as 232 ps from the project's clock
       check and 330 ps from sign-off, 20 ps under the limit, and neither
       figure said what it counted.
     - high
     - The clock check read no parasitics: it extracted them but never read
       the SPEF back, and the branch trimming after routing did the same. On
       the routed block of run route-2 the true figure was 367 ps. Both now
       read the extracted SPEF back with the platform's cut resistances. The
       check takes insertion as the late arrival at every register and macro
       clock pin, from the core_clk port, at SS with the 5% derate. The
       clock mux now drives only two root buffers, which took about 45 ps
       off every register. Sign-off's figure is the mean arrival at the port
       registers, midway between early and late.
     - ``make check-clock``; the closure run in the README.
   * - R3-3
     - Two mutants survived: a shadow's write enable held during a read, and
       the ingress read priority.
     - medium
     - The bench compares every shadow write with what that die may hold. The
       plan now states the ingress port's arbitration, and the bench holds the
       RTL to it. Both checks read probes inside the design, which the
       sign-off's bench may not, so they run in ``make bench-inside``, and the
       sign-off's mutant check still counts both mutants as survivors.
     - ``make bench-inside``; each check seen to fail on its mutant
       (``make bench-faults``).
   * - R3-4
     - No directed case forced the merge race of R2-2.
     - medium
     - Bench run ``merge_race``: three chunks to die 1, chunk 1's walk held at
       a high row by a full queue, chunks 2 and 3 writing one low row with
       different values. Die 1 must draw chunk 2 with chunk 2's value.
     - ``merge_race``, seen to fail on a copy with the old merge rule
       (``make bench-faults``).
   * - R3-5
     - The README's figures came from the layout of one commit signed off
       with the configuration of another, and scripts had changed after both.
     - medium
     - Every figure in the README names one run of one commit, made from a
       clean checkout by ``make signoff``.
     - The closure and release runs in the README.
   * - R4-1
     - The sign-off configuration declared ``u_xform.entry_done*`` as
       retimed, but synthesis does not move these flags. The rtl check read
       their unpacked array, written by sixteen processes, as a multi-port
       memory.
     - medium
     - Each flag is now one register inside the generate block of its row,
       as the row's sum is, and the retimed entry is gone.
     - The equivalence target on the recoded RTL; sign-off's rtl check in
       the release run of each grade.
   * - R4-2
     - CI ran 32 to 40 minutes, where the requirements aim at 20. It laid
       out through detailed placement and ran independent steps one after
       another.
     - medium
     - CI stops the flow at global placement and runs independent steps side
       by side, for both grades.
     - The step times in the README's build section.
   * - R4-3
     - The tracker and assembler sustained about 10.6 cycles a chunk where
       the plan asked 6, and the master is busy about 6 cycles a chunk over a
       long run (DR-14).
     - high
     - Launch and hand-off split, walks read ahead into a delta buffer
       (plan, State tracker). 8.84 cycles at three lanes, 8.80 at four.
     - ``make throughput`` and :doc:`/runs/009_throughput`.
   * - DR-13
     - The merge rule named only active walks. Chunk A owes die 2 a ten-row
       walk, B (dies 0 and 2) merges row 40 behind it, C (die 0) merges row
       70 while B's walk for die 2 waits for the busy engine, and B's walk
       then sends C's row 70 to die 2 before B's draw flit.
     - high
     - The plan states the rule as the RTL has it: a walk not started
       (engine busy, mask unknown, chunk not launched) counts as being at
       row 0. The new launch keeps it.
     - The pipeline model rerun with three chunks and a walk longer than one
       chunk interval (:doc:`models`); the case as check ``dr13`` of
       ``make bench-extra``.
   * - DR-14
     - The master is busy about 6 cycles a chunk over a long run, not 4, and
       chunks to one die in turn with rising rows give merges about 10 cycles
       apart.
     - high
     - Master load corrected in the plan; the units outside the lanes held to
       8 cycles, with 7 as the aim at four lanes.
     - ``make throughput``; the rising-row stream as check ``rising_rows`` of
       ``make bench-extra``.
   * - DR-15
     - With the testbench locked, the tests that the tracker change needs
       would sit outside every gate.
     - high
     - New checks go beside the bench in ``tests/extra``, and CI and ``make
       signoff`` run them for both grades.
     - ``make bench-extra``, a step of CI and a project check of ``make
       signoff``.
   * - DR-16
     - A four-lane pass mark of 7 cycles cannot show a 6-cycle budget, since
       the lanes give 6 there.
     - low
     - The four-lane figure is read against the 8-cycle budget and reported
       against the 7 of the requirements.
     - :doc:`/runs/009_throughput`.
   * - DR-17
     - Shared scan ports may leave no room for the three-lane grade's extra
       flops at 600 per chain.
     - low
     - No change: 32 chains leave room for about 2,400 more flops.
     - The floorplan check's chain lengths for both grades.
   * - R5-1
     - A link drop aborts a remote walk while its buffer still holds flits of
       the chunk the assembler is on: flushing them all would leave the
       assembler waiting, flushing none would shift later deltas.
     - high
     - No change to the RTL: the abort empties the buffer and the assembler
       drops the remote dies of the chunk in progress from the cycle after
       the fall, and the next chunk to that die walks in full. The plan now
       says so (State tracker, Link drop).
     - Bench runs ``d2d_reset`` and ``both_resets`` (resets in every cycle of
       a sweep, mid-traffic); check ``link_reset`` of ``make bench-extra``.
   * - R5-2
     - A drop in the cycle of the hand-off, or after it, could leave the
       assembler waiting for flits of an aborted walk.
     - high
     - As R5-1: the assembler's mask loses the remote dies from the cycle
       after the fall whatever it latched, and a launched chunk loses them
       before the hand-off.
     - As R5-1.
   * - R5-3
     - The delta count at launch could differ from the flits a walk pushes,
       for a dirty row that holds its old words, or a flag set in the cycle
       before the launch.
     - medium
     - A walk puts a flit for every row it walks, with a mask of 0 where
       nothing changed (now stated in the plan), and no chunk launches in
       the write cycle of a merge, as before.
     - Case ``directed`` (a row written back to its old value);
       ``merge_race``.
   * - R5-4
     - The two outlines stated their keep-outs in different conventions.
     - low
     - Both keep-outs are given as the layout has them.
     - ``make check-floorplan`` for each grade.
   * - R5-5
     - At three lanes the units outside the lanes (8.84 cycles) still set
       the pace, and the goal of 9 has 0.16 cycles to spare. A stream with
       more state rows a chunk is bound by the master at about 6 cycles a
       row.
     - medium
     - Stated in the plan's Throughput paragraph and the README as open.
     - :doc:`/runs/009_throughput`.
   * - R5-6
     - Both grades keep the top module's name with different outlines, so two
       LEFs with one macro name would meet at a die top that took both.
     - medium
     - A die top takes the views of one grade. :doc:`integration` says so.
     - None needed beyond the views' folder per grade.
   * - R5-7
     - A chunk with 64 flits ahead of its last state flit could fill the
       ingress SRAM.
     - low
     - No change: state flits come before draw flits in a chunk, and a chunk
       holds at most 32 state flits (:doc:`interface`).
     - Case ``directed`` (S above 32, a chunk of 70 draw flits).
   * - R5-8
     - The full bits' value after a core reset was not given.
     - low
     - No change: a core reset clears the master and every shadow, and
       :doc:`interface` states what a die must do on a core reset.
     - ``core_reset`` and ``both_resets``.
   * - R5-9
     - "At most one chunk waits between its last merge and its launch" might
       fail for chunks without state flits.
     - low
     - No change: a chunk without state flits still passes the single state
       stage, which holds while a chunk waits for its launch.
     - The pipeline model.
   * - DR-18
     - The delta count taken at launch is wrong after an early launch. Chunk
       12 writes row 17 and goes to dies 0 and 2. At its launch die 2 is
       flagged at rows 5 and 40 (count 2) and die 0 at row 40 (count 1). The
       merge then changes row 17 and flags it for every die, both walks send
       it, and each die reads its last delta as a draw flit. A chunk without
       state flits fenced by an earlier chunk's merge fails the same way.
     - high
     - A die's count is fixed once no merge of the chunk or an earlier one is
       pending: the count at launch plus one for every die whose flag the
       merge's write set from clear. The chunk is offered to the assembler
       only then, so the header carries the count of the deltas that follow.
       A later chunk launches only after the hand-off, so it is fenced only
       by its own merge (plan, Delta count at an early launch).
     - ``make bench-early``: a chunk whose own merge changes a clean row
       after its early launch, a chunk without state flits behind a pending
       merge, a chunk with two state flits on one row. The pipeline model
       checks each die's count against the flits sent.
   * - DR-19
     - The fence opens before the dirty search sees the flag. Chunk 12's walk
       to die 2 waits at row 17, the merge writes row 17 in cycle 100 and the
       fence opens. The search still shows row 17 clean and offers row 40,
       the walk passes row 17, and die 2 draws chunk 12 without its own
       state. Chunk 13's merge on row 17 then goes ahead behind the walk, so
       chunk 12's value is never sent.
     - high
     - The fence opens from the cycle in which the search sees the flags of
       the merge's write (W + 2), and the fenced walk then searches again from
       the fence row itself. While fenced, a walk counts for the merge rule as
       being at the fence row at most (plan, Early launch and merge fence).
     - The pipeline model carries the search lag. ``make bench-early``: a
       fenced walk with a second dirty row ahead of the fence. A mutant that
       opens the fence a cycle early must be killed.
   * - DR-20
     - The insertion plan cannot hold. 335 ps is 15 ps inside the limit, and
       the released three-lane tree is at 341.1 ps with an unexplained spread
       of 337.8 to 371.4 ps across commits. Scaled from two to three lanes
       (16.3 ps for 7.4 um), the four-lane tree lands at about 349 to 356 ps.
     - high
     - The tree is closed on the three-lane grade first, on the new RTL: the
       spread's cause found and removed, a budget by segment with the
       latest-minus-mean tail bounded, every grade at most 335 ps, and a
       margin no smaller than any spread still seen, before the four-lane
       outline is fixed.
     - ``make check-clock`` on each grade, the layouts that gave the extremes
       rebuilt after the fix (both 328.6 ps), and the segment budget against
       the measured tree (:doc:`/runs/014_clock_tree`). The cause was the
       macro branches' taps on the register tree's trunk, moved after
       routing.
   * - DR-21
     - A four-lane sign-off at about 36 GB peak on a 47 GB machine without
       swap is killed, and a check that cannot run fails, so the release has
       no SIGNOFF PASS.
     - medium
     - The three-lane sign-off's peak memory is measured, and the plan gives
       the four-lane sign-off's thread setting and its expected peak, well
       inside the free memory. ``make signoff`` runs one sign-off at a time,
       and the record and release runs stay separate.
     - Peak memory of each grade's sign-off: 23.9 GB for three lanes at
       release 1.1 (:doc:`/runs/016_four_lane_first`), and 19.5, 22.5 and
       23.5 GB for two, three and four lanes in the record runs of release
       1.2 (:doc:`/runs/018_closure`).
   * - R6-1
     - The three-lane insertion has 8.9 ps to spare (341.1 ps against 350)
       and moves between layouts for a cause not found.
     - high
     - As DR-20.
     - As DR-20.
   * - R6-2
     - An input port feeds a carry chain. The three-lane grade's worst setup
       path runs from ``loc_ready`` through a chain of full adders to
       ``u_retire.owed[0][5]`` (+25.2 ps at SS), and the next four start at
       ``loc_ready`` too. The port's 450 ps budget leaves the logic about half
       a cycle, and a larger die leaves less.
     - medium
     - Only a select follows the port: the counts are worked out ahead for
       both values of the ready and chosen by it. Any other input port with
       more than a few levels after it is treated the same way.
     - The equivalence of each grade's netlist with the RTL, the old and new
       units proved equal, the locked bench, and each input port's depth and
       slack before and after (:doc:`/runs/017_port_paths`).
   * - R6-3
     - The views' input checks are raised by a script, so for the raised
       ports the views check shows only that the raise was read back.
     - medium
     - Once R6-2 takes the adder chains off the port paths, ``make
       check-views`` is run on every grade and the raises left are counted
       by port. The raise stays a guarded step that reports every raise it
       writes.
     - ``make views`` and ``make check-views`` for every grade, with the
       raise logs: on the release 1.2 layouts every raise is 0.01 ps of
       rounding (cmd_data, cmd_valid, scan_in), none at loc_ready or
       loc_token (:doc:`/runs/018_closure`).
   * - R6-4
     - The three-lane picture shows grey squares inside the keep-out and pale
       squares across the macros on a diagonal, which the two-lane picture
       does not.
     - low
     - They are the viewer's placement-blockage hatch, which at the
       three-lane drawing scale came out as solid squares over the keep-out
       and the macros; the layout has no object there. The picture hides that
       hatch and draws every grade at 0.125 um a pixel.
     - ``make picture`` for every grade.
   * - R7-1
     - A fenced walk told to search again from the fence row skips its own
       flagged rows below the fence. Chunk 12, fence row 17, die 2 flagged at
       rows 5, 9, 13 and 40: the walk reads row 5, its buffer is full, the
       fence opens, and rows 9 and 13 are never sent, so the header's count
       is two more than the flits.
     - high
     - Only a walk that waits in front of the fence searches again from the
       fence row. A walk still below the fence goes on from its own row
       (plan, Early launch and merge fence).
     - ``make bench-early`` (fenced walk with rows below and ahead of the
       fence under buffer stalls); the pipeline model with two rows below the
       fence.
   * - R7-2
     - A header reserved in the queue before the counts are fixed would let
       the next chunk launch before the merge writes. A chunk without state
       flits to die 1 then walks past row 17 before chunk 12's merge writes
       it.
     - high
     - No such variant: a chunk is handed over only once its counts are
       fixed, and the next launch comes after the hand-off.
     - ``make bench-early`` (a chunk without state flits behind a pending
       merge).
   * - R7-3
     - A die walked in full has a count of 256. Adding one for the fenced
       merge's flag gives 257 against 256 flits.
     - high
     - A chunk with a die to walk in full does not launch early.
     - ``make bench-early`` (link drop during an early walk, then the next
       chunk to that die).
   * - R7-4
     - Whether an aborted remote walk still counts for the merge rule was not
       stated; if it did, later merges would wait while the link is down.
     - medium
     - An aborted walk counts as ended from the cycle after the fall, and its
       engine is free (plan, Link drop). The RTL already behaves so.
     - Bench runs ``d2d_reset`` and ``both_resets``; ``make bench-early``
       (link drop during an early walk).
   * - R7-5
     - What a die holds after a drop was not stated: an aborted walk has
       written the shadow for rows whose flits were thrown away.
     - medium
     - A full walk sends all four words of every row with a full mask,
       whatever the shadow holds (plan, Link drop). The RTL already does.
     - Check ``link_reset`` of ``make bench-extra``.
   * - R7-6
     - A walk's position for the merge rule was defined twice, by reads and
       by the search.
     - medium
     - Defined once: the row the search offers next, p + 1 from the read of
       row p, or the end, capped at the fence row while fenced.
     - The pipeline model.
   * - R7-7
     - The cycle in which the fenced walk's search is given the fence row was
       not stated.
     - medium
     - A cycle table: the search is given the fence row in W, runs in W + 1
       and offers the row in W + 2.
     - A mutant that opens the fence a cycle early must be killed by ``make
       bench-early``.
   * - R7-8
     - A launch in a merge's write cycle and the recent-write register were
       not defined for the early launch.
     - medium
     - No chunk launches in a merge's write cycle, early or not. The register
       holds the row of the previous cycle's write for one cycle, with a bit
       set when a word changed.
     - Bench run ``merge_race``; ``make bench-early``.
   * - R7-9
     - The early launch is set by the grade too, but the Grades section named
       only the delta buffer.
     - low
     - Both named, with their parameters.
     - The bench at LANES 2, 3 and 4.
   * - R7-10
     - How walk reads share the master port was not stated.
     - low
     - Round robin among the engines that ask (plan, State tracker).
     - The pipeline model.
   * - R7-11
     - When an engine with nothing to walk is free was not defined.
     - low
     - No change: an engine whose die has no flagged row at launch does not
       start and stays free.
     - The pipeline model.
   * - R7-12
     - How the tracker knows a chunk's last state flit was not stated.
     - low
     - The ingress marks it, and a chunk without state flits passes the stage
       as one empty entry.
     - Case ``directed`` (chunks with 0, 1 and many state flits).
   * - R7-13
     - The 7-cycle goal at four lanes is not plausibly reached by the early
       launch alone: the master port is busy about 6 cycles a chunk, and a
       cycle estimate in the review gives 7.1 cycles for an ideal tracker
       with it.
     - medium
     - A shared walk read: engines that ask for the same row in one cycle
       take one master read. The figures reached are measured and reported.
     - ``make throughput`` at 2, 3 and 4 lanes with the busy and waiting
       counters.
   * - R8-1
     - A walk launched in the cycle after a merge write takes its first row
       from a search run before the write. Chunk 12 changes row 17 in cycle
       100, chunk 13 (die 1, flagged at row 40) launches in 101, its walk
       reads row 40 and never returns to row 17.
     - high
     - The plan now states what the RTL does for every launch in that cycle:
       the first row is the lower of the search's row and the recent-write
       row when the write changed a word.
     - Bench run ``merge_race``; ``make bench-early``; the shared read and
       second launch at 3 and 4 lanes in the bench's workload runs.
   * - R8-2
     - A count taken in the cycle after a write could miss or double that
       write's flag.
     - medium
     - The count registers are updated with the flags, so a launch in W + 1
       reads counts that already hold the write's flags. The plan says so.
     - ``make bench-early`` (a chunk with two state flits on one row).
   * - R8-3
     - Two fences could be live in W + 1, and one fence register loaded by
       the second chunk would open the first chunk's fence early.
     - medium
     - An early launch waits until no fence is closed, so one fence row and
       state serve.
     - The bench's planted fault ``fence_one_cycle_early``; ``make bench-
       early``.
   * - R8-4
     - A chunk launched while the link is down, or in the cycle of the fall,
       was not defined.
     - medium
     - It carries no remote dies, and a remote die's full walk stays due
       until a chunk launches for it with the link up. The RTL already
       behaves so.
     - Bench runs ``d2d_reset`` and ``both_resets``; ``make bench-early``
       (link drop during an early walk).
   * - R8-5
     - The count of a full walk was not stated.
     - low
     - 256.
     - Check ``link_reset`` of ``make bench-extra``.
   * - R8-6
     - Statements of one launched chunk contradicted the second above two
       lanes, and the Grades section named one parameter.
     - medium
     - Each statement qualified by the lane count; ``EARLY_LAUNCH`` named as
       building the three steps.
     - Review item.
   * - R8-7
     - Two launches in one cycle were not excluded.
     - low
     - At most one chunk launches in a cycle.
     - The RTL's launch logic; the pipeline model.
   * - R8-8
     - No figure or model coverage for the new step.
     - low
     - Figures measured and entered in the Throughput paragraph. The pipeline
       model holds one launched chunk, which :doc:`models` states among what
       it leaves out.
     - ``make throughput``.
   * - DR-22
     - Culling at hi_3 below N drops visible draws: with N = 1 and depth
       clamping, a box on screen with w from 0.4 to 0.6 is drawn with clamped
       depth, and an oblique near plane fails alike.
     - high
     - The cull is hi_3 not greater than 0 only. N still only chooses
       between projection and the all class.
     - Cull case (``tests/cull``): boxes with w between 0 and N stay all
       class.
   * - DR-23
     - Spare scan flops with tied inputs on no chain fail the scan checks,
       and at four lanes the chains hold 598 or 599 flops, a few dozen
       places in all, which the cull's own flops need first.
     - high
     - The plan gives the free places per chain, the cull's 17 flops take
       them first, and spare flops are sized from what is left (15 at four
       lanes), each stitched into the nearest chain with room.
     - ``make eco-scan-shift`` and ``make eco-check-floorplan`` on every
       ECO'd grade.
   * - DR-24
     - "hi_3 equal to N is not culled" contradicted the cull of hi_3 = +0
       with N = +0, and a subnormal hi_3 cannot occur.
     - medium
     - The rule is the sign bit or a zero exponent field. The case uses w
       rows with subnormal inputs instead.
     - Cull case rows for +0, -0, 2^-126 and subnormal inputs; planted faults
       ``cull_dropped``, ``cull_positive`` and ``cull_row_order``.
   * - DR-25
     - The four-lane ECO includes its grade's limits, so its workload figure
       (8.23 against 7) fails, while the plan made it a hand-off view.
     - low
     - It goes on from its open base, with the goal listed under the ECO
       configuration's name, and the README says it is not signed off.
     - The four-lane ECO's sign-off ends OPEN on its goal alone.
   * - R9-1
     - The four-lane chains hold 598 or 599 flops, so every new flop needs a
       place that the plan must find.
     - high
     - As DR-23. After the ECO every four-lane core chain but one holds 600
       flops, which leaves a later fix no free place.
     - ECO run record, chain lengths per grade.
   * - R9-2
     - The four-lane global placement puts three cells of walk engine 3's
       dirty search up to 10 um into the keep-out, so CI checks that grade on
       the detailed placement and the others on the global one.
     - low
     - Cause: the placer sees the cut rows and the blockage only as occupied
       density, not as a boundary, and stops at its overflow target before
       the last cells leave. A region fence during global placement keeps
       every cell out and passes the check at both stages, but it changes
       every grade's placement and the routed DEFs, so it cannot enter the
       frozen base. It waits for a release that may change the layout, and
       CI keeps the four-lane exception.
     - ``runs/020_keepout_fence``.
   * - R9-3
     - The cull joins the three-lane grade's worst path, which ends in the hi
       bound adder, and the four-lane grade's second worst, which starts at
       the low adder's tag.
     - medium
     - The test reads the hi adder's output register and ends at the
       reciprocal's first tag register, off both adders' internal paths.
     - ECO run record: worst setup path through the new logic at SS.
   * - R9-4
     - The interface said a w row of zero inputs gives hi_3 = +0 and is
       culled, but the guard makes hi_3 = 2^-123, so the chunk is of the all
       class (as under the zero matrix after reset). A model written from
       that sentence would cull chunks under the reset matrix.
     - medium
     - The sentence now gives both cases, with c = -H for +0.
     - Cull case: zero and subnormal w rows, and an exact c = -H row.
   * - R9-5
     - "N plays no part in the cull" was wrong for a NaN N, which row 1 takes
       first, and "lo_3 below N" left out lo_3 = N and N below 0.
     - low
     - Both sentences corrected.
     - Cull case: N a NaN with hi_3 at most 0.
   * - R9-6
     - With four hold buffers at every end that the new flops make, the
       cells and nets added could reach about 1,300 and 1,200, over the
       first goals of 1,100 and 1,000.
     - medium
     - The goals take the worst case of the plan's estimate.
     - The [frozen] figures of each ECO'd grade's sign-off.
   * - R9-7
     - The spare grid's 8 columns of 32.4 um cover 259.2 of the two-lane
       core's 260.4 um, so an edge point can be 23.4 um from a cluster, more
       than the stated 22.8 um.
     - low
     - The plan states the bound as measured on the ECO's 2 um grid of sample
       points and the worst case between samples as 23.4 um, both inside
       25 um.
     - The ECO summary's farthest free point.
   * - R9-8
     - The patched netlist keeps 12 sign-bit flops of the extents that the
       layout lacks, so an equivalence check that pairs registers by name has
       12 reference registers without a partner.
     - medium
     - The changed logic reads none of them. Sign-off's equivalence check
       lists them as having no partner and proves every register of the
       layout against the patched netlist.
     - ``equiv`` of each ECO'd grade's sign-off.
   * - R9-9
     - If the cull test read the near plane of the bank that is current, not
       the chunk's own, a matrix packet behind a chunk would swap a NaN N for
       a number and cull the chunk instead of sending it to every die.
     - low
     - The test reads N from the chunk's own bank, the same net as the
       near-plane test of row 3. The interface says so.
     - Review item; the RTL's near-plane mux.
   * - R10-1
     - The cull case and its planted faults were not in the patch, so the
       release's cull-case step failed by construction.
     - high
     - ``eco/cull.patch`` carries the cull case (``tests/cull``, with the
       class table's edge rows: +0, -0, 2^-126, zero and subnormal w rows,
       NaN and infinite bounds), and ``eco/faults`` the four faults: the
       cull dropped, a positive hi_3 culled, row 2 ahead of row 1, row 2
       ahead of a NaN near plane.
     - ``make eco-function-part ECO_PART=cull-case`` and ``cull-faults`` on
       every grade (``runs/023_release``).
   * - R10-2
     - The ECO gave hold margin away: its timing script repaired func hold
       only to 5 ps, and at three lanes a new path (cull_so_far to the edge
       unit's tag) held +5.2 ps at FF in sign-off, where the base held +10.6.
     - medium
     - A last ECO step (``flow/eco_hold.tcl``) holds every path through the
       ECO's cells and nets, and the registers of each clock leaf that
       gained a sink, at 14 ps at the fast corner in both modes; new sinks
       take no leaf that clocks a gate, and a spare flop only a leaf within
       32.4 um. Sign-off reads 10.5 / 10.6 /
       10.9 ps in both modes, the base's own worst ends.
     - Sign-off's hold at FF per mode, before and after, for three versions
       (``runs/022_eco_hold``); the release run (``runs/023_release``).
   * - R10-3
     - Two mutants of the patched bench survived without a test: four-lane
       105 (a token count's enable in ``d2d_count_crossing``) and two-lane
       17 (``last_grant[1]``, the order of walk reads).
     - medium
     - 105: the patch's random case ends with culled chunks behind a full
       retire window, and the patched bench kills it (stalls, seed 2). 17:
       no port sees it, since it changes only which engine's walk read goes
       first, each engine compares the master row with its own shadow, and
       each die's flits keep chunk order, so only the cycles change, which
       the interface does not fix. The patched copy's walk turn probe
       (``make bench-inside``) fails it, planted as ``walk_turn_held``.
     - Sign-off's mutant check under each ECO configuration and the
       patched copy's ``make bench-inside`` and ``bench-faults``
       (``runs/023_release``).
   * - R10-4
     - CI ran the function sign-off twice, the frozen design's and the
       patched copy's, which took it from 21.7 to 33.6 minutes.
     - low
     - ``make check-frozen`` holds every source of the frozen design to
       release 1.2's hashes, and the patched copy's function steps then
       stand in for the frozen design's.
     - ``make check-frozen`` and ``check-frozen-faults``; the timed CI run
       (``runs/023_release``).
   * - R10-5
     - In the three-lane ECO picture two spare rings sit on the keep-out's
       west edge.
     - low
     - The rings stand outside it: the nearest spare cell is 0.108 um from
       the keep-out in every grade. The floorplan check of each ECO'd layout
       holds every cell, pin and signal wire (shape by shape) out of the
       keep-out and prints that distance.
     - ``make eco-check-floorplan`` on every grade (``runs/022_eco_hold``,
       ``runs/023_release``).
   * - R11-1
     - The four-lane ECO'd grade had never had a whole sign-off: no DRC,
       LVS, equivalence or views check of its layout at any commit, since
       the record runs of 34a068f stopped before it.
     - high
     - Its record run came first, and failed electrical: a cull flop
       stitched 108 um of wire from an HB1xp67 of the base that also drives
       an INVx11 broke the slew limit at SS on both pins (384 ps against
       320). The ECO's last step now puts the ECO's loads on any net over a
       slew limit behind a buffer beside its driver; the two- and
       three-lane ECO'd layouts are unchanged byte for byte.
     - The record runs, the failing one kept, and the release run
       (``runs/024_release``).
   * - R11-2
     - The release steps did not say that a new configuration needs its
       record row before ``--release`` can pass; the release run of 34a068f
       failed on that alone.
     - medium
     - The plan's release procedure (:doc:`plan`, Release procedure) and the
       README now put the record runs, one configuration at a time, and the
       commit of their rows ahead of the clean release run.
     - The record rows of 011ed41 and the release run of that commit
       (``runs/024_release``).

Smaller points
--------------

============================================================  ===================================================
Point                                                         Where it is handled
============================================================  ===================================================
The sequencer must overlap consecutive chunks to reach        ``bounds_xform`` interleaves the rows of
ceil(24 / LANES) with the lanes' latency.                     consecutive chunks; ``workload`` measures it.
A walk engine reserves a place before it reads a row.         A read needs a place in the engine's delta buffer.
Gray counters can advance by more than one in a core cycle,   ``retire_window`` takes a count per die per cycle.
so retire logic takes several tokens per die per cycle.
A local and a remote header can issue in the same cycle, so   The window takes both updates in one cycle.
the window state takes two updates a cycle.
A token that no chunk is owed, and a d2d_token or             Dropped, as :doc:`interface` states.
d2d_credit bit for this die, are dropped.
In shift mode, paths between the two domains' flops through   ``constraints/shift.sdc``, each with its reason.
different tree branches are disabled or declared false.
The clock pin and the clock buffers' threshold voltage are    Decided at the first clock tree.
chosen at the first tree against the 350 ps limit.
Routing over the north band on M5 to M7 carries the master's  Judged at the first global route.
read bus and the delta streams.
============================================================  ===================================================
