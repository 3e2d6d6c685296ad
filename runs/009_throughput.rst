Throughput of the units outside the lanes
=========================================

Release 1.0 gave one chunk per 12.0 cycles at two lanes, where the lanes
limit. At three and four lanes the workload measured 10.65 and 10.69 cycles,
so the units after the transform, not the lanes, set the pace there, against
a budget of 8 cycles. We counted busy and waiting cycles per resource and per
hand-off (``tests/throughput/wdrr_counters.sv``, bound into the bench and run
by ``make throughput``) over the workload, from the first launch to the last.
The counters reach inside the design, so they are a study, not part of the
bench.

Cause
-----

No port was saturated. The master was idle 5.2 cycles a chunk at three lanes,
each shadow busy 2, the ingress SRAM idle 7.3, and the remote pick sent 5.4
flits a chunk. The time went into one loop through the tracker and the
assembler, which the counters at three lanes show:

- the next chunk's state flit waited 4.7 cycles for the chunk ahead to launch
  and 3.9 more for that chunk's walks to pass its row (the merge rule);
- the walks could not read until the assembler had written the chunk's header,
  and then read at most one row ahead of it, since an engine asked for a row
  only while its queue took the delta at once. The assembler waited 4.2
  cycles a chunk in its delta phase for deltas;
- the launch waited 1.9 cycles a chunk for the assembler to finish the chunk
  before, and 1.7 for engines whose last delta still sat in their register.

So one chunk's walks, the next chunk's merge and the next launch ran one
after another, with the assembler in the middle of the loop. The rising-row
stream of DR-14 is the same loop in its worst order: each merge lies ahead of
the walk before it.

Fix
---

The plan's State tracker section has the new launch and hand-off. A chunk
launches, which starts its walks, once its merges are done and its engines
are free. It then waits for the assembler with the mask, full bits and delta
counts of its launch. Each engine reads ahead into a delta buffer of
``DELTA_DEPTH`` flits and is free two cycles after its last compare, while its
last flits wait. The merge rule, the master port order and both single-cycle
loops are unchanged, and no path from one macro's read data to another
macro's write port was added: the buffer is loaded from the master's read
data, as the delta register was.

We tried the steps one at a time on the RTL (every bench run passing at each
step unless stated):

==========================================================  ============  ============
Change                                                      3 lanes       4 lanes
==========================================================  ============  ============
release 1.0                                                 10.65         10.69
walks read when their register is free, not at the header   9.90          9.87
and the launch no longer waits for the assembler            9.49          9.47
and a buffer of two flits per engine                        8.84          8.80
same with four flits                                        8.65          8.61
launch also in the merge's write cycle                      bench fails   bench fails
==========================================================  ============  ============

The last row launched a walk in the cycle in which a merge still wrote its
row, so the walk missed the row's flag, and the bench failed at once. Four
places gave 0.2 cycles more than two for twice the flops, so the buffer has
two places above two lanes. At two lanes the lanes leave 12 cycles, and one
place keeps the two-lane netlist within its frozen outline.

Figures after the fix
---------------------

Workload, seed 1, at the commit that carries this record (``make
throughput``):

===================================================  =======  =======  =======
Counter (cycles per chunk)                           before   after    after
                                                     3 lanes  3 lanes  4 lanes
===================================================  =======  =======  =======
chunk_cycles                                         10.65    8.84     8.80
master: merge read and write                         2.00     2.00     2.00
master: walk reads                                   3.97     3.97     3.97
master: idle                                         5.22     3.42     3.38
state flit held by the merge rule                    3.94     3.41     3.41
state flit held for the launch ahead                 4.68     3.42     3.38
assembler: waiting for a delta                       4.21     2.67     2.67
===================================================  =======  =======  =======

At four lanes 8.80 cycles is above the 8-cycle budget of the units outside
the lanes, and 7 is further off. What is left is the merge loop itself: a
merge waits for the earlier walks to pass its row (3.4 cycles a chunk), and
the next launch waits for that merge (2 cycles, then one more for its write).
Breaking it would need a walk that starts before its own chunk's merge and
stops in front of the pending row, which changes the tracker's search and
flag handling. That stays open, with the four-lane figure listed in the
README. Three lanes meet their goal of 9 cycles with 0.16 to spare, and two
lanes stay at 12.0.

Not run here: the netlists of the three-lane and four-lane builds (the
four-lane figure is RTL simulation alone, as the plan asks).
