Wimberley-DRR specification
===========================

Wimberley-DRR is the draw-command redistribution router of a four-die graphics
processor. Each die carries one instance. The front end sends it draw calls
split into chunks, and for each chunk we transform its object-space bounding
box to a screen box, find the dies that own the supertiles under it, and send
the chunk to those dies with the state words that each of them has not yet
received. The block is laid out flat as ``wimberley_drr`` on ASAP7 and runs at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C, 5% OCV).

What can be seen at the ports, the flit formats and the bit-exact arithmetic
are in :doc:`interface`. This page explains how the block meets them and
derives its sizes and margins. :doc:`design_review` lists the faults found in
the plan and how each is covered.

Operation
---------

A chunk flows from west to east. Take a chunk of four flits (header, bounds,
one state flit, one draw flit) that covers supertiles owned by dies 0 and 2,
arriving at die 0.

1. The parser in ``cmd_ingress`` reads the flits as they are accepted. The
   header goes into the chunk table and gets the next sequence number, the
   bounds flit goes straight to the transform, and the state and draw flits are
   written into the ingress SRAM, each once.
2. ``bounds_xform`` runs the 24 multiply-adds of the chunk on its lanes: 12 for
   the center and 12 for the half-extents of x, y, z and w.
3. ``screen_project`` adds the guard term, forms the clip-space bounds,
   decides the near-plane and NaN cases, divides the x and y bounds by the w
   bound that moves each edge outward, and snaps the result to supertiles with
   a one-pixel guard band.
4. ``owner_test`` ORs the ownership map over the supertile range. Here the
   mask is queue 0 (local) and queue 2.
5. ``state_tracker`` merges the state flit into the master copy of the state.
   When the mask is known it launches a walk for each destination: each walk
   reads the rows marked dirty for its die, compares them with that die's
   shadow, and emits the changed words as delta flits.
6. ``chunk_assembler`` writes a header and the deltas into queues 0 and 2, then
   reads the draw flit once and writes it into both queues in the same cycle.
7. ``issue_ctrl`` sends queue 0 to the local port and queue 2 through the
   clock-crossing FIFO in ``d2d_link`` to the adapter, once die 2 has credit.
8. Each die returns a token when it has drawn the chunk. ``retire_window``
   retires the chunk when both tokens are back.

The ingress SRAM has a single port for the parser's writes and the reads of
the two streams (state flits for the tracker, draw flits for the assembler),
and when a write and a read wait in the same cycle, the port goes to the kind
of access that it did not serve last. When both streams wait, the read goes to
the stream that the last read did not serve, the state stream first after
reset, so neither stream waits for more than one read of the other.

Units
-----

=================  ==================================================================  ==========
Unit               Function                                                            Macros
=================  ==================================================================  ==========
cmd_ingress        skid buffer, parser, chunk table, sequence numbers, ingress SRAM    1 x 64x256
config_regs        two matrix banks with near plane, ownership map (16 x 16 x 2 bits)
bounds_xform       sequencer and LANES pipelined FP32 multiply-add lanes
screen_project     guard, bounds, all-dies test, reciprocals, edges, supertiles
owner_test         OR of the map over the supertile range
state_tracker      master, four shadows, dirty flags, merge, four walk engines         5 x 256x128
chunk_assembler    headers, deltas and draw flits into the four queues
out_queue (4)      one 64-flit queue per die                                           4 x 64x256
issue_ctrl         local port, credit check, window check, round-robin pick
retire_window      32-slot window of destination masks, tokens, retire order
d2d_link           core-to-d2d FIFO, Gray credit and token counters, link state
wrappers           SRAM, clock gate, clock mux, synchronizer
=================  ==================================================================  ==========

LANES is set within 2 to 4 by the define ``WDRR_LANES``, which each grade's
design description gives (below, Grades). The first synthesis gave 57,768
cells at 2 lanes, 62,722 at 3 and 68,179 at 4, ten macros included. Two lanes
came nearest to 50,000 placed cells, so the first grade has two lanes and
gives one chunk per 12 cycles in the transform. The sizes below replace the
plan's estimates and are those of the two-lane grade. Each unit was synthesized alone at the slow corner, so the column
adds up to more than the whole.

=================  ========  ===================
Unit               Estimate  Synthesized (cells)
=================  ========  ===================
cmd_ingress        3,500     5,540
config_regs        5,000     3,760
bounds_xform       21,000    12,419 at 2 lanes
screen_project     8,000     10,194
owner_test         2,500     1,764
state_tracker      9,000     12,419
chunk_assembler,   4,000     6,748
out_queue (4)
issue_ctrl,        1,500     2,915
retire_window
d2d_link           4,500     4,842
Whole block        59,000    57,768
=================  ========  ===================

Most of the difference is flops, about 16,700 in all. The kit's flops have
only an inverted output, which costs an inverter each, and the pipeline
registers of the transform, the projection and the tracker were
underestimated.

Bounds transform and projection
-------------------------------

The center goes through the 4x4 matrix with w = 1, each row starting from the
translation column, and the extents through the absolute values of the upper
three columns of every row, including the w row. The w half-extent matters for
a box that spans depth. Take a box at z = -10 with extents (2, 0, 5) under a
GL perspective matrix. Divided by the center's w alone, its x edges land at
+-0.2 in NDC, while its near corners reach +-0.4. With the w half-extent, each
edge is divided by whichever w bound moves it outward, and the box covers
+-0.4.

Guard for the center's rounding
  The center of each row is rounded six times: three products and three
  sums, each to nearest even. Let E be the largest biased exponent among the
  translation and the six rounded values. Each rounding is off by at most half
  an ulp of its own result, and no result exceeds 2^(E - 126), so each error is
  at most 2^(E - 151) and the six together at most 3 * 2^(E - 150). A result
  flushed to zero is off by less than 2^-126, so six flushes stay under 2^-123.
  The guard g is the larger of the two, added to the half-extent rounding up,
  so the clip-space bounds contain every exact corner. Without it, a row with
  translation 0.5 and products of 2^24 and -2^24 accumulates to 0 where the
  exact sum is 0.5, which puts the box 512 pixels off on the 2,048-pixel screen.
  With it, g is 3 * 2^1 = 6 and the box keeps its owner.

Projection error
  The reciprocal of a w bound uses the top 16 bits of its significand and a
  16-bit quotient, each truncated, so it is within 2^-14 of the exact value,
  relative. An edge whose magnitude is at most 8 in NDC therefore moves by
  under 2^-11, half the one-pixel guard band (2^-10). An edge beyond 8 stays
  beyond 1 after that error, so it selects the same clamped supertile. The
  floor and ceiling at 16 fraction bits round each edge outward.

