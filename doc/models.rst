Protocol models
===============

Two Murphi models in ``model/murphi`` are checked with rumur by ``make model``,
outside CI.

State tracker pipeline
----------------------

``state_pipeline.m`` models the state tracker one core clock cycle per rule
firing: the master, the shadows, the dirty flags and their counts, the merge
(read, then write on the next cycle), one walk engine per die with its search,
compare stage and delta buffer of ``DELTA_DEPTH`` flits, the master port
arbiter with the shared walk read, the launch with the registers that a
launched chunk keeps, the early launch with its merge fence, and the
assembler's hand-off and phases. It has the stalls of the plan and no others:

- A chunk launches once its mask is offered, no chunk waits as launched, the
  engines of its destinations are free and no merge writes in that cycle.
  Without the early launch it also waits for the cycle after its last merge
  write. Its walks start then, with the flags and counts of that cycle.
- With the early launch (``EARLY_LAUNCH``) a chunk may launch as soon as its
  state flit is in the stage and every earlier flit has merged. It then starts
  a walk on every destination, even one with no flagged row, and the flit's
  row becomes the fence row of those walks.
- A fenced walk reads only rows below the fence row and never ends. When its
  search offers the fence row, a row above it or nothing, it waits in front of
  the fence. Its position for the merge rule is capped at the fence row.
- The fence opens in W + 2, where W is the cycle of the merge write. The
  search of a waiting walk is given the fence row in W, runs on the flags of
  W + 1 and offers its row in W + 2. A walk still below the fence goes on from
  its own row.
- The merge waits behind every walk but those it fences. Its write adds one
  to a destination's count where it sets that die's flag from clear, and the
  counts are fixed from W + 1. The chunk is handed to the assembler only then.
- The launched chunk keeps its delta counts until the assembler takes it. The
  hand-off can fall in the launch cycle of a chunk that launched after its
  merge, and the next launch comes no earlier than the cycle after the
  hand-off.
- An engine reads a row only when its buffer has a place left after this
  cycle's take, which is where the compare of the next cycle puts its flit.
  With the shared read (``SHARED_READ``) the read granted by the round robin
  also serves every other engine that asks for the same row in that cycle.
- The assembler writes each die's header, then takes that die's deltas from
  the buffer while its count is not zero, then writes the draw flit to every
  die of the chunk at once. It takes a chunk in the cycle its draw flit goes,
  or at once when idle.
- An engine is free two cycles after its last compare. Flits still in its
  buffer stay ahead of the next walk's.

Outside a fence the search is exact in every cycle. This loses nothing,
because the flags at and above a running walk's position change only under
a fence. Under a fence the lag of the search is modelled as above.

The size is 3 rows of one 1-bit word, 2 dies and 3 chunks with one state
write each. A run starts from an idle pipeline in which every master word is
0 and the last die has any set of dirty rows, each with either value in the
shadow (64 start states). Flipping a row's value everywhere maps one state
onto another, so a master of zeros loses nothing. The backlog lets a walk of
up to three rows, six cycles at least, run while the next two chunks merge,
which is the smallest form of a walk that outlasts the next chunk. When every
chunk has been drawn the model starts again from the clean start state.

The neighbours are free to do anything the interface allows. Ingress offers
each chunk's state write (any row, any value) whenever it likes and holds it
until it is taken. The ownership test offers each chunk's mask (any of the
four) likewise and holds it until the hand-off. In every cycle each die's
queue may or may not have room for a header or a delta, and the draw flit may
or may not go, which covers the draw stream and all back-pressure. A ready
bit that nothing in the cycle could use is left at 0, which drops repeated
firings only (the state counts are unchanged, and the run time halves). The
draw stream leaves the ingress SRAM apart from the state stream, so a stalled
state write never holds back the assembler.

With ``LATE_MASK`` the ownership test offers a chunk's mask only after its
merge, or while an earlier walk holds its merge back. That is the common
order in the block, where the mask comes out of the transform long after the
state flit reaches the stage, so the fault traces of such runs are the ones
to rebuild on the bench.

Checks
~~~~~~

=========  ==================================================================
Kind       Check
=========  ==================================================================
Ownership  At most one master access in a cycle (merge read, merge write or a
           walk read, shared or not). A shadow is never read and written in
           one cycle. A compare always finds a place in its delta buffer. A
           dirty flag is never set and cleared in one cycle. At most one
           launched chunk waits for the assembler. A fenced chunk is never
           handed over while its fence stands, and the merge under a fence
           writes the fence row. No fenced walk is in its compare stage in
           the cycle its fence search runs.
