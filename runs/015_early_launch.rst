Early launch, merge fence and shared walk read
==============================================

After the launch and hand-off of :doc:`009_throughput`, the workload gave
8.84 cycles a chunk at three lanes and 8.80 at four. The counters put the
time in the merge loop: a chunk launched only after its last merge had
written, and that merge waited for the walks of the chunk before to pass
its row. The plan now lets a chunk launch above two lanes while its last
state flit still waits in the stage, with that flit fencing the chunk's own
walks, and lets engines that ask for the same row share one master read.
Both are built behind ``EARLY_LAUNCH`` (``LANES > 2``) in ``wdrr_pkg``, with
generate blocks, so the two-lane netlist stays as it was.

Design
------

The tracker launches a chunk from the stage when the stage holds its last
state flit, no chunk is pending, its mask is known, its engines are free,
no merge writes in that cycle and none of its dies is to be walked in full.
A chunk without state flits launches the same way from its empty entry,
with no fence. With a flit, three registers follow the fence: the flit
still waits in the stage (its merge is then exempt from the walks it
fences, by forcing their position to the end for that check alone), the
merge writes (W), and the fence is closed (from the launch through W). In
W the launched counts gain one for every die of the chunk whose flag the
write set from clear, and the chunk is offered to the assembler from W + 1.

A fenced walk parks when its next row is at or above the fence row, or when
it has none, at the launch or at a compare. A parked engine is not walking,
so its request to the master port and the port's address path are as
before. Its position is the fence row, and its search runs from the fence
row inclusive. It resumes once the fence is open and its search has run
from the fence row for two cycles. When it has parked by R, the merge's read
cycle, it takes its next row in W + 1 from the search (the flags up to W)
and the recent-write register (the write of W), and reads it in W + 2, as
the cycle table of the plan has it. When it parks later it resumes in
W + 2 on the search alone and reads in W + 3. A walk still below the fence
goes on from its own row and sees the fence open from W + 1; it cannot
compare in W or W + 1, since the merge holds the port in R and W. An engine
whose walk ends at a resume is free two cycles later, as after a compare.

The shared read compares the engines' registered rows pairwise beside the
arbiter, so the granted engine only selects which comparison applies, and
every engine that asks for the granted row gets the grant. The master port
order, the merge rule for later chunks, the row 0 rule for walks not yet
started and both single-cycle loops are unchanged, and the master's read bus
feeds the walks as before.

Figures
-------

Workload, seed 1 (``make throughput``, which runs ``tests/throughput/run.sh``
at 2, 3 and 4 lanes), and the DR-14 rising-row stream of
``tests/extra/run.sh``:

====================================  ========  =======  =======  ==============
Step (commit)                         LANES 2   LANES 3  LANES 4  DR-14, LANES 3
====================================  ========  =======  =======  ==============
before (4f28e46)                      12.00     8.84     8.80     10.96
early launch and fence (daae9fb)      12.00     8.67     8.66     8.04
and shared walk read (be04cdd)        12.00     8.40     8.23     8.04
tried: four buffer places, not kept   12.00     8.21     7.89     not run
====================================  ========  =======  =======  ==============

The DR-14 stream sends each chunk to one die, so no read is ever shared
there. Each of its walks has three rows below its own chunk's row, which
the early launch lets it send before that chunk's merge, so it gains most:
from 10.96 cycles, over the three-lane goal of 9, to 8.04. At four lanes it
gives 8.52 after either step.

Counters, cycles a chunk (the launch counters count from the cycle a chunk
is ready to launch, which is its pending flag before and may be its last
flit in the stage after):

=================================================  =======  =======  =======  =======
Counter                                            before   after    before   after
                                                   3 lanes  3 lanes  4 lanes  4 lanes