All dies
  A box whose minimum w is not above both 0 and the near-plane distance, or
  whose bounds hold a NaN or an infinity, goes to all dies. So does every box
  under the zero matrix that the block holds after reset.

Culled behind the eye (release 1.3)
  From release 1.3 a box whose maximum w is not above 0 is culled: no point
  of it lies inside the clip volume in any mode, so no die can draw it. The
  class is decided in the order of the table in :doc:`interface`, so a NaN or
  an infinity in any bound, or a NaN near plane, still sends the chunk to all
  dies, and the near plane only chooses between the all class and projection.
  A culled chunk is handled exactly as one whose mask is empty. Releases 1.0
  to 1.2 send such a box to all dies. The section "Cull behind the eye, by
  ECO" below gives how the change is made.

Throughput
  A chunk takes 24 multiply-adds, so LANES lanes give one chunk per
  ceil(24 / LANES) cycles, 8 at 3 lanes. Each row is a chain of three
  dependent multiply-adds, so the sequencer interleaves the rows of
  consecutive chunks to keep every lane busy. The goal is one chunk per
  ceil(25 / LANES) cycles, 13 at 2 lanes and 9 at 3. Every other unit must
  sustain one chunk per 8 cycles on the workload, so that three lanes remain
  the limit, and the workload at 4 lanes in RTL simulation measures it,
  since there the lanes give 6. The requirements' 7 cycles at four lanes is
  the aim. The figures reached are under State tracker, Throughput.

State tracker
-------------

The state is 256 rows of four 32-bit words in the master. A state flit reads
its row, merges the new words on the next cycle and writes the row back, so a
merge takes two master cycles. A word that changes sets the row's dirty flag
for all four dies. The flags are 4 x 256 flops.

Each die has a walk engine and a shadow. A walk step reads the master row and
the shadow row, compares the four words on the next cycle, puts a delta flit
into the engine's delta buffer, writes the master row into the shadow and
clears the flag. The master's port serves merges and walk reads, one access a
cycle, and grants walk reads round robin among the engines that ask. A walk
engine reads a row only when its delta buffer will have a place
for the flit in the compare cycle, so a delta is never lost after the shadow
has been written. The buffer holds ``DELTA_DEPTH`` flits: two when LANES is
above 2, one at two lanes, where the lanes leave 12 cycles a chunk and the
second place would only cost area.

Launch and hand-off
  A chunk launches when its merges are done, its mask is known and the walk
  engines of its destinations are free. The launch starts the walks. The
  chunk then waits as launched, keeping the mask, the full bits and the delta
  counts of its launch, until the assembler takes it, while its walks read
  ahead into their buffers. A second chunk can have its merges done while the
  first waits, but it launches only after the first is taken. At most one
  chunk launches in a cycle. An engine is
  free two cycles after its last compare, once the dirty search no longer
  sees the flag it cleared. Its last flits may still wait in the buffer, and
  the next walk's flits queue behind them, so each die's deltas stay in
  chunk order. A walk puts one flit into the buffer for every row it walks,
  with a word mask of 0 where the row holds its old words, so the count of
  dirty rows at launch is the count of the chunk's delta flits. A die walked
  in full counts 256.

  A launch in the cycle after a merge write sees that write in both halves.
  The count registers are updated with the flags, so its counts already hold
  the flags that the write set. Its walks' search was run on the flags before
  the write, so each walk takes as its first row the lower of the search's
  row and the write's row, when the write changed a word (the recent-write
  register). A chunk that launches while the link is down carries no remote
  dies, and a remote die's full walk stays due until a chunk launches for it
  with the link up.

Link drop
  While the link is down, every remote engine is held aborted: its walk stops
  and its buffer is emptied, including flits of a chunk that the assembler
  already holds. The assembler drops the remote dies of the chunk in progress
  from the cycle after the fall and the remote queues are flushed, so no one
  waits for those flits, and the next chunk for each remote die walks its
  shadow in full. A full walk reads every row and sends all four words of
  each with a full word mask, whatever its shadow holds, so rows whose flits
  an abort threw away reach the die again. An aborted walk counts as ended
  from the cycle after the fall, for the merge rule too, and its engine is
  free then. A launched chunk that still waits for the assembler drops
  its remote dies as well, so that a link that comes back before the hand-off
  cannot leave the assembler waiting for deltas of an aborted walk.

Merge rule
  A merge for a later chunk goes ahead while earlier walks run, except where
  its row lies at or ahead of an earlier chunk's walk. A walk that has not yet
  started, including one for a chunk whose mask is not known, counts as being
  at row 0. Without that, take chunks 1, 2 and 3 for die 1, with chunk 1's
  walk stalled at row 100. Chunk 2 writes B to row 5 and chunk 3 writes C to
  row 5, both behind the only active walk. When chunk 2's walk starts it reads
  C, and die 1 draws chunk 2 with chunk 3's state. The pipeline model
  (:doc:`models`) finds this case with the rule removed.

Master port order
  A merge takes the master's port before a walk read in the same cycle. A
  walk counts as being at row p + 1 from the cycle in which it reads row p,
  since the row's words are captured by then. At most one chunk waits between
  its last merge and its launch, and at most one launched chunk waits for the
  assembler.