Data       When a die draws a chunk, its words equal the state after that
           chunk's writes in stream order, so each die receives exactly the
           merges up to and including that chunk and none after it. Each
           delta's mask marks exactly the words that differ from what the die
           holds when it is taken. A shadow equals what its die holds with the
           flits in its buffer applied in order. A shadow row whose flag is
           clear equals the master row. Each dirty count equals the number of
           its set flags.
Order      Deltas of a chunk arrive in increasing row order. A die draws chunks
           in stream order. Every delta taken belongs to the assembler's
           chunk.
Count      Each header's count equals the flits that its walk sends for that
           chunk. While the assembler still expects a delta for a die, that
           die's walk of the chunk runs or its flit is in the buffer, and no
           delta or walk of a chunk is left when it is drawn.
Deadlock   Rumur's stuttering check: a state from which every firing leads back
           to itself is an error. The restart rule keeps the finished state
           from counting as one.
=========  ==================================================================

Every offer of the neighbours can be made once a chunk, and every other
change of state moves a chunk, a walk or a flit on, so a run that never
finishes ends in a stuttering state. The stuttering check therefore covers
liveness too. A liveness property (every state can reach the finished state)
was tried and dropped, because rumur's proof of it took about 200 s after
the search at one place (290 s in all) and did not end within 300 s at two.

Cover properties count the states of the cases that a run must reach, and
``make model`` fails on any that is not reached:

===========  ==================================================================
Cover        Case
===========  ==================================================================
long walk    Chunk 0 still walks the last die, chunk 1 has merged and waits for
             that engine, and chunk 2 offers a row behind the walk.
held back    A chunk has launched early while an earlier chunk's walk holds its
             merge back.
below        A fenced walk still has its next row below the fence when the
             fence is written (the case of R7-1).
ahead        A waiting walk's search offers a row above the fence row that the
             merge has just flagged (the case of DR-19).
shared       One read serves two engines.
===========  ==================================================================

Rumur counts a cover that is never reached as an error, so the last four
hold in every state of a run without the early launch or the shared read.

Results
~~~~~~~

``make model THREADS=2`` builds each verifier with ``--threads 2`` and
compiles it with ``-O2 -mcx16``. It fails unless every form passes with its
covers reached and each fault stops on its own error (exit 1). The figures
are from that run, whose pipeline targets took 11 min 47 s with the
translation and compilation.

================  =============================  =========  ===========  =====
Form              Settings                       States     Rules fired  Time
================  =============================  =========  ===========  =====
``two_lanes``     ``DELTA_DEPTH`` 1, no early    2,329,238  8,297,839    70 s
                  launch, no shared read
``late_launch``   ``DELTA_DEPTH`` 2, no early    3,710,501  13,700,823   120 s
                  launch, no shared read
``early_launch``  ``DELTA_DEPTH`` 2, early       5,199,180  18,140,233   171 s
                  launch and shared read
================  =============================  =========  ===========  =====

Every form found no error. The first two give the same state counts as the
model before the early launch, at depths 1 and 2. In ``early_launch`` the
covers were reached 52,320 (long walk), 74,508 (held back), 45,138 (below),
10,060 (ahead) and 87,902 times (shared).

Each fault runs on ``early_launch``, and the four faults of the early launch
run again with ``LATE_MASK``:

==============================  =====================================  =========  =====
Fault                           Error                                  States     Time
==============================  =====================================  =========  =====
``OLD_MERGE_RULE``              a die draws a chunk with a later       925,819    17 s
                                chunk's state
``IGNORE_WAITING_WALKS``        a die draws a chunk with a later       973,844    19 s
                                chunk's state
``HANDOFF_AFTER_WALKS``         deadlock                               277,817    5 s
``FENCE_ONE_CYCLE_EARLY``       a header announces more deltas than    12,688     0 s
                                the walk sends
same, late masks                same                                   175,164    3 s
``RESEARCH_EVERY_FENCED_WALK``  a header announces more deltas than    24,228     0 s
                                the walk sends
same, late masks                same                                   702,528    16 s
``NO_POSITION_CAP``             a die draws a chunk with a later       884,238    18 s
                                chunk's state
