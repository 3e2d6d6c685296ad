Testbench
=========

The top-level testbench (``tb/wdrr_tb.sv``, module ``wdrr_tb``) drives the
router only through its ports and checks what leaves it against the interface
specification (doc/interface.rst). It also watches every write into the four
shadow memories and the arbitration of the ingress SRAM's port. It was written
from the specification, the architecture and the design review, without the
RTL's bodies. Of the RTL it uses only the shadow macros' instance names
(``u_state_shadow0`` to ``u_state_shadow3``), the pins of the memory model
and the names of the six request and grant signals of the ingress SRAM in
``cmd_ingress``. It runs in Verilator (``--binary
--timing``) and in the four-state simulator, and each run ends with ``BENCH
PASS`` or ``BENCH FAIL``.

The shadow and ingress checks read probes bound inside the design, which the
sign-off's bench may not do. The probes are therefore kept apart in
``tests/inside/wdrr_tb_probes.sv``, and only ``make bench-inside`` and the
planted faults compile them and give each run ``+inside``. The sign-off runs
the bench without them, and each run then prints that these two checks did
not run.

How it works
------------

The bench plays the front end, the local die, the die-to-die adapter and the
three remote dies.

- The front end sends a command stream on cmd with valid/ready, either a case
  from the reference model (``tests/cases/NAME``, read with ``$readmemh``) or
  a stream that the bench draws itself. Every accepted flit is parsed, so the
  bench knows each chunk's tag, D, state writes and draw flits.
- The adapter takes d2d flits against credits. It holds up to 64 flits per die
  (16 by default), announces its space as credits once d2d_link_up rises,
  returns a credit for each flit that its die takes, and discards everything
  when the link falls.
- Each die reads its flit stream chunk by chunk, applies the deltas to its own
  copy of the state and returns one token per chunk, in order, after a random
  delay. The local die uses loc_token and the remote dies d2d_token. A remote
  die clears its state and drops its owed tokens when the link falls.

Two kinds of checks apply to each die's stream. With a model case, every flit is
compared with the model's flit for that die (``dieN.hex``). Whatever the
stream, the bench also checks each chunk from the stimulus alone:

- the header format, the tag and D, the sequence number in stream order, and
  the supertiles 0 to 15 for the all class;
- exactly the rows whose state changed since that die's previous chunk, in
  increasing order, each word mask being the words that differ from what the
  die holds, and each row's words equal to the state after that chunk's own
  writes, so that the die's copy equals the state after every chunk;
- a full header with all 256 rows for the first chunk of each remote die after
  a link reset, and never otherwise; the bench asks for it even when the link
  fell after one core_clk cycle up, where the interface allows either header;
- the draw flits unchanged, and none before it was accepted on cmd.