Early launch and merge fence
  Above two lanes a chunk does not wait for its last merge. Its state flits
  pass the write stage one at a time, so the rows of all of them are known
  once its last flit sits in the stage and the ones before it have merged.
  The ingress marks each chunk's last state flit, and a chunk without state
  flits passes the stage as one empty entry. From then on the chunk launches
  as soon as its mask is known and the engines of its destinations are free.
  This is the early launch. A chunk that has a die to walk in full (the first
  chunk for a remote die after a link drop) does not launch early, and no
  chunk launches in a merge's write cycle, early or not. The flit
  in the stage fences the chunk's walks: each walks the flagged rows below
  the flit's row (the fence row) and stops in front of it. The merge still
  waits behind every earlier chunk's walk, as the merge rule says, but not
  behind the walks that it fences.

  While it is fenced, a walk never reads the fence row or a row above it and
  never ends. A walk whose search offers a row above the fence, or no row at
  all, waits in front of the fence. A walk's position for the merge rule is
  defined once: the row its search offers next, or p + 1 from the cycle in
  which it reads row p, or the end when it is done. While fenced it is
  capped at the fence row, so that a later chunk's merge at or ahead of the
  fence row waits behind the walk.

  The fence opens from the cycle in which the walks' dirty search sees the
  flags that the merge's write set. The write sets them at the end of its
  cycle W. The search takes its start row a cycle ahead and registers its
  result, so the first row it gives that counts them comes in cycle W + 2:

  ==========  ==============================================================
  Cycle       Fenced walk waiting in front of the fence
  ==========  ==============================================================
  W           merge writes the fence row; the search is given the fence row
              itself as its start
  W + 1       the search runs on the flags that include the write
  W + 2       its row is offered, the fence row if the merge changed it; the
              walk may read it
  W + 3       compare, shadow write, flag cleared, delta into the buffer
  ==========  ==============================================================

  Only a walk that waits in front of the fence searches again from the fence
  row. A walk that is still below the fence goes on from its own row, since
  it has flagged rows left below the fence that it must still send, and it
  meets the fence as an open one. This is the same lag that keeps a normal
  launch out of a merge's write cycle. A fence that opens a cycle early lets
  the walk pass the fence row unseen, and the die draws the chunk without its
  own state.

  Take chunk 12, which writes row 17 and goes to dies 0 and 2. At its early
  launch die 2 has flags on rows 5 and 40 and die 0 on row 40. Die 2's walk
  sends row 5 and stops in front of row 17, and die 0's walk finds row 40
  above the fence and waits. The merge changes a word of row 17 in cycle 100
  and flags the row for every die. From cycle 102 both walks search from row
  17, send it and then row 40.

Delta count at an early launch
  A merge sets a flag only where a word changes, so at an early launch a
  die's count of delta flits is not yet known. It is fixed in the cycle after
  the merge's write (W + 1): the count at launch, plus one for every die of
  the chunk whose flag that write set from clear. Nothing else can change it
  before the walk passes the fence row, since the walk has not read that row
  and no other merge runs until the write is done (the stage holds one flit).
  In the example, die 2's count goes from 2 to 3 and die 0's from 1 to 2. A
  chunk with two flits on one row counts the row once: the first merge has
  flagged it before the launch, and the second finds the flag set.

  The chunk is offered to the assembler only once its counts are fixed, so
  each header carries exactly the number of deltas that follow it. Until
  then its walks read ahead into their delta buffers as far as these have
  room. As only one launched chunk waits for the assembler, a later chunk
  launches only after this one is taken, and so after its merge has written.
  A later chunk is therefore fenced only by its own merge. A launch in the
  cycle after a write takes that write's flag from the recent-write
  register, as a normal launch does: it holds the row of the previous
  cycle's merge write for one cycle, with a bit set when that write changed
  a word. No header is handed over before its counts are fixed, since a
  later chunk could then launch before them and walk past a row that the
  merge has still to write.

  Everything else stands: each die still receives, for each chunk, exactly
  the state of all merges up to and including that chunk in API order and
  none after it, a delta buffer place is reserved before a row is read, a
  flit is sent for every row walked, the master port order and both
  single-cycle loops are unchanged, and no path is added from one macro's
  read data to another macro's write port. A link drop aborts a fenced remote
  walk as any other, and the chunk drops its remote dies as before.

  Shared walk read. Where several engines ask for the same row in one cycle,
  the granted read serves each of them that has a buffer place: the master's
  read bus reaches every channel, and each engine compares with its own
  shadow. A dirtied row is walked once for each die, and the walks of one
  chunk often meet on the same row, so this saves master cycles on the loop
  that sets the pace. Each engine's position moves as if it had read the row
  itself.

  The early launch and the shared walk read are built only above two lanes,
  as the second place of the delta buffer is. At two lanes the lanes leave 12 cycles a chunk and the
  frozen outline has about 130 um2 left.

Single-cycle loops
  Two steps close in one cycle by architecture: macro read data, a 32-bit
  compare and the merge mux to the same macro's write port, in the master's
  merge and in each shadow's walk. Each shadow's walk logic sits in the
  channel in front of its own pins, and the master's read bus crosses to all
  the channels.

Cost of a walk
  A walked row costs its shadow two cycles and the master one read. In the
  workload a chunk writes one row and goes to about 1.6 dies. A dirtied row is
  walked once for each of the four dies over a long run, and a die's dirty
  rows pile up while it receives nothing, so a walk covers about 2.4 rows and
  the master is busy about 6 cycles a chunk: 2 for the merge and about 4 walk
  reads. Each shadow is busy about 2.

Throughput
  With the walks behind the assembler's header and the launch waiting for the
  assembler, the units outside the lanes gave about 10.6 cycles a chunk. The
  counters of a workload run at 3 lanes (:doc:`/runs/009_throughput`) put
  the time in a loop: the next chunk's merge waits for the walks to pass its
  row, the walks waited for the assembler's header and read at most one row
  ahead of it, and the launch waited for the assembler to finish the chunk
  before. The launch and hand-off above and the delta buffer cut that loop
  without touching the merge rule or the master port order.

  Above two lanes the early launch and the shared walk read then let a
  chunk's walks start before its merge and save master reads where walks meet
  on a row. The workload at seed 1 (:doc:`/runs/015_early_launch`) gives:

  =====  ===============  ===================  ============  ===============
  LANES  before (cycles)  launch and hand-off  early launch  and shared read
  =====  ===============  ===================  ============  ===============
  2      12.00            12.00                12.00         12.00
  3      10.65            8.84                 8.67          8.40
  4      10.69            8.80                 8.66          8.23
  =====  ===============  ===================  ============  ===============

  Two lanes are unchanged, since both steps are left out there. Three lanes
  meet their goal of 9 cycles with 0.6 to spare, and the rising-row stream
  of DR-14 gives 8.04 cycles at three lanes (10.96 before). The units
  outside the lanes still miss the 8-cycle budget at three lanes, and four
  lanes miss the aim of 7 cycles by 1.2. The master is now idle about 3.4 cycles a chunk, so
  it no longer sets the pace. The assembler does: it spends about 1.2 cycles
  a chunk on headers, 3.2 writing deltas and 1 on the draw flit, and waits
  2.6 cycles for deltas. In those waits the walk behind the waiting queue is
  reading or comparing (2.0 cycles) or asks while the port serves another
  (0.6), so it started too late to keep ahead at one row every two cycles.
  It started late because the next chunk's launch waits about 3.2 cycles a
  chunk for engines still on the chunk before and 2.1 for the assembler to
  take that chunk. A buffer of four places gives 7.89 cycles at four lanes.
  A second launched chunk, which would let a chunk launch while the one ahead
  waits for the assembler once that one's counts are fixed, was specified,
  read against the requirements and the plan (R8-1 to R8-8), built and
  measured: 8.29 and 8.12 cycles, and 7.62 at four lanes with four places.
  It is not kept, since its 0.1 cycle costs about half of the three-lane
  outline's margin and tracker slack, and does not bring four lanes to 7.
  What limits then is the walk rate: each engine takes two cycles a row on
  its single-port shadow and walks its chunks in order.
  These figures hold for the workload's one state row per chunk. The master
  costs about 6 cycles for every row that a chunk writes, so a stream of two
  rows a chunk is bound by the master at about 12 cycles at any lane
  count.