same, late masks                same                                   1,968,017  53 s
``COUNT_WITHOUT_MERGE_FLAG``    a walk sends more deltas than its      43,396     0 s
                                header announced
same, late masks                same                                   575,133    11 s
==============================  =====================================  =========  =====

A run with an error stops at the first one, so its state count and trace vary
a little with the thread schedule. The traces with free masks are these.

- ``OLD_MERGE_RULE`` keeps only the walks already launched as obstacles to a
  merge and drops the rule that every earlier chunk not yet launched counts as
  a walk at row 0. Chunk 0 writes row 0 without changing it and its mask is
  not yet known. Chunk 1 writes 1 to row 0, which no active walk blocks.
  Chunk 0 then goes to die 0, its walk reads chunk 1's value, and die 0 draws
  chunk 0 with chunk 1's state.
- ``IGNORE_WAITING_WALKS`` lets a merge pass the walks of a chunk that is
  launched but not yet taken. Die 1 starts with row 0 dirty. Chunk 0 writes
  row 0 without changing it, launches early to die 1, and its walk waits at
  the fence on row 0. In W + 1, before chunk 0 is handed over, chunk 1's
  merge of 1 into row 0 passes that walk. The walk reads the new value and
  die 1 draws chunk 0 with chunk 1's state.
- ``HANDOFF_AFTER_WALKS`` makes the assembler take a chunk only once its
  walks have ended. Chunk 0 goes to die 1, which then has three dirty
  rows. The walk fills the buffer with two flits and waits for a place, the
  buffer drains only in chunk 0's delta phase, and that phase waits for the
  walk.
- ``FENCE_ONE_CYCLE_EARLY`` gives a waiting walk the search that ran in W,
  on the flags before the write. Chunk 0 writes 1 into row 0 and launches
  early to die 0, which has no flagged row, so its walk waits at the fence.
  The search in W finds nothing and the walk ends in W + 1. The merge has
  flagged row 0, so the header announces one delta and none follows.
- ``RESEARCH_EVERY_FENCED_WALK`` searches again from the fence row for a walk
  still below it. Die 1 has row 1 flagged. Chunk 0 writes row 2 and
  launches early to die 1 with a count of 1. The merge takes the port for
  two cycles, then chunk 1's merge takes it in W + 1, so row 1 is still
  unread when the fence opens. The walk searches from row 2, finds nothing
  and ends, and the header's delta never comes.
- ``NO_POSITION_CAP`` leaves the waiting walk of the first trace at its
  search's result, which is the end. Chunk 0 writes 1 into row 0 and
  launches early to die 0. In W + 1 chunk 1's merge of 0 into row 0 passes
  the walk, writes in W + 2, and the walk reads row 0 in W + 3. Die 0 draws
  chunk 0 with chunk 1's state.
- ``COUNT_WITHOUT_MERGE_FLAG`` keeps the count of the launch. In the first
  trace's case the header announces no delta, the walk sends row 0, and the
  draw finds a delta of the chunk still in the buffer.

Bench cases
~~~~~~~~~~~

The runs with late masks give each fault of the early launch as a case in the
block's usual order: the state flit waits in the stage behind an earlier walk
while the transform works on the mask. Each case below is that trace with the
model's rows and dies, and a directed bench case can rebuild it with any rows
in the same order. W is the cycle of the fenced merge's write. A row "flagged
for die 1 only" comes from an earlier chunk that changed the row and went to
die 0 alone.

========================  =====================================================
Fault                     Case
========================  =====================================================
Fence opened in W + 1     Row 0 is flagged for die 1 only. Chunk A writes any
(DR-19, R7-7)             row without changing it and goes to die 1, whose walk
                          starts at row 0. Chunk B writes a new value into row
                          0, and its flit waits behind that walk. B's mask
                          (die 0, no flagged rows) comes then, and B launches
                          early with fence row 0 in the cycle in which A's walk
                          reads row 0. B's merge reads in W - 1 and writes in W,
                          flagging row 0 for die 0, whose count goes from 0 to
                          1. Die 0's walk must read row 0 in W + 2. With the
                          fault it ends in W + 1, and B's header to die 0
                          announces a delta that never comes.
