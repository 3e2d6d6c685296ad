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
arbiter, the launch with the registers that a launched chunk keeps, and the
assembler's hand-off and phases. It has the stalls of the plan and no others:

- A chunk launches in the cycle after its last merge write, once its mask is
  offered, no chunk waits as launched and the engines of its destinations are
  free. Its walks start then, with the flags and counts of that cycle.
- The launched chunk keeps its delta counts until the assembler takes it. The
  hand-off can fall in the launch cycle, and the next launch comes no earlier
  than the cycle after the hand-off.
- An engine reads a row only when its buffer has a place left after this
  cycle's take, which is where the compare of the next cycle puts its flit.
- The assembler writes each die's header, then takes that die's deltas from
  the buffer while its count is not zero, then writes the draw flit to every
  die of the chunk at once. It takes a chunk in the cycle its draw flit goes,
  or at once when idle.
- An engine is free two cycles after its last compare. Flits still in its
  buffer stay ahead of the next walk's.

The size is 3 rows of one 1-bit word, 2 dies and 3 chunks with one state
write each. A run starts from an idle pipeline in which every master word is
0 and the last die has any set of dirty rows, each with either value in the
shadow (64 start states). Flipping a row's value everywhere maps one state
onto another, so a master of zeros loses nothing. The backlog lets a walk of
up to three rows, six cycles at least, run while the next two chunks merge,
which is the smallest form of a walk that outlasts the next chunk. A cover
property counts the states in which chunk 0 still walks the last die, chunk 1
has merged and waits for that engine, and chunk 2 offers a row behind the
walk. ``make model`` fails unless that case is reached. When every chunk has
been drawn the model starts again from the clean start state.

The neighbours are free to do anything the interface allows. Ingress offers
each chunk's state write (any row, any value) whenever it likes and holds it
until it is taken. The ownership test offers each chunk's mask (any of the
four) likewise and holds it until the hand-off. In every cycle each die's
queue may or may not have room for a header or a delta, and the draw flit may
or may not go, which covers the draw stream and all back-pressure. The draw
stream leaves the ingress SRAM apart from the state stream, so a stalled
state write never holds back the assembler.

Checks
~~~~~~

=========  ==================================================================
Kind       Check
=========  ==================================================================
Ownership  At most one master access in a cycle (merge read, merge write or a
           walk read). A shadow is never read and written in one cycle. A
           compare always finds a place in its delta buffer. A dirty flag is
           never set and cleared in one cycle. At most one launched chunk
           waits for the assembler.
Data       When a die draws a chunk, its words equal the state after that
           chunk's writes in stream order. Each delta's mask marks exactly the
           words that differ from what the die holds when it is taken. A
           shadow equals what its die holds with the flits in its buffer
           applied in order. A shadow row whose flag is clear equals the
           master row. Each dirty count equals the number of its set flags.
Order      Deltas of a chunk arrive in increasing row order. A die draws chunks
           in stream order. Every delta taken belongs to the assembler's
           chunk, and no delta or walk of a chunk is left when it is drawn,
           so each die gets exactly the count kept from the launch.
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

Results
~~~~~~~

``make model`` builds each verifier with ``--threads 4`` and compiles it with
``-O2 -mcx16``. It fails unless both depths pass with the cover reached and
each fault stops on its error (exit 1). The figures are from one run of
``make -C model/murphi state_pipeline``, which took 4 min 51 s with the
translation and compilation (about 9 s a verifier).

==================================  =========  =====  ======================================
Setting                             States     Time   Result
==================================  =========  =====  ======================================
``DELTA_DEPTH`` 1                   2,329,238  62 s   no error, cover reached 22,160 times
``DELTA_DEPTH`` 2                   3,710,501  109 s  no error, cover reached 45,504 times
``OLD_MERGE_RULE`` true             681,560    11 s   a die draws a chunk with a later
                                                      chunk's state
``IGNORE_WAITING_WALKS`` true       2,717,719  64 s   a die draws a chunk with a later
                                                      chunk's state