Issue, credits and retire order
-------------------------------

The retire window holds the destination masks of the 32 oldest unretired
chunks. A chunk header is accepted only while its sequence number is within 32
of the oldest, and an output header issues only within the same window. At
one chunk per 9 cycles, the window covers about 290 ns of die latency before
the router stalls.

Each cycle the issue loop checks credits and the window for the three remote
queues, picks one eligible queue round robin, and updates its credit counter,
the pick pointer and the window state, all in one cycle. The local queue
issues in the same cycle under the same window check. Tokens from remote dies
arrive as Gray counters from the faster clock, so a die can return more than
one token in a core cycle. Each retires that die's oldest chunk still owed.

loc_ready and loc_token arrive 450 ps into the cycle. The local queue's
pointer and free count, the port register's load and the local die's owed
and pending counts are therefore formed ahead for each value of these two
ports, which then only select one, and synthesis keeps the values as nets.
No adder or compare follows either port.

Clock-domain crossings
----------------------

=====================  ===============  ===================================================
Crossing               Direction        Scheme
=====================  ===============  ===================================================
Remote flits           core to d2d      8-entry flop FIFO with Gray pointers and two-stage
                                        synchronizers, words qualified by the synchronized
                                        write pointer
Credit returns         d2d to core      one Gray counter per remote die
Remote tokens          d2d to core      one Gray counter per remote die
Link and reset state   both ways        two-stage synchronizers
Reset pins             asynchronous     a synchronizer in each domain
die_id                 static           stable while core_rst_n is high
=====================  ===============  ===================================================

FIFO depth
  A write pointer takes up to three d2d_clk edges to be seen on the read side
  (2.4 ns), and the read pointer up to three core_clk edges to come back
  (3 ns). With a cycle on each side to register the pointers, the round trip
  is about 7.2 ns, or about 7 core cycles at one flit per cycle. Eight
  entries keep the FIFO streaming.

Every crossing path, FIFO words and status bits included, is bounded by
set_max_delay of 800 ps (one d2d_clk period) with -ignore_clock_latency and
set_false_path -hold. No clock groups are used.

Resets
------

Every flop is a kit scan flop with a synchronous reset. Each reset pin enters
a two-stage synchronizer in each domain, so both sides of every crossing see
either reset. The synchronized resets are held inactive while scan_mode is
high. cmd_ready, loc_valid and d2d_valid are also gated directly by their
domain's reset pin.

Minimum length
  A reset reaches its own domain's logic on the third edge after the pin
  falls (two synchronizer stages and the registers it clears) and the other
  domain's logic on that domain's third edge. The link state then crosses back
  in three more edges of the other clock. The longest chain is 3 d2d edges and
  3 core edges, 5.4 ns. Each reset pin must stay low for 8 edges of each clock
  (8 ns of core_clk, 6.4 ns of d2d_clk), which leaves two edges of margin on
  the slower side.

Initialization
  After core reset the tracker writes zeros into all 256 rows of the master
  and the four shadows in parallel, which takes 256 cycles. cmd_ready stays
  low until this is done and the link state is settled: the link is up, or the
  d2d side is held in reset.

Each reset alone is described in :doc:`interface`.

Clocks and modes
----------------

=========  ==================  ======  =====================  ==================
Clock      Source              Period  Relation               Uncertainty
=========  ==================  ======  =====================  ==================
core_clk   die PLL             1.0 ns  main                   30 ps setup, 10 ps hold
d2d_clk    adapter word clock  0.8 ns  asynchronous           25 ps setup, 10 ps hold
scan_clk   tester              10 ns   scan shift only        30 ps setup, 10 ps hold
=========  ==================  ======  =====================  ==================

Each functional clock passes a clock mux at its root, which selects scan_clk
while scan_mode is high. The ``func`` mode holds scan_mode and scan_en at 0 and
defines core_clk and d2d_clk. The ``shift`` mode holds both at 1 and defines
scan_clk alone, which reaches every flop through the two muxes. Each mode has
its own SDC in ``constraints/``.

Skew schedule
-------------

The register tree of core_clk is built with the macros' clock pins
disconnected, and each macro is then hung on the tree at the arrival that the
schedule gives. The clock mux drives only two buffers beside it: the register
tree's root and a root for the macro branches. Each branch starts at a tap
buffer on the macro root's net, never on the register tree, and runs through
delay buffers and repeaters (BUFx24, at most 120 um apart) to a buffer beside
its macro. After routing the branches are trimmed again on extracted
parasitics, by their delay chains and the cells of their first and last
buffers, so the register tree is never edited after it is built.
Offsets are from the mean arrival at the flops outside the schedule. An offset made of buffer delay shrinks at the faster corners, so
each corner has its own planned value. Every macro and every member of a
flop group is held to its planned value within 15 ps at each corner, and the
member farthest from it gives the group's figure.

=====================  ======  ======  ======  ========================================================
Group                  SS      TT      FF      Reason
=====================  ======  ======  ======  ========================================================
u_state_master         -80 ps  -60 ps  -48 ps  hold margin at its inputs against the macro's 50 ps hold;
                                               its read data feeds the merge and all four walks
u_state_shadow0..3     -80 ps  -60 ps  -48 ps  hold margin at its inputs; its walk step starts and
                                               ends at this macro, so the offset costs it nothing
u_ingress_ram          -80 ps  -60 ps  -48 ps  hold margin at its inputs; read data feeds the
                                               assembler
u_outq0..3 RAM         -80 ps  -60 ps  -48 ps  hold margin at its inputs; read data feeds the port
                                               registers and the FIFO
issue-loop flops       0       0       0       the loop starts and ends in this group
port registers         0       0       0       port budgets count from the mean arrival
=====================  ======  ======  ======  ========================================================