A stream that the bench draws holds no configuration packet, so the zero
matrix puts every chunk in the all class with z_lo = -2^-123 and
z_hi = 2^-123 (the guard's least value). Every chunk must then reach every die
whose link stayed up from before the chunk was accepted. Tags and draw flits
carry an epoch number that changes at each core reset, so a flit from before
a reset cannot pass for a later one.

The ports are checked too:

- cmd_ready and loc_valid are low whenever core_rst_n is low, and d2d_valid
  whenever d2d_rst_n is low. This is checked right after each reset pin falls
  and every 50 ps while a pin is low, clock or no clock;
- cmd_ready stays low for the 256 cycles of the state clearing after core
  reset, and d2d_link_up is low at the end of every reset, never rises while a
  reset pin is low, and never rises before the state is cleared;
- d2d_valid only while d2d_link_up is high, and never for this die's own
  number; no remote flit without a credit;
- no control output is unknown once the first reset has been released, and no
  data output is unknown during a transfer (this bites in the four-state
  simulator only);
- a chunk enters on cmd, and its header leaves, only while every chunk 32 or
  more before it has retired. The bench cannot see retirement, so it takes a
  chunk as surely unretired while some die holds its header and has not yet
  sent the token. This is a lower bound, so the check is sound but can miss a
  late retirement.

The shadows are checked as they are written. A probe module is bound to the
model of the 256x128 macro (``fakeram_256x128``), so it sits in every state
macro of the RTL and of a netlist alike, and it takes its shadow number from
its own instance path. Shadow k belongs to die (die_id + k) mod 4. On every
write into it, the bench checks that the row's new value is one that the die
may hold: the row as it stood after the last chunk whose deltas the die has
all received, or a value that the row takes later in the stream. A walk reads
a master row only once every earlier write to it has landed and before any
later one, so a correct router writes nothing else. The check starts when
cmd_ready first rises after each core reset, that is once the shadows are
cleared. Each run prints how many shadow writes it judged, and fails when the
probes find fewer than four shadows or judge no write at all.

Above two lanes a third probe, bound to ``state_tracker``, judges the shared
walk read of the plan (State tracker): in every cycle that the master's port
serves a walk read, each engine that asks for the granted row must be granted
too, or the run fails with ``ERROR shared read``. A missed share costs only a
cycle and changes no flit, so the bench alone cannot see it; sign-off's
mutant check left such a mutant alive at three and four lanes. The run prints
how many grants it judged. A flat netlist has no ``state_tracker``, so
nothing is bound there.

The ingress SRAM's port is checked against the arbitration rule of the plan
(doc/plan.rst, Operation). A second probe is bound to ``cmd_ingress`` and
samples its requests (write_request, st_request, dr_request) and grants
(write_grant, st_grant, dr_grant) on every rising edge of its clock. It keeps
its own record of the kind of the last access and the stream of the last read,
and clears both on every edge at which the module's reset is high. It fails
the run when

- a write and a read wait and the port goes to the kind of access that it
  served last, or to neither (judged from the first access after a reset on);
- both streams wait, a read is granted, and it goes to the stream that the
  last read served, or to the draw stream when no read has been made since the
  reset;
- a request or a grant is unknown after the reset.

A cycle in which both streams wait but the write takes the port judges the
write and read rule only. Every run sends chunks with state and draw flits, so
each prints how many contention cycles of both kinds it judged and fails when
either count is zero. In Verilator on the RTL (``make bench-inside``) the
twelve runs judge these:

=============================  ==================  ===================
Run                            Write against read  State against draw
=============================  ==================  ===================
directed, seed 1               131                 14
random, seed 1                 1,583               379
random, seed 2                 1,524               378
stalls, seed 1                 1,702               478
stalls, seed 2                 1,638               414
workload, seed 1               169                 99
reset_start, seed 3            1,652               400
core_reset, seed 4             252                 63
d2d_reset, seed 5              1,180               330
both_resets, seed 6            241                 78
clock_stop, seed 7             87                  70
merge_race, seed 8             70                  63
=============================  ==================  ===================

The four-state simulator gave the same counts with the earlier thirteen runs,
where the scan-hold phase was a run of its own. A flat netlist has no
``cmd_ingress``, so the ingress probe finds nothing there, and the run prints
that the arbitration was not checked. The planted fault ``prefer_draw_held``
(below) shows that the probe runs on the RTL.

Every run ends when the stream is in, every die is between chunks and nothing
more comes out for 150 cycles. Each phase has a cycle limit and the run a
time limit, and either ends the run with ``BENCH FAIL``.

Resets
------

Every reset is asserted at a random point of either clock and released right
after the 8th rising edge of the later clock, which is the specification's
minimum. At power-up both pins fall together, as the specification asks. After a
core reset the front end offers the first flit throughout the reset and the
state clearing, so the first transfer happens in the first cycle in which
cmd_ready is high. That flit starts a chunk with one state flit that writes a
single word, so the local delta must carry exactly one word (DR-4). The
adapter sends its first credit in the first d2d_clk cycle in which the link is
up, and spare tokens are driven while a reset pin is low, so that they also
meet the first edge after it.

The reset sweeps first send a probe chunk without a reset to measure when its
flits cross to the d2d port. They then repeat the probe and assert the reset
one clock period later on each pass, from four periods before the first flit
to two after the last. The d2d sweep steps by d2d_clk periods and the others by
core_clk periods.

The runs with a random start pass ``+verilator+rand+reset+2`` so that every
register and memory of the design starts random. In the four-state simulator
the same start comes from its two-state random option. The bench's own
variables are all set at time 0, so it is correct from any start.

Runs
----

==============  ==========================================================  =========  ==========================================
Run             Stimulus and timing                                         Finding    Checks beyond the common ones
==============  ==========================================================  =========  ==========================================
directed        model case ``directed`` (every flit format, matrix and      DR-1,      flit-exact against the model, the
                map packets, S = 0, D = 0, S above 32, empty mask, all      DR-2,      backlog formed (below)
                class, DR-2 boxes, one-word write first), then case         DR-4
                ``backlog`` with the outputs held (below), then case
                ``arithmetic``
random          model case ``random`` (300 chunks with configuration),                 flit-exact against the model
                random cmd gaps, loc_ready, credit and token delays
stalls          100 drawn chunks, then case ``random``, with loc_ready                 window lower bound, credits
                low for up to 300 cycles, credits withheld for up to 400,
                tokens up to 1,500 cycles late, 1 to 64 credits per die,
                spare tokens on loc_token while the local die owes
                nothing, and on this die's own d2d bits
workload        model case ``workload`` (300 chunks of four flits),         DR-3       prints ``FIGURE chunk_cycles``
                loc_ready high, prompt credits and tokens                              and gives the activity for power
reset_start     random start, both resets at the minimum, drawn chunks,     DR-4       flit-exact after the second reset
                then both resets and case ``random``
core_reset      random start. core_rst_n alone with the crossing FIFO       DR-6       no flit from before the reset, no flit
                holding 0 to 8 flits, in each cycle of a probe's                       beyond the credits
                crossing, and at random points of random traffic
d2d_reset       random start. d2d_rst_n alone in each cycle of a probe's    DR-7       full header after the link reset, local
                crossing, and at random points of random traffic, then                 traffic unbroken, chunks keep retiring,
                for each remote die a link reset in a stream while that                cmd stops at the window
                die keeps its tokens
both_resets     random start. Both resets together or up to 2 ns apart                 as core_reset
                in each cycle of a probe's crossing, and at random points
clock_stop      random start. One clock stopped for the whole of a reset    DR-8       handshake outputs low during the reset
                except its last 0 to 3 edges, either reset or both, then
                a full reset and traffic, then chunks with scan_mode high
                and only scan_clk running, then scan_mode high with
                scan_clk held low while both functional clocks run
                (below)
merge_race      die_id 1. Chunk 1's walk for die 1 held at a high row by    R2-2       die 1 draws chunk 2 with chunk 2's
                its full queue while chunks 2 and 3 write one low row                  value (below)
                (below)
==============  ==========================================================  =========  ==========================================

All twelve runs of ``tb/bench.json`` together take about 7 s in Verilator
(build not counted), 1.1 s the longest. In the four-state simulator each run
takes 0.3 to 1.7 s, compilation included.

DR-1 backlog
  The first chunk of case ``backlog`` carries 70 draw flits for one die, more
  than its queue holds. The bench holds loc_ready low and returns no credit
  until cmd has been stalled for 200 cycles. With every output held the router
  takes 13 chunks before cmd stops, since the transform, projection and
  ownership stages fill before the 16-entry chunk table does, so the table
  never fills and the review's 16 buffered chunks cannot be reached. The run
  fails unless cmd stops with at least 12 chunks taken, nothing sent and the
  second matrix packet still outside. After that the outputs run only while
  cmd has been stalled for 8 cycles, until the map packet is taken, and the run
  fails unless the matrix and the map packet each reach cmd behind at least 10
  chunks that have reached no die. The chunks' boxes change their output
  header under the new matrix or the new map, so every die's flits, compared
  with the model, show a chunk routed with the wrong configuration. A router
  that loads the map without waiting fails this case.

Window after a link reset
  For each remote die in turn, chunks stream through a d2d reset while that
  die keeps every token. cmd must stop (held, with nothing leaving, for 300
  cycles) with the window check passing, which puts the stop exactly 32 chunks
  past the first chunk that the die received after the link came up.

Scan clock
  With scan_mode high and scan_en low, core_clk and d2d_clk are held low and
  scan_clk runs at 10 ns. The bench's core and adapter sides then both work on
  scan_clk edges, and a generated stream must pass with every check, followed
  by a stream on the functional clocks again.

Merge race (R2-2)
  This is the plan's example of the merge rule, with die 1 as the local die.
  A first chunk gives row 5 and rows 100 to 130 older values. With loc_ready
  held low, a filler chunk of 60 draw flits then fills die 1's 64-flit queue,
  and chunk 1 writes rows 100 to 131, so its walk for die 1 stops at about
  row 102. 200 cycles later chunk 2 writes B to row 5 and chunk 3 writes C to
  row 5. cmd must take all of it while die 1 is still held. loc_ready is then
  released, and the run fails unless the delta for row 5 that die 1 receives
  with chunk 2 holds B. The common checks also judge every delta and every
  shadow write of the case. Under the old merge rule, where only a walk
  already launched holds a merge back, chunk 3's write overtakes chunk 2's
  walk and die 1 receives C (planted faults, below).

Scan mode with scan_clk stopped
  scan_mode selects scan_clk on both clock trees, so the functional clocks
  must clock nothing while it is high. At the end of clock_stop the bench
  stops d2d_clk, sends a chunk
  with 12 draw flits while loc_ready is held low, so that flits wait in the
  crossing FIFO and in the local queue, and then, with every clock low, sets
  scan_mode high and holds scan_clk low. d2d_clk and core_clk run on their
  pins for 80 edges with loc_ready high and the bench's other inputs held.
  The run fails if cmd_ready, loc_valid, loc_data, d2d_link_up, d2d_valid,
  d2d_dest or d2d_data moves. scan_mode then falls, again with every clock
  low, and the waiting flits must reach every die as usual.

To hold the FIFO at n flits for DR-6, the adapter announces exactly n credits
for one remote die and none for the others. The bench then stops d2d_clk,
sends a chunk with ten draw flits, and starts the clock again with the core
reset, so both clocks run for the whole reset.

A reset in which one clock gives fewer than 8 edges is outside the
specification, so after the DR-8 reset the bench judges only the handshake
outputs. It then applies a full-length reset of both domains and checks the
traffic after it as usual.

Planted faults
--------------

Each new check was seen to fail on a copy of the RTL with one fault in it.
``tests/bench/run.sh WORK`` applies each patch of ``tests/bench`` to a copy
of ``rtl/`` in the folder WORK, builds the bench in Verilator and runs the
named entry with the probes and ``+inside``, and fails unless the run ends
with ``BENCH FAIL`` and the line shown. ``make bench-faults`` first runs
``make bench-inside``, in which the unpatched RTL passes every entry, and then
the patches in ``build/bench/faults``.

======================  ================================================  ===================  =================================================
Patch                   Fault                                             Entry                Failing line
======================  ================================================  ===================  =================================================
old_merge_rule          merges wait only for walks already launched (or   merge_race, seed 8   ``ERROR merge race: die 1 drew chunk 2 of the
                        launching), not for chunks not yet launched                            race with row 5 = c305035a...``
shadow_write_held       write of shadow 0 held at 1, so the shadow is     merge_race, seed 8   ``ERROR shadow 0 (die 1) row 5 written with
                        also written in each walk's read cycle                                 f5cb9aff..., which the row neither held at the
                                                                                               die's chunk -1 nor took later``
d2d_clock_or            A1 of the d2d clock mux's AND-OR cell held at 1,  clock_stop, seed 7   ``ERROR scan hold: d2d port moved with scan_clk
                        so d2d_clk still reaches the domain in scan mode                       low (d2d_link_up 1 d2d_valid 1 d2d_dest 1)``
prefer_draw_held        prefer_draw set again after a draw read, so       workload, seed 1     ``ERROR ingress SRAM: draw read granted while
                        draw reads win every tie after the first read                          both streams waited, after a draw read``
read_turn_held          last_was_write set after a read as well, so       workload, seed 1     ``ERROR ingress SRAM: read granted while a write
                        reads win every tie with a write                                       and a read waited, after a read``
lane3_exponent_compare  lane 3 reads bit 1 of the pair exponent           workload, seed 1,    ``ERROR die 3 flit 0 differs from the model``
                        inverted when it compares it with the incoming    exponent case
                        E (four lanes only)
======================  ================================================  ===================  =================================================

With the probes in the bench itself, as first written, these patches were
also run on every entry in Verilator. Under the old merge rule every entry
fails, since chunks often wait for their mask while the next chunk's writes go
ahead, but only merge_race forces the plan's sequence. With shadow 0's write
held, every entry fails on the shadow check. The d2d clock fault fails only
the scan-hold phase. In the four-state simulator the same entries gave the
same outcome, the held shadow write showing as a row written with X, and the
unpatched entries also passed on the synthesized netlist on the kit's cell
models, where the probes found the four shadows under their flattened names.
These runs were not repeated after the probes moved to
``tests/inside/wdrr_tb_probes.sv`` and the scan-hold phase into clock_stop.

The second, third and fourth patches are mutants 26, 29 and 105 of the
sign-off's mutant draw, which the bench did not kill before. The last patch
shows the probe's write and read rule failing. The sign-off's bench may not
reach inside the design and runs without the probes, so its mutant check kills
mutant 29 (a port check) but still counts mutants 26 and 105 as survivors.
``lane3_exponent_compare`` is the lane-3 exponent compare mutant of the
four-lane grade. The twelve runs of the bench, without the probes, pass on it
at four lanes, and the exponent case beside the bench fails on it. The
sign-off's mutant check runs the bench alone, so it still counts that mutant
as a survivor.

What the bench does not check
-----------------------------

- The busy cycles of each SRAM per chunk (DR-3, DR-5) are not visible at the
  ports. The workload's chunk_cycles is the port-level figure.
- LANES other than the package's value is not run, since the bench overrides no
  parameter.
- Remote dies send no spare token, because a remote header in flight cannot
  be seen, and a spare token would then retire it.
- Chunks with a configuration are checked against the model's flits only, so
  streams drawn by the bench carry no configuration.
- At the ports, the arbitration of the ingress SRAM changes only the cycles
  in which flits leave, which the interface specification does not fix, so no
  port check sees it. The interface specification says nothing of the order
  in which these accesses are served. It fixes only the order of the flits on
  each die's port and that chunks reach each die in stream order. Unlike the
  case of a credit that meets the last credit, it does not say that this
  order is free either. Mutant 105 of the sign-off's draw (``prefer_draw``
  set again after a draw read) only moves the end of the phases (random,
  seed 1: 10,171.5 ns on the RTL and 10,233.5 ns with the mutant; the drawn
  chunks of stalls, seed 1: 7,936.5 ns and 6,956.5 ns) and leaves the
  workload's chunk_cycles at 12.001. The probe in ``cmd_ingress`` fails it,
  but only in ``make bench-inside`` on the RTL, so the sign-off still counts
  mutant 105 as a survivor.
