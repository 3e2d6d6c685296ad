Testbench
=========

The top-level testbench (``tb/wdrr_tb.sv``, module ``wdrr_tb``) drives the
router only through its ports and checks what leaves it against the interface
specification (doc/interface.rst). It was written from the specification, the
architecture and the design review, without the RTL's bodies. It runs in
Verilator (``--binary --timing``) and in the four-state simulator, and each
run ends with ``BENCH PASS`` or ``BENCH FAIL``.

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
  a link reset, and never otherwise;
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
                and only scan_clk running
==============  ==========================================================  =========  ==========================================

All eleven runs of ``tb/bench.json`` together take about 5 s in Verilator
(build not counted). In the four-state simulator each run takes 1 to 3 s,
compilation included.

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

To hold the FIFO at n flits for DR-6, the adapter announces exactly n credits
for one remote die and none for the others. The bench then stops d2d_clk,
sends a chunk with ten draw flits, and starts the clock again with the core
reset, so both clocks run for the whole reset.

A reset in which one clock gives fewer than 8 edges is outside the
specification, so after the DR-8 reset the bench judges only the handshake
outputs. It then applies a full-length reset of both domains and checks the
traffic after it as usual.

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
- The arbitration between the state and the draw reads of the ingress SRAM
  changes only the cycles in which flits leave, which the specification does
  not fix, so no check sees it.