The offsets were checked against the relations of Digital Integrated
Circuits: A Design Perspective (Rabaey, Chandrakasan and Nikolić), Timing
Issues, "Clock Constraints in Edge-Triggered Systems". With the skew taken as
the capture edge's arrival less the launch edge's, a path meets setup when
t_c-q + t_logic + t_su <= T + skew - 2 t_jitter, and hold when
t_c-q + t_logic,min >= t_hold + skew + 2 t_jitter. For a path into a macro,
skew is -80 ps at SS. Setup loses 80 ps there, and hold gains 80 ps against
the macro's 50 ps hold time, which removes most hold buffers at its inputs.
For a path out of a macro, skew is +80 ps. Setup gains 80 ps after the
macro's slow clock-to-output, and hold loses 80 ps, which the macro's
clock-to-output (far above 80 ps) covers. A path from a macro back to itself
sees no skew. At FF the hold check into a macro uses the FF offset of
-48 ps. The paths into the macros are checked at the first placement with
the offsets applied as clock latency.

Insertion budget
~~~~~~~~~~~~~~~~

core_clk's insertion is the late arrival at the latest register or macro
clock pin, from the port, at SS with the 5% derate. The specification allows
350 ps, and the layout aims at 335 ps so that later RTL changes find room.
The macros arrive 80 ps before the mean, so a register is always the latest
pin, and the register tree alone sets the figure.

The tree is balanced, so its insertion follows from its farthest sink. The
clock pin stands on the north edge over channel B, at x = 86 um in every
grade, and the farthest registers lie in the south-east corner below the
keep-out, (W - 86) + H from the pin: 364 um at two lanes and 375 um at three.
The path there passes five segments:

=====================  =============================================  ==================  ==================
Segment                What it holds                                  Two lanes           Three lanes
=====================  =============================================  ==================  ==================
port to root buffer    port wire, clock mux (SLVT), wire to the root  31.8 ps, 4 um       32.7 ps, 9 um
trunk                  root buffer and its wire to the level-2        41.1 ps, 117 um     49.8 ps, 136 um
                       buffer near the middle of the core
branch                 level 2 to the leaf-level buffer beside the    103.3 ps, 160 um    114.7 ps, 159 um
                       clock gate, two or three levels
clock gate             ICGx1 and its input wire                       25.2 ps             26.7 ps
leaf cluster           one or two buffer levels behind the gate, to   80.0 ps, 68 um      79.7 ps, 70 um
                       up to 90 registers
farthest register      sum                                            281.4 ps            303.6 ps
=====================  =============================================  ==================  ==================

Trunk and branch together cost 0.52 ps/um at two lanes and 0.56 ps/um at
three, over the distance from the pin to the farthest gate. The clock mux,
the gate and the leaf cluster do not depend on the die. With D = (W - 86) + H
and the cluster's 70 um and the port's 9 um taken off it, the farthest
register arrives at

  t_far = 33 + 0.56 (D - 79) + 27 + 80 ps

which gives 306 ps at three lanes (303.6 ps measured) and 288 ps at two
(281.4 ps measured, at 0.52 ps/um). Balancing holds every other register
near the farthest one's arrival. The latest register comes a little after it
(8.2 and 12.0 ps here): it lies nearer the pin, and balancing gave its path
an extra branch level or a weaker buffer in its cluster.

The tail, insertion less the mean arrival, has two parts. The late arrival
at a pin lies at most 8.5% of the insertion above its mid arrival (the
derate on both edges and the slower late slew), 21 to 26 ps. The latest
register's mid arrival lies above the mean by at most half the skew outside
the schedule, 8 to 15 ps, in every layout of runs clock-1 to clock-4. So
the tail stays under 0.085 times the insertion plus half the skew: 36 ps at
two lanes and 41 ps at three for the figures in the next table, against
32.1 and 35.6 ps measured, and 46 ps for release 1.1's three-lane tree,
which measured 40.9 ps.

==============================  ==========  ==========  ==========  ==========  ==========
Clock check at SS               Two lanes   Three       Two lanes   Three       Four lanes
                                (clock-4)   lanes       (49b5f7e)   lanes       (49b5f7e)
                                            (clock-4)               (49b5f7e)
==============================  ==========  ==========  ==========  ==========  ==========
mean arrival                    261.3 ps    276.2 ps    258.6 ps    264.5 ps    263.9 ps
latest register (insertion)     293.4 ps    311.8 ps    291.6 ps    301.1 ps    302.5 ps
tail                            32.1 ps     35.6 ps     33.0 ps     36.6 ps     38.6 ps
bound on the tail               36 ps       41 ps       35 ps       40 ps       40 ps
skew outside the schedule       22.7 ps     29.1 ps     21.0 ps     29.2 ps     29.1 ps
==============================  ==========  ==========  ==========  ==========  ==========

The first two columns are the layouts of run clock-4 in the table of runs,
on the release 1.1 RTL. The last three are the layouts of commit 49b5f7e,
with the early launch, the input-port selects and the far branches'
repeaters 120 um apart, on which the record runs were made. Release 1.1 gave
324.8 and 341.1 ps, with tails of 34 and 41 ps. Before run clock-4 the
clock mux was the kit's RVT cell (52 ps at three lanes), and the macro
branches took taps on the register tree's trunk, whose load then changed
with every branch edit after routing.

A four-lane die of 274 x 196 um keeps the pin at x = 86 um, so D = 384 um,
9 um more than at three lanes. The formula gives 311 ps for its farthest
register and, with the three-lane grade's 8 ps to the latest, about 319 ps
of insertion at SS, 16 ps under the aim, if its gated groups stay as they
are. Its layout measured 302.5 ps, with the three-lane grade at 301.1 ps on
the same RTL, so the formula holds as a bound with about 15 ps to spare. A new clock gate with more than about 90 registers, or a gated group
spread over more than 70 um, adds a buffer level (25 to 35 ps) to the leaf
cluster, and is the change to watch in the RTL.

Grades
------

The same RTL is built in three grades, which keep the top module
``wimberley_drr``, its ports and pin sides, the clocks, modes and
constraints, the ten macros, the three bands, the skew schedule, the power
grid and the scan architecture.

==========================  =====  =====================================  ==================  ====================
Grade                       LANES  Design description                     Throughput goal     Die
==========================  =====  =====================================  ==================  ====================
``wimberley_drr``           2      ``design.json``                        13 cycles a chunk   262.602 x 187.920 um
``wimberley_drr_lanes3``    3      ``designs/wimberley_drr_lanes3.json``  9 cycles a chunk    268.758 x 192.240 um
``wimberley_drr_lanes4``    4      ``designs/wimberley_drr_lanes4.json``  7 cycles a chunk    273.132 x 195.480 um
==========================  =====  =====================================  ==================  ====================