- A shadow written in the read cycle of a walk step, as mutant 26 does, is
  seen only by the shadow check. Both memory models return the old word, and
  the step's own write in the next cycle restores the row before anything
  reads it, so no port shows it, and the sign-off's bench, which runs without
  the probes, counts mutant 26 as a survivor.

Checks beside the bench
-----------------------

Four checks run beside the twelve runs of the bench, in
``tests/extra/run.sh``, on cases written by ``model/make_extra_cases.py``.
Three of them use the bench as it stands with new case folders, and the link
check has a bench of its own. ``tests/extra/README.rst`` lists the cases and
the runs.

DR-13, a merge behind a walk that waits
  Chunk A goes to die 2 alone and owes it a walk of eleven rows, ten of them
  dirtied by an earlier chunk for dies 0 and 1. B goes to dies 0 and 2 and
  writes row 40, C goes to die 0 alone and writes row 70, and D goes to every
  die. A's walk costs die 2's shadow about 22 cycles, more than a chunk
  interval, so B's walk for die 2 waits behind it, and C's write arrives in
  that time. The merge rule makes C's write wait, because B's walk has not
  started and counts as being at row 0. Die 2 must then get row 40 alone with
  B, and C's row 70 with D. A router that lets C's write go ahead sends row 70
  to die 2 with B. The case repeats this in eight rounds and runs with prompt
  handshakes (workload) and under random stalls (random, two seeds), with
  die 2 remote, local and remote again. A probe on the state macros prints
  when each of these steps happened, and the check fails unless, in at least
  one round, C was taken in before B's walk wrote row 40 into die 2's shadow. In every run
  all eight rounds were in that window. In the workload run at 2 lanes, for
  example, round 1 took C in at 314.5 ns, B's walk wrote row 40 into die 2's
  shadow at 396.5 ns, and C's row 70 reached the master at 400.5 ns.