Every fenced walk         No row is flagged. Chunk A writes a new value into
searched again (R7-1)     row 1 and goes to die 0, which walks row 1. Chunk B
                          writes row 2 (any value), and its flit waits behind
                          that walk. B's mask (die 1, flagged at row 1 by A)
                          comes then, and B launches early with fence row 2 and
                          a count of 1 for die 1. B's merge holds the port in
                          W - 1 and W, and chunk C's merge into row 0 holds it
                          in W + 1, so die 1's walk has not read row 1 when its
                          fence opens. It must read row 1 from W + 2. With the
                          fault it searches from row 2 and ends, and die 1
                          never receives row 1.
No position cap           Row 0 is flagged for die 1 only. Chunk A writes row 0
(R7-6)                    without changing it and goes to die 1. Chunk B writes
                          a new value into row 0, waits behind A's walk, and
                          launches early to die 0 (no flagged rows), whose walk
                          waits at fence row 0. B's merge writes in W. Chunk C
                          writes the old value back into row 0 and its flit
                          is in the stage in W + 1. C's merge must wait until
                          die 0's walk has read row 0. With the fault it reads
                          in W + 1 and writes in W + 2, die 0's walk reads row 0
                          in W + 3, and die 0 draws B with C's value.
Count taken at launch     As the first case. B's header to die 0 must announce
(DR-18)                   one delta. With the fault it announces none, die 0's
                          walk reads row 0 in W + 2, and the flit follows
                          B's draw flit in die 0's queue.
========================  =====================================================

Each new check was also seen to fail on a copy of the model before the early
launch with one fault put in by hand, at two places:

==============================================  ===========================================
Fault                                           Error
==============================================  ===========================================
a walk read that ignores the buffer             a compare finds no place (368,995 states)
counts taken at the hand-off, not the launch    a delta or walk of the chunk left at its
                                                draw (1,422,441 states)
one delta more announced than flagged           a delta of the next chunk taken
                                                (1,016,388 states)
a taken delta not applied to the die            the shadow no longer tracks the die
                                                (28,736 states)
a launch while a launched chunk waits           two launched chunks wait (953,354 states)
==============================================  ===========================================

The check that a header's count is not above the flits still to come was
added with the early launch, and the runs of ``FENCE_ONE_CYCLE_EARLY`` and
``RESEARCH_EVERY_FENCED_WALK`` stop on it. Sizes beyond the one above were
not run with the delta buffer. An earlier form of the model, without the
buffer and the hand-off, passed at 4 chunks, at 3 dies and at 4 rows.

Decisions
~~~~~~~~~

The plan leaves these to the design. The RTL follows each of those that
came before the early launch, and the specification should take them over.

- The master port serves a merge write first, then a merge read, then walk
  reads round robin over the engines. A merge write always follows its read,
  so a merge never holds the port waiting. Merges go first because each one
  already sits behind every active walk, and the next launch waits for them.
- A walk engine reads a row only when its buffer has a place after the take
  of that cycle. A take in the compare cycle is not counted on. The compare
  stage writes the shadow in the next cycle, so an engine reads at most every
  other cycle.
- A walk's position is the next dirty row it will read. While a row is under
  compare, the position is the row after it. The next dirty row is searched in
  the read cycle, on that cycle's flags, and taken in the compare cycle. The
  flags above an unfenced walk can only be cleared by that walk, so the search
  never goes stale there.
- A chunk that launches after its merge does so no earlier than the cycle
  after its last merge write, and its delta counts and first row come from
  the flags of the launch cycle. The assembler takes the counts kept from the
  launch. Counts read at the hand-off miss the rows the walk has already
  cleared, and gain rows that the next chunk's merges have flagged.
- The walks of a chunk that waits for the assembler hold back later merges
  like any other walk.
- The assembler never waits for a chunk's walks before it takes the chunk,
  because the walks wait for the buffer and the buffer drains only in that
  chunk's delta phase.
- An engine takes a new chunk two cycles after its last compare, whatever its
  buffer holds.
- A walk launching in a cycle blocks a merge read in that cycle, whatever its
  rows. This holds for an early launch too.
- The state writes of the next chunk wait until every chunk before it has
  launched, which is how the tracker applies the rule that an unlaunched
  chunk counts as a walk at row 0. After an early launch the chunk's own
  merge is behind its launch and passes its own walks.
- A merge write and a walk's compare stage never fall in one cycle, because
  the read before each of them takes the master port. So a flag is never set
  and cleared together.

These follow for the early launch. The RTL for it is written in parallel and
was not read against them.