make takes the grade as ``GRADE`` and builds it in ``build/GRADE``. Each grade
has its own sign-off configuration in ``signoff/``, and its outline in
``flow/grades/GRADE.tcl`` is its only input to the layout scripts beside the
netlist. The delta buffer's depth and ``EARLY_LAUNCH``, which builds the early launch,
and the shared walk read, are the only parts of
the RTL set by the grade beyond the lanes, both from ``LANES`` in the
package.

Floorplan
---------

The core is a rectangle of 1.4:1 with a keep-out at its north-east corner,
a quarter of the width by a third of the height, for the die's PLL and process
monitor. The keep-out has no cells, pins or signal wires on any layer.

Outline
  The core's area makes the starting utilization 54%, counting standard cells
  and macros over the core less the keep-out. The keep-out is a twelfth of the
  core, so the core area is (cells + macros) / 0.54 / (11/12). The macros are
  5 x 16.72 x 84 um plus 5 x 33.25 x 46.8 um, 14,803 um2. The netlist at RTL
  freeze has 9,143 um2 of cells, which gives 48,376 um2 of core. With an
  aspect ratio of 1.4, snapped to the rows and sites, the core is 260.442 x
  185.760 um, and with 1.08 um margins the die is 262.602 x 187.920 um
  (49,348 um2). These dimensions are fixed in the floorplan settings, so a
  later synthesis does not move the outline. The floorplan check holds the
  die to them and reports the starting utilization of the netlist it places
  (54.02% for the frozen netlist). The keep-out is 66.204 x 63.315 um. This
  is the two-lane grade's outline.

Three-lane outline
  The north band (five 256x128 and three channels, about 150 um) sets the
  minimum width west of the keep-out, so the third lane widens the middle
  band rather than the macro rows. The three-lane netlist at its freeze has
  10,281 um2 of cells, which with the same macros gives 50,675 um2 of core
  at 54%. At 1.4:1, snapped to 704 rows and 4,937 sites, the core is 266.598 x
  190.080 um and the die 268.758 x 192.240 um (51,666 um2), at 54.00%. The
  keep-out is laid out as in the two-lane grade, from (200.988, 127.575) um
  to the north-east corner of the die, 67.770 x 64.665 um. The two-lane
  grade's outline stays as frozen, and its netlist now starts at 54.21% by
  the floorplan check.

Four-lane outline
  The four-lane netlist at its freeze (the early launch and the input-port
  selects in) has 11,123.8 um2 of cells, which with the same macros gives
  52,377 um2 of core at 54%. At 1.4:1, snapped to 716 rows and 5,018 sites,
  the core is 270.972 x 193.320 um and the die 273.132 x 195.480 um
  (53,392 um2), at 53.99% by the floorplan check. The keep-out is a quarter
  of the core's width by a third of its height, snapped up to sites and
  rows, at the north-east corner, as in the other grades. The north band
  still fits west of it, so the fourth lane again widens the middle band.
  These numbers are fixed in ``flow/grades/wimberley_drr_lanes4.tcl``, and
  the two other outlines stay as frozen: their netlists now start at 54.27%
  (two lanes) and 54.21% (three lanes).

=============  ============================================  ====================================================
Region         Place                                         Contents
=============  ============================================  ====================================================
North band     84 um along the north edge, west of the       shadow 0 (MY), channel A, shadow 1 (R0), master (MY),
               keep-out                                      channel B, shadow 2 (R0), shadow 3 (MY), channel C
South band     47 um along the south edge, above an 8 um     ingress SRAM at the west end facing the cmd pins;
               strip for the loc port registers              the four queues in two facing pairs, queue 0
                                                             nearest the loc pins
Middle band    between the bands, and east of the north      parser, configuration, transform, projection,
               band below the keep-out                       ownership, assembler, issue, retire; d2d_link at
                                                             the east end under the d2d pins
=============  ============================================  ====================================================

The fakeram pins are on the macro's west edge in R0, so MY turns them east.
Each shadow's pins face a channel, and the walk logic of that shadow is placed
there. With channels of about 22 um the north row is about 150 um long and
fits west of the keep-out. The master's pins face channel B, and its read bus
crosses two macro widths on M5 to M7 (about 35 um) to reach channels A and C.

========  ==========================================================
Edge      Pins
========  ==========================================================
West      cmd_*, die_id, core_rst_n
South     loc_*, scan_*
East      d2d_*, d2d_clk, d2d_rst_n, below the keep-out
North     core_clk, over channel B
========  ==========================================================

Signals use M1 to M7. M8 and M9 belong to the top's grid.

Power grid
----------

M1 and M2 carry the rails. M5 (vertical) and M6 (horizontal) straps cover
the core and cross the macros, so that M5 lands on their M4 supply stripes.
M7 straps are the block's supply pins. The top's M8 straps cross them, and
the IR analysis is fed at those crossings, at the M8 pitch that the
integration notes require of the top. The limit is 2% of the supply on each
rail at the workload's power, with 8 mW per 256x128 macro and 6 mW per 64x256
macro.

Strap pitches
  The drop is judged at the typical corner, 0.70 V, so each rail may lose
  14 mV. A 256x128 macro draws 8 mW / 0.7 V over 16.72 x 84 um, 8.1 uA/um2,
  and a 64x256 macro 5.5 uA/um2. The cells are planned at 30 mW over the core
  (a first estimate without vectors gave 16.7 mW), 1.4 uA/um2 on average,
  taken as 2.8 at the densest. The macros set the strap pitches. A strap fed
  at both ends, serving a width w with resistance r per um over a length L,
  drops J w r L^2 / 8. A via array drops its current times its resistance.
  Resistances per um come from the platform's RC values, scaled by width.

  ===========================  ====================  =======
  Term                         Formula               Drop
  ===========================  ====================  =======
  rails between M5 straps      J 0.54 r p5^2 / 8     0.15 mV
  M2 to M5 via stack (46 ohm)  J 0.54 p5 46          0.37 mV
  M5 between M6 straps         J p5 r5 p6^2 / 8      2.47 mV
  V5 array (1.5 ohm)           J p5 p6 1.5           0.71 mV
  M6 between M7 straps         J p6 r6 p7^2 / 8      1.69 mV
  V6 array (0.46 ohm)          J p6 p7 0.46          0.44 mV
  M7 between M8 feeds          J p7 r7 p8^2 / 8      3.78 mV
  Sum                                                9.6 mV
  ===========================  ====================  =======

  With M5 straps (0.12 um) every 5.4 um per net, three across each 256x128,
  M6 (0.288 um) and M7 (0.544 um) every 10.8 um, and the top's M8 every
  21.6 um, the sum is 9.6 mV, 1.4% of the supply. An M7 strap that ends at
  the keep-out is fed from one side and can lose up to 5.2 mV there, which
  still stays under 14 mV. These figures are estimates from the platform's
  RC values and single-cut via resistances. The sign-off IR check, fed at the
  M7 and M8 crossings, is the measure.