``HANDOFF_AFTER_WALKS`` true        185,438    3 s    deadlock
==================================  =========  =====  ======================================

The faults run at two places. A run with an error stops at the first one, so
its state count and trace vary a little with the thread schedule. Typical
traces are these.

- ``OLD_MERGE_RULE`` keeps only the walks already launched as obstacles to a
  merge and drops the rule that every earlier chunk not yet launched counts as
  a walk at row 0. Chunk 0 writes row 0 without changing it and its mask is
  not yet known. Chunk 1 writes 1 to row 0, which no active walk blocks.
  Chunk 0 then goes to die 0, its walk reads chunk 1's value, and die 0 draws
  chunk 0 with chunk 1's state.
- ``IGNORE_WAITING_WALKS`` lets a merge pass the walks of a chunk that is
  launched but not yet taken. Die 1 starts with row 0 dirty. Chunk 0 has no
  destination and waits in the assembler for its draw flit. Chunk 1 goes to
  die 1 and launches, so its walk waits at row 0 while the chunk waits for
  the assembler. Chunk 2 writes 1 to row 0 ahead of that walk and takes the
  port first, the walk reads the new value, and die 1 draws chunk 1 with
  chunk 2's state.
- ``HANDOFF_AFTER_WALKS`` makes the assembler take a chunk only once its
  walks have ended. Chunk 0 goes to die 1, which then has three dirty
  rows. The walk fills the buffer with two flits and waits for a place, the
  buffer drains only in chunk 0's delta phase, and that phase waits for the
  walk.

Each new check was also seen to fail on a copy with one fault put in by hand,
at two places:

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

Sizes beyond the one above were not run with the delta buffer. An earlier
form of the model, without the buffer and the hand-off, passed at 4 chunks,
at 3 dies and at 4 rows.

Decisions
~~~~~~~~~

The plan leaves these to the design. The RTL follows each of them, and the
specification should take them over.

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
  flags above an active walk can only be cleared by that walk, so the search
  never goes stale.
- A chunk launches no earlier than the cycle after its last merge write, and
  its delta counts and first row come from the flags of the launch cycle.
  The assembler takes the counts kept from the launch. Counts read at the
  hand-off miss the rows the walk has already cleared, and gain rows that
  the next chunk's merges have flagged.
- The walks of a chunk that waits for the assembler hold back later merges
  like any other walk.
- The assembler never waits for a chunk's walks before it takes the chunk,
  because the walks wait for the buffer and the buffer drains only in that
  chunk's delta phase.
- An engine takes a new chunk two cycles after its last compare, whatever its
  buffer holds.
- A walk launching in a cycle blocks a merge read in that cycle, whatever its
  rows.
- At most one chunk waits between its last merge and its launch, and at most
  one launched chunk waits for the assembler. The state writes of the next
  chunk wait until the chunk before launches, which is how the tracker
  applies the rule that an unlaunched chunk counts as a walk at row 0.
- A merge write and a walk's compare stage never fall in one cycle, because
  the read before each of them takes the master port. So a flag is never set
  and cleared together.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Link resets, invalid shadows, full walks and aborted walks, with the drop
  of a launched chunk's remote dies when the link falls. The link messages
  model covers the shadows across a link reset, but neither model covers a
  link fall while a chunk waits for the assembler.
- Core reset and the init pass.
- A backlog on more than one die at the start. Die 0 gets dirty rows only
  from the model's own chunks, so its walks are one row long.
- Rows of several words and the word mask. A write of the value already held
  stands for a word that is masked off or unchanged.
- Chunks with no state flit or with several, and a chunk with several draw
  flits.
- The assembler's header fields and queue contents. A header, delta or draw
  flit reaches its die in the cycle it is written.
- The width of the real search and counts (256 rows), and the way the RTL
  pipelines its search and stages its state writes. The search here is exact
  in every cycle, so the engine's two cycles before it is free are a stall
  only.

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