- An early launch starts a walk on every destination, even one with no
  flagged row, since the merge may still flag the fence row for it. Such a
  walk waits at the fence and ends when the fence opens on nothing.
- A fenced walk whose position is the end counts as being at the fence row.
  The fault run without the cap shows that this case matters most: the walk
  with nothing to read is the one that a later merge would pass.
- No fenced walk is in its compare stage in W or W + 1, because the merge's
  read and write hold the master port in W - 1 and W. So when the fence opens
  each fenced walk either waits in front of it, and its search was given the
  fence row in W, or still has its next row below the fence, whose read in
  W + 1 or later searches on flags that include the write. The rule that only
  a waiting walk searches again covers every case, and the model asserts it.
- The count of a destination gains one in W where the write sets that die's
  flag from clear, and the hand-off waits for W + 1. A chunk that launched
  after its merge can still be handed over in its launch cycle.
- The merge of the chunk after a fenced one can read in W + 1, when the fence
  is still closed, which is why the cap must hold until W + 2.
- A shared read grants every engine that asks for the winner's row, and the
  round robin pointer moves to the winner only.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Link resets, invalid shadows, full walks and aborted walks, with the drop
  of a launched chunk's remote dies when the link falls. So the rule that a
  chunk with a die to walk in full does not launch early (R7-3) is not in
  the model. The link messages model covers the shadows across a link reset,
  but neither model covers a link fall while a chunk waits for the assembler
  or while a walk is fenced.
- Core reset and the init pass.
- A backlog on more than one die at the start. Die 0 gets dirty rows only
  from the model's own chunks.
- Rows of several words and the word mask. A write of the value already held
  stands for a word that is masked off or unchanged.
- Chunks with no state flit or with several, and a chunk with several draw
  flits. The fence therefore always has a row, and neither the empty stage
  entry behind a pending merge (R7-2) nor two flits on one row under an
  early launch are modelled.
- The assembler's header fields and queue contents. A header, delta or draw
  flit reaches its die in the cycle it is written.
- The width of the real search and counts (256 rows), the recent-write
  register, and the way the RTL pipelines its search outside a fence and
  stages its state writes. Outside a fence the search here is exact in every
  cycle, so the engine's two cycles before it is free are a stall only.

Link messages
-------------

``link_messages.m`` models the messages between the router and the dies, one
message per rule firing: chunks with their state deltas, credits, tokens,
d2d_link_up in each clock domain, and the d2d and core resets. The size is the
smallest at which they collide: the local die and one remote die, a retire
window of 2 (sequence numbers modulo 4), two chunks in each queue, a FIFO of
one flit, an adapter buffer of two flits and a state of one bit. A chunk is a
header flit, which carries the delta, and a draw flit. At most one reset of
each kind happens in a run, and a rule that ends the resets early lets a state
that only a reset could free show up as a deadlock.

The neighbours do anything the interface allows. Each chunk has any mask and
may change the state or not. The local die takes its chunks whenever it likes.
The remote die takes flits from the adapter's buffer, returns a credit per
flit and a token per chunk drawn, each at any time. Either reset can come at
any point, and each ends at any time after the other side has seen it.

Checks
~~~~~~

=========  ==================================================================
Kind       Check
=========  ==================================================================
Ownership  A flit never reaches a full adapter buffer. While the link is up in
           both clocks and credits are announced, credits, flits in the FIFO
           and in the buffer, and credits on their way add up to the buffer
           size. No flit stays in the adapter while the link is down. A window
           slot is never taken twice.
Data       When a die draws a chunk, its state equals the state after that
           chunk's writes in stream order.
Order      A die draws only chunks that the router holds in its window, for
           which the die is in the mask, once each and in stream order. A
           token never retires a chunk that its die has not drawn. A chunk
           retires only after every die in its mask has drawn it or has been
           excused by a link drop. A chunk from before a core reset is never
           drawn after the die has cleared its state. A header inside a chunk,
           or a draw flit without a header, is an error.
Deadlock   Rumur's stuttering check, and a liveness property that an empty
           window can be reached from every state.
=========  ==================================================================

Results
~~~~~~~

The verifier is built with ``--threads 4`` and compiled with ``-O2 -mcx16``.
Each constant below switches one part of the reset rules of the interface
off and restores the policy that came before it. A run with an error stops at
the first one, so its state count depends a little on the thread schedule.