DR-14, rising rows
  200 chunks go to dies 0, 1, 2, 3, 0 and so on, one die each, and chunk n
  writes row n. Each chunk then carries four deltas, and each merge lies
  ahead of the walk of the chunk before it, so merges and walks run in
  series. The workload run gives its chunk_cycles. The check passes on
  correct flits, and the figure is recorded rather than held to the goal.

Link resets
  ``tests/extra/wdrr_link_tb.sv`` (module ``wdrr_link_tb``) drives a model
  case with two link resets, which the model takes at chunk boundaries as
  ``link_down`` and ``link_restore``. It plays the front end, the local die,
  the adapter with 16 credits per die and up to 64 flits, and the remote
  dies, with core_clk at 1.0 ns and d2d_clk at 0.8 ns from a phase drawn
  from the seed, and tokens returned after 1 to 20 cycles. Each reset falls
  at a random point of core_clk and rises right after the 8th rising edge of
  the later clock, the specification's minimum, and the first credit goes out
  in the first d2d_clk cycle of the link.

  The first reset comes once the first stretch is out and every token is
  back. 20 core cycles after the link rises, one chunk goes to die 3, then
  five chunks to the local die and one to every die. The second reset falls
  while twelve chunks for the local die are leaving, and the run fails unless
  local flits move while the link is down. These chunks go to the local die
  whatever the link does, so the model may take the reset at any boundary
  among them. A chunk for every die follows once the link is up again. Every
  flit of every die is compared with the model, and the first header of each
  remote die after each reset must have its full bit set and 256 deltas. The
  bench also checks d2d_valid against the reset pin, the link and the
  credits, that d2d_link_up is low at the end of each reset and rises once
  after it, and that nothing is unknown. It has a 50 us watchdog and ends
  with ``BENCH PASS`` or ``BENCH FAIL``. It runs for die_id 0 and 2 from a
  random start.