Scan and clock gating
---------------------

Every flop is a kit scan flop. Chains stay within one clock domain, are
stitched by location after the first global placement, hold at most 600
flops each, and never end on a synchronizer's first stage. The SRAMs stay
outside the chains. In shift mode the functional paths between the two
domains' flops are disabled by the scan muxes or declared false with a written
reason. Clock gates are kit ICG cells behind ``wdrr_clock_gate``, with the test
enable on scan_en and the enable forced on during reset. They gate the
configuration registers, the lanes' pipeline registers by valid, the dirty
flags in groups of 32 and the FIFO entries.

Cull behind the eye, by ECO (release 1.3)
-----------------------------------------

Release 1.2 is the frozen design. Its RTL, testbench, cases, constraints and
layout scripts stay as they are, and make rebuilds each grade's routed
database from them, checking that the routed DEF has the release's hash
(``eco/base.sha256``) before anything else runs on it. The cull is one
patch, ``eco/cull.patch``, to the RTL, the reference model, the testbench's
cases and the tests beside the bench, which make applies to a copy of the
project in ``build/eco1/src``. The layout change is an ECO on each grade's
routed base (``flow/eco.tcl``, ``make eco GRADE=...``), and each ECO'd grade
has its own sign-off configuration, ``signoff/GRADE-eco1.toml``, with the
grade's limits, a ``[frozen]`` table and the ECO's own goals.

Where the flag is formed and held
  The w beat's hi_3 leaves the hi bound adder's output register and meets the
  test (sign bit set or exponent field 0, with the near plane of the chunk's
  own bank not a NaN and both w bounds finite) in a few gates in front of the reciprocal's first tag
  register. The test stays off the adders' internal paths, where the
  three-lane grade's worst path ends. The other beats give the bit "this
  beat's bounds are finite". The bit rides as a new top bit of the
  reciprocal's tag (nine stages) and of the edge unit's tag (six stages), is
  gathered over the beats like the all class (``cull_so_far``), held with the
  chunk's y low edge (``chunk_cull``), and at the output register it clears
  pj_all and pj_visible. The owner test then forms an empty mask, which the
  tracker, issue and retire logic already handle. That is 17 new flops in
  every grade, and two changed registers, pj_all and pj_visible. Placing the
  bit at the top of each tag keeps every other tag bit's index, so every
  other register keeps its name.

How the ECO finds the change
  Synthesis of the patched copy restructures logic far from the change, so
  gate names and shapes are no guide. The ECO pairs registers by name and
  gives every net of the routed base and of the new netlist a signature
  from 256 random values on the register outputs, ports, memory outputs and
  clock gates, through each cell's Liberty function
  (``scripts/eco_cones.py``). A register whose input pins have other
  signatures than in the base is changed, and one that the base lacks is
  added if the changed logic reads it. The new logic in front of each changed
  pin is copied, down to the nets whose signature the base already has,
  which are reused. Signatures only show differences, so the sign-off
  equivalence check of each ECO'd layout against the patched netlist is the
  proof. On the three grades this finds 2 changed and 17 added registers and
  25 to 27 new gates. Synthesis also keeps the sign bits of three extents in
  the slots of the bounds transform (12 flops), which release 1.2's synthesis
  dropped as loading what other bits load. The changed logic does not read
  them, so the ECO leaves them out, and the sign-off equivalence check lists
  them as registers without a partner.

Cells added, removed and moved
  The gates in front of pj_all and pj_visible that nothing reads any more
  are removed (one or two a grade). Every cell of the base is locked while
  the new cells are legalized, so no cell of the base moves. The estimate
  is about 45 cells of new logic, 12 cells a spare cluster and one spare flop
  where a chain has room, and up to four hold buffers at each end whose
  hold the new short shift and tag paths break. Each new flop makes two such
  shift ends (its own SI and its successor's) and the cull's tag adds 17 data
  ends, so the worst case is about 150 ends and 600 buffers. That is 600 to
  700 cells before the hold buffers and at most about 1,300 with them, and
  about 350 rerouted nets before the timing ECO's own, at most about 1,200
  with them. The goals in each ECO configuration are at most 1,300 cells
  added, 10 removed, none moved and 1,200 nets rerouted. A last step holds
  every path through the ECO's cells and nets, and the registers on each
  clock leaf that gained a sink, at 14 ps at the fast corner in both modes,
  4 ps over the flow's hold margin, so that sign-off reads none of them below
  the base's own worst end. At four lanes the chains are all but full, so
  the cull's later flops join chains up to 77 um from the cell that drives
  their SI, which may be a small buffer that also drives logic of the base.
  So the last step also reads the slew limits at the slow corner in both
  modes on each round's extracted parasitics, and puts the ECO's loads on
  any net that breaks one behind a BUFx4 beside the net's driver.

Scan chain places
  Each new flop, the cull's and the spares', goes into the core chain with
  room where it lengthens the shift wires least, between two neighbours of
  that chain, its SE on the nearest scan_en leaf and its clock pin on the
  nearest leaf of its own clock's tree (for a spare, of the ungated core_clk
  tree) that clocks no clock gate, since a new sink's load on such a leaf
  delays every register below the gates. The chain list is rewritten. The cull's flops are stitched first.
  A spare flop joins only where it adds at most one grid step (32.4 um) of
  shift wire. Free places on the 31 core chains of release 1.2:

  =====================  ===========  ==========  ===========  ===========
  Grade                  Per chain    Total       Cull flops   Left
  =====================  ===========  ==========  ===========  ===========
  wimberley_drr          69 or 70     2,159       17           2,142
  wimberley_drr_lanes3   26           806         17           789
  wimberley_drr_lanes4   1 or 2       32          17           15
  =====================  ===========  ==========  ===========  ===========

  Two and three lanes get a spare flop in every cluster that has a chain
  within reach. At four lanes only 15 places are left, so only 15 of the
  clusters can hold a spare flop, and a later fix that needs a state bit
  elsewhere has to find a flop by moving one onto a chain's place (there is
  none free after the ECO) or by lengthening a chain past 600, which the
  specification does not allow. The README lists this.