=====================================  ==========  =====  ===================================================
Setting                                States      Time   Result
=====================================  ==========  =====  ===================================================
every rule                             3,932,152   47 s   no error
``FLUSH_ALL_QUEUED`` false             1,336,142   2 s    die state differs from the chunk's state
``EXCUSE_FLUSHED`` false               389,332     1 s    deadlock
``FULL_STATE_AFTER_DROP`` false        704,278     2 s    die state differs from the chunk's state
``DROP_OLD_TOKENS`` false              302,128     1 s    token retires a chunk that the die has not drawn
same, no core reset                    254,548     1 s    token retires a chunk that the die has not drawn
``DISCARD_ON_ANY_FALL`` false          291,491     1 s    chunk from before a core reset drawn after the
                                                          die cleared its state
every rule, two link resets            7,167,273   81 s   no error (run by hand)
=====================================  ==========  =====  ===================================================

The traces are these.

- Without ``FLUSH_ALL_QUEUED`` the remote queue is flushed only to a chunk
  boundary. Chunk 0 makes the state 1 and goes to the local die. Chunk 1
  carries the delta to the remote die and chunk 2 follows with none. Chunk 1's
  header is in the adapter when the d2d reset comes, so it is discarded and
  chunk 1 is excused, but chunk 2 stays queued. After the link comes up chunk
  2 reaches a die whose state is 0.
- Without ``EXCUSE_FLUSHED`` the queue is flushed but only issued chunks lose
  their remote mask bit. A chunk that was queued and never issued then never
  retires, and the window stops.
- Without ``FULL_STATE_AFTER_DROP`` the remote shadow stays valid across the
  drop. The first chunk after the link comes up carries no delta to a die that
  lost the one before.
- Without ``DROP_OLD_TOKENS`` the remote die returns a token for a chunk drawn
  before the drop after the link is up again. It retires the die's first new
  chunk, whose header has just issued and which the die has not drawn. The
  first trace reaches this through a core reset, the second through a d2d
  reset alone.
- Without ``DISCARD_ON_ANY_FALL`` the adapter discards only on its own reset.
  After a core reset alone it keeps a draw flit, the die clears its state and
  then finishes the old chunk on top of it.

``make model`` repeats the runs of the table but the last, and fails unless the
first passes and every other finds its error.

Decisions
~~~~~~~~~

- A die never returns a token for a chunk received before a fall of
  d2d_link_up, at any time after the fall. The first run had the die drop such
  tokens at its clean-up, which may come after the link is up again, and it
  found the stale token. Tokens are counted from the rise of d2d_link_up,
  before credits are announced, so dropping them before the announcement is
  not enough.
- The rules on the remote die apply to every fall of d2d_link_up, whatever
  its cause. The first stale token above came after a core reset alone.
- d2d_link_up rises only after the core clock has seen it low and the FIFO
  has been drained on the d2d side. The core clock then cannot miss a drop,
  and no flit from before the drop is sent after it.
- Credits and tokens are counted on the d2d side only while d2d_link_up is
  high. The core side takes them only while its own view of the link is up.
  Counts that cross while the link falls are taken before the drop or lost,
  and counts from before a fall are never taken after the next rise.
- The d2d side drains the FIFO without sending while d2d_link_up is low,
  and the core side pushes only while its view of the link is up.
- On the drop the core clears the remote mask bit of every chunk in the
  window, zeroes the credits, flushes the remote queue and marks the shadow
  invalid, in one step. A chunk launched while the link is down has no remote
  bit.
- The adapter announces the free space of its buffer, which is the whole
  buffer under the rules.
- The core reset's end waits until the d2d side has seen it, which the
  minimum reset length assures.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- More than one remote die, so the round robin over remote queues.
- Chunks of more than two flits, and partial chunks on the local port. A
  local chunk is one transfer.
- Several tokens for one die in one cycle. Tokens arrive one at a time, and
  the Gray counters carry any number between two reads.
- Timing: synchronizer delays, metastability and the minimum reset lengths.
  A message crosses in one firing, and the RTL keeps the order of the
  decisions above.
- The merge and walk pipeline, which the other model covers. A chunk's merge
  and walks take one step here.
- The init pass, cmd_ready's wait for the link, sequence numbers beyond 4 and
  the full sizes of the window, queues, FIFO and adapter buffer.