Exponent compares
  Each multiply-add lane keeps E, the largest exponent along a center row,
  by comparing the incoming E with the larger exponent of its addend and
  product. At four lanes the lane ring gives lane 3 mostly step 2 of the y
  and w rows, whose E reaches the ports only where an edge lies within an
  ulp of a supertile edge or the near plane, so a lane 3 whose compare read
  bit 1 of the pair exponent inverted passed every run of the bench. The
  exponent case has every center row compare two exponents one apart across
  bit 1 in steps 1 and 2, with the x and y centers just inside a supertile's
  low edge, zero z extents and, in one group, the near plane on the w row's
  lower bound, so a lowered E changes a header. A probe on the lanes counts,
  per lane, the rows whose E an inverted compare would lower, and the check
  fails unless, in each run, every lane that runs steps 1 and 2 of center
  rows lowers E of a z row. At three lanes every row starts in lane 0, so
  lane 0 never runs them and its compare cannot change a flit.

Results in Verilator, from ``tests/extra/run.sh`` for each design:

==================================  ===========================  ===========================
Check                               2 lanes (design.json)        3 lanes
==================================  ===========================  ===========================
DR-13, three runs                   pass, 8 of 8 rounds in the   pass, 8 of 8 rounds in the
                                    window                       window
DR-14, chunk_cycles                 pass, 12.012                 pass, 10.959
Link resets, die_id 0 and 2         pass                         pass
Build and runs                      43 s                         44 s
==================================  ===========================  ===========================