=================================================  =======  =======  =======  =======
chunk_cycles                                       8.84     8.40     8.80     8.23
master: walk reads                                 3.97     3.36     3.97     3.34
master: idle                                       3.42     3.57     3.38     3.42
master: further engines served by a shared read    0        0.61     0        0.62
stage: held by the merge rule                      3.41     3.06     3.41     3.08
launch: early, before the last merge               0        0.26     0        0.32
launch: waits for walk engines to go free          1.61     2.79     1.62     3.18
launch: waits for the assembler                    1.04     1.97     1.04     2.12
launch: waits for the chunk ahead's fence merge    0        0.69     0        0.82
fence: walks parked (sum over four)                0        0.96     0        1.09
assembler: idle                                    0.80     0.87     0.78     0.80
assembler: header phase                            1.20     1.17     1.18     1.15
assembler: waiting for a delta                     2.67     2.65     2.67     2.58
assembler: writing deltas                          3.70     3.25     3.71     3.22
walk requests refused (sum over four)              3.34     2.63     3.34     2.70
=================================================  =======  =======  =======  =======

Four lanes stay 1.2 cycles above the aim of 7. The master is idle 3.4
cycles a chunk, so it does not limit. The assembler does: of its 8.2
cycles, 1.2 go to headers, 3.2 to deltas and 1 to the draw flit, and it
waits 2.6 for deltas. In those waits the walk behind the waiting queue is
reading or comparing 2.0 cycles a chunk and asking while the port serves
another 0.6, and never parked: it runs at one row every two cycles, but it
started too late to be ahead. The next chunk waits 3.2 cycles a chunk for
engines still on the chunk before and 2.1 for the assembler to take that
chunk, and only a third of the chunks launch early. We take it that by
the time a chunk's engines are free its merge has mostly written, which no
counter here shows directly. Four
buffer places (7.89) show that a walk further ahead helps, but they cost
about 1,100 flops and still miss 7. The next step would be a launch that
does not wait for a whole walk of the chunk before on the same engine, or a
second launched chunk, which the fence's count rule excludes as written.
Neither fits the plan's rules, so no third step was made.

Benches
-------

At each step (``tests/inside/run.sh`` with each design description, and
``tests/extra/run.sh``), every run passed: the twelve runs of the testbench
with probes at LANES 2, 3 and 4, and DR-13, DR-14 and the link resets at
LANES 3 and 4.

Mutant: the fence opened to the walks one cycle early, in W (the patch
gives each engine ``fence_closed & ~fence_writing``). The link-reset checks
of ``tests/extra/run.sh`` fail at LANES 3 and 4 (``ERROR die 2 flit 37
differs from the model``, and a run that stops short of its first link
reset), so the walks pass the fence row unseen. DR-13 and DR-14 pass with
the mutant, and the testbench runs with probes give the results below.

::

  LANES 3: directed seed 1, random seed 2, stalls seeds 1 and 2, workload fail
  LANES 4: directed seed 1, stalls seed 1, workload fail
  workload, both:  ERROR die 1 chunk 17: delta 0 for row 100, expected row 228
  directed, LANES 3: ERROR directed: no completion after 20000 cycles

The other runs pass with the mutant. The mutant was run on the RTL of
be04cdd; the comment commit after it changes no logic.

Synthesis and timing
--------------------

``make synth`` at two lanes gives the same netlist, byte for byte, before
and after the change: 58,683 cells, 23,691.7 um2 with the macros. At three
lanes it gives 66,895 cells and 24,826.5 um2 against 66,173 and 24,747.8
before (+78.7 um2), which puts the standard cells at about 10,360 um2
against the 10,281 of the outline's freeze, roughly 54.2% starting
utilization by the plan's formula. The floorplan check was not run.

Worst paths of the three-lane netlist, timed as synthesized (ideal clocks,
wires estimated from fan-out, before any repair), before and after:

==============================================  ==========  ==========  ===================================
Endpoints                                       before      after       worst start after
==============================================  ==========  ==========  ===================================
master address                                  -57.1 ps    +49.2 ps    stage row, through the merge rule
shadow 1 chip enable                            -14.8 ps    +108.1 ps   queue 2 space, through the grant
search start (keep)                             -33.7 ps    -86.2 ps    recent_set, through a resume row
search result (group_first_q)                   -59.4 ps    -66.9 ps    walking, through from_zero
walk position                                   -122.7 ps   -88.0 ps    launched, through the launch
launched counts                                 +359.1 ps   -14.4 ps    master read data, through the
                                                                        fence count