Spare cells
  A later metal-only fix is expected to need a decode change of a few gates
  or one state bit. A cluster therefore holds two INVx1, a BUFx2, two NAND2x1,
  two NOR2x1, an AOI21x1, an OAI21x1, an XOR2x1 and an AO22x1, which with one
  of the inverters serves as the two-input mux that ASAP7 lacks, plus a
  TIELOx1 that ties all their inputs low, and a spare SDFHx1 with its D tied
  low where a chain has room. Outputs are left open, and the gates and ties
  are dont_touch. Clusters stand on a square grid of 32.4 um (120 rows), so no
  point of a free grid square is more than 22.9 um from one. A site that
  falls in a macro (with a 2 um halo) or the keep-out moves to the nearest
  free point within half a step, and any free point still more than 23 um
  from a cluster gets one of its own, judged on a grid of sample points 2 um
  apart. That gives 44 clusters at two lanes and 49 at three and four, with
  every sample point within 22.8 um of one. Between the samples, a point on
  the two-lane core's west or east edge can be 23.4 um from a cluster, since
  8 steps of 32.4 um cover 259.2 of its 260.4 um. Both lie inside the 25 um
  reach.

Frozen keeps
  The ``[frozen]`` table starts from the rebuilt base and keeps the ports,
  the pin shapes and their order, the outline, the placement and the clock
  tree. Its exceptions are the removed gates (placement) and the new flops,
  the cull's and the spares', which are new sinks of the tree (clock_tree).
  Nets and wires are not kept, since the ECO reroutes the nets it touches
  and the timing ECO adds hold buffers.

What an integrator sees
  Nothing changes at the ports. Fewer chunks are of the all class, so fewer
  flits cross the links for the same stream.

Credits at the link's rise, by ECO (release 1.4)
------------------------------------------------

A credit or token bit that is on the adapter's pins at the d2d_clk edge
where d2d_link_up rises arrived while the link was down, and must be
ignored. Release 1.3 counted it, because the port registers of d2d_credit
and d2d_token load in every cycle outside reset and the counters take them
one edge later, when the link state is already high. Release 1.4 loads each
port register with its bit ANDed with the link-state register, which is the
value of d2d_link_up at the sampling edge. The change is a second patch,
``eco/credit.patch``, applied after the cull's to the same copy, and the ECO
of each grade carries both. It adds no flop.

Cells added, removed and moved
  The eight port registers change their D input. In the base each D comes
  from an AND with the reset and two or three hold buffers behind the input
  buffer, since the adapter's inputs have a minimum delay of 0 against a
  clock that arrives about 260 ps late. The new D function shares no net
  with that chain after the input buffer, so the ECO takes the input
  buffer's output, adds the new gates and removes the AND and its hold
  buffers, 24 to 28 cells, and the ECO's hold step buffers the new ends
  again. With the cull's one or two removed gates that is at most about 32,
  so the goal for removed cells is 40. The other goals stay: at most 1,300
  cells added, none moved and 1,200 nets rerouted.

Frozen keeps
  The removed cells join the exceptions of the placement keep, by name, for
  each grade. No new sink joins the clock tree.

What an integrator sees
  A link that rises with a credit or token line high no longer takes one
  more flit than the adapter announced.

Budgets measured by the project
-------------------------------

==========================================  ==========================  ======================================
Target                                      Limit                       Measured by
==========================================  ==========================  ======================================
Placed standard cells                       about 50,000                synthesis and placement reports
Starting utilization                        54%                         floorplan check, over core less keep-out
SLVT share                                  at most 28% of cells        project script
Hold buffers                                under 8% of cell area       project script
core_clk insertion delay                    at most 350 ps              project script
Skew among flops outside the schedule       at most 80 ps               project script
Schedule                                    within 15 ps, every corner  project script
Static IR drop                              2% per rail                 sign-off
Throughput                                  ceil(25 / LANES) cycles     testbench figure, sign-off goal
==========================================  ==========================  ======================================

Verification
------------

Two Murphi models come before the state tracker and issue RTL: one of the
messages between the router and the dies, and one of the tracker's pipeline
cycle by cycle (:doc:`models`). A Python model (:doc:`model`) gives the
expected flits bit for bit, and its own property check confirms over a random
sweep that every projected corner's supertile is in the mask. The
self-checking testbench (:doc:`testbench`) is written from this specification
and :doc:`interface`, and runs in Verilator and in the simulator.

Sign-off memory
  One sign-off run of a grade takes most of the machine's 47 GB, which has no
  swap, and a check that is killed fails. The three-lane sign-off of the
  release 1.1 layout, rebuilt on this machine and run with eight threads,
  peaked at 23.9 GB (the sum of its processes' resident memory, sampled every
  two seconds, in the phase where LVS, equivalence and the grid checks run
  side by side), and took 33 minutes with other work on the machine. Memory
  grows with the cells, and the four-lane block has about 7% more, so its
  sign-off is run with the same eight threads and is expected to peak at
  about 26 GB. ``make signoff`` runs the grades' sign-offs one after another,
  with no layout beside them, and the record run and the release run are
  separate runs.

Release procedure
  A release is one commit signed off by one clean run. The release bars
  compare every figure of a configuration with its row in
  ``runs/signoff.csv`` and fail the ``record`` check where the row is
  missing or another layout wrote it, and the sign-off command writes the
  record only in a run without ``--release``. So a release takes these
  steps, in this order:

  1. Commit the layout inputs.
  2. On a clean clone of that commit, with ``build/`` linked to an empty
     folder and HOME empty, build the layouts (``make layouts``) and, for a
     release made by ECO, the ECOs (``make eco-source``, then ``make eco
     GRADE=...`` for each grade).
  3. For each configuration that is new, or whose layout changed since its
     row was written, run ``signoff run -j 8 signoff/CONFIG.toml --record``
     on that build, one at a time, at the thread count of the release run.
     Read each report; a failure is fixed at its cause and that
     configuration recorded again.
  4. Commit ``runs/signoff.csv``, the message naming the commit whose
     layouts gave the rows.
  5. On a fresh clone of the rows' commit, with ``build/`` linked to an
     empty folder and HOME empty, run ``make signoff THREADS=8
     SIGNOFF_ARGS=--release``. Where the clone of step 2 was built from
     empty and the rows' commit is the only one after its commit, that
     clone may take the rows' commit and run the command there instead;
     make then rebuilds nothing, and the run record says so.
  6. Fill the README's release section and targets table from that run's
     own output, naming the commit.