At 3 lanes the rising-row stream takes 10.959 cycles per chunk, over the goal
of 9, where the workload of the bench takes 8.840 on the same build. At 2
lanes both stay at the transform's 12 cycles. This is the series of merge and
walk that DR-3 describes, and the workload does not show it because its rows
are random.

``tests/extra/run.sh DESIGN WORK faults`` shows each check failing on expected
files that it must reject, on both designs:

==============================  ===========================================  ==============================================
Check                           Bad input                                    Failing line
==============================  ===========================================  ==============================================
DR-13, workload, die_id 0       the model with C's row 70 applied before     ``ERROR die 0 flit 12 differs from the model``
                                B's walks                                    and BENCH FAIL
DR-14                           one bit of a delta flit of die 1 flipped     ``ERROR die 1 flit 101 differs from the
                                                                             model``
Link resets, die_id 0           the model without the link resets            ``ERROR die 3 flit 27 differs from the model``
Exponent compares               the testbench's workload case, in which bit  every lane that runs steps 1 and 2 reported
                                1 decides no compare                         unreached
==============================  ===========================================  ==============================================

The DR-13 check is not run against a planted old merge rule, because the
patch ``tests/bench/old_merge_rule.patch`` no longer applies to the tracker
(two of its four hunks fail). The link bench resets the link only while no
remote flit is under way, so flits lost from a remote queue in a reset are
still judged by the d2d reset runs of the bench alone, without the model's
flits.

Checks of the early launch
--------------------------

The early launch and its merge fence (:doc:`plan`, State tracker) have seven
checks of their own in ``tests/early/run.sh``, on cases written by
``model/make_early_cases.py``, with ``make bench-early`` for a design
description: the fence row changed after the launch, a chunk without state
flits behind a waiting merge, two state flits on one row, dirty rows ahead
of the fence, a later merge behind an early walk, a link drop while a fenced
remote walk waits (a bench of its own, ``tests/early/wdrr_early_link_tb.sv``)
and a stream of chunks for one die, whose chunk_cycles is reported. Each
passes on the model's flits at every lane count. A probe on the state macros
and the ports shows whether the scenario occurred, which is required at 3
and 4 lanes. ``tests/early/README.rst`` lists the cases, the planted faults
and the results. On the RTL without the early launch, every run gives the
model's flits at 2, 3 and 4 lanes, and the scenario checks fail at 3 and 4
lanes.