dirty counts                                    -32.3 ps    -34.3 ps    master read data
==============================================  ==========  ==========  ===================================

The fence adds nothing to the master address or to the macro loops, whose
worst paths moved only with the synthesis. The new paths that lost slack
end in registers: the parked engine's resume row into its search start,
and the fence merge's flag into the launched counts, which is no deeper
than the existing path into the dirty counts. Not run: layout of either
grade, the sign-off timing, and a synthesis of the four-lane grade.

Sign-off, function checks only, on the final RTL (``signoff run -j 4
CONFIG --only lock,design,bench``)::

  wimberley_drr:        PASS lock (0 of 93 locked files are missing or changed), PASS design, PASS bench
                        figures: bench_chunk_cycles=11.998
  wimberley_drr_lanes3: PASS lock, PASS design, PASS bench
                        figures: bench_chunk_cycles=8.402

Both end SIGNOFF PARTIAL, as ``--only`` leaves the other checks out. The
four-lane grade has no sign-off configuration yet, so its bench ran only
through ``tests/inside/run.sh``. Not run: coverage, mutants and gate-level
simulation of the sign-off, ``make bench-early`` (its checks are not in the
tree yet), the pipeline model with the fence, and any layout. They were run
later on this RTL: ``make bench-early`` passes at 2, 3 and 4 lanes with every
scenario occurring at 3 and 4 (``tests/early/README.rst``), the pipeline
model with the early launch and the shared read finds no error
(``doc/models.rst``), and the record runs of the three grades are in
:doc:`018_closure`.

Second launched chunk (tried, not kept)
---------------------------------------

The counters left the assembler waiting 2.6 cycles a chunk for deltas at
four lanes, with the next launch waiting for the assembler to take the chunk
ahead. So we specified a second launched chunk (a chunk may launch while the
chunk ahead still waits for the assembler, once that chunk's counts are
fixed), had it read against the requirements and the plan (R8-1 to R8-8),
and built it above two lanes (not merged): a second place of
mask, full bits and counts, a copy of the ownership result once the first
chunk's counts are fixed, and the fence merge's increase added to the newest
place.

=====================================  =======  =======  =======
Step (workload, seed 1)                LANES 2  LANES 3  LANES 4
=====================================  =======  =======  =======
early launch and shared read (kept)    12.00    8.40     8.23
second launched chunk                  12.00    8.29     8.12
and four buffer places at four lanes   12.00    8.29     7.62
=====================================  =======  =======  =======

Its counters at four lanes: the assembler still waits 2.4 cycles a chunk for
deltas, and in those waits the engine behind the waiting queue is reading or
comparing (1.9). A launch waits 3.9 cycles a chunk for engines still on the
chunk before, and with two buffer places those walks are held by a full
buffer 1.6 times a chunk. With four places that hold goes (0.1), and what is
left is the walk rate: each engine takes two cycles a row on its single-port
shadow and walks its chunks in order.

We did not keep it. It gains 0.1 cycle at three and four lanes. In synthesis
it adds 125.9 um2 at three lanes, about half of that outline's margin (about
54.4% starting utilization against 54.2%), and the launch logic into the
launched counts and, through ``own_ready``, into the ingress bank counters
came out 60 and 28 ps short before repair. The pipeline model holds one
launched chunk, and even with four places four lanes stay 0.6 cycles above
7. Its benches passed (``tests/inside``, ``tests/extra`` and the planted
faults at 2, 3 and 4 lanes), and the two-lane netlist stayed byte for byte
the same.

The old merge rule's planted fault no longer applied after the early launch
(its hunk on the pending flag predates it). It is rewritten for this
tracker with the same fault: only a launching walk holds a merge back, and
chunks with their merges done are counted.
