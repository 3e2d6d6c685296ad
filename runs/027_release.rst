Release 1.4: the release run
============================

Release 1.4 is commit eaf7931. Its record rows were written by the runs of
``026_credit_clock.rst`` and committed in 1728dae; eaf7931 changes only
``tools/README.rst`` after that.

Build
-----

A fresh clone of eaf7931, with ``build/`` linked to an empty folder and HOME
empty, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release``. It built the
three bases side by side (14:38 to 14:44), then the patched copy and the
three ECOs side by side (14:44 to 14:46). Each base's routed DEF equals
release 1.2's by hash::

  base of wimberley_drr: routed DEF equals release 1.2's (90a3cb4e62726a1689a7f8c84775369b7fae1050568f5398ab0c61f4d79e62a7)

and likewise ab0bdb4fa6df... at three lanes and 6121b7fb4e4a... at four. The
three ECO'd DEFs equal those of the record runs, byte for byte (SHA-256
8395eaf0..., 321430e2... and 15fa2083...), although ``flow/eco.tcl``
gained a new header comment in between.

Then, for each grade in turn, its views, the sign-off with the release bars
and the project's checks:

::

  SIGNOFF PASS wimberley_drr-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS wimberley_drr_lanes3-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL wimberley_drr_lanes4-eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
          fail bench_chunk_cycles: 8.228 (at most 7)

The four-lane grade fails on its throughput goal alone, which
``signoff/pending`` lists. The release bars let no pending row stand, so the
verdict is FAIL where the record run gave OPEN. The ``record`` check passed
on all three configurations (16 of 16 items at four lanes): every figure
equals its row of ``runs/signoff.csv``.

Every project check of every grade passed::

  eco-check-floorplan: pass
  eco-check-clock: pass
  eco-check-clock-faults: pass
  eco-check-views: pass
  bench-inside: pass
  bench-extra: pass
  bench-early: pass
  xcheck: pass
  cull-case: pass
  credit-case: pass
  equivalence-synth: pass
  eco-scan-shift: pass
  eco-budgets: pass

The clock check of each ECO'd layout, SS / TT / FF:

=================================  ======================  ======================  ======================
Figure                             Two lanes               Three lanes             Four lanes
=================================  ======================  ======================  ======================
core_clk insertion                 291.6 / 226.1 /         301.1 / 232.0 /         302.5 / 231.8 /
                                   191.9 ps                194.8 ps                196.8 ps
Skew outside the schedule          21.9 / 19.2 / 18.5 ps   30.3 / 24.2 / 23.2 ps   29.0 / 24.0 / 24.4 ps
Worst issue-loop member            +4.5 / +5.5 / +6.2 ps   +6.1 / +6.7 / +7.2 ps   -2.2 / +4.1 / +5.9 ps
Worst core_clk port register       +12.6 / +10.8 /         -14.4 / -10.3 /         +10.1 / +10.0 /
                                   +10.0 ps                +8.6 ps                 +10.5 ps
Hold buffers, share of cell area   4.09%                   4.16%                   3.92%
=================================  ======================  ======================  ======================

The whole run took 3 h 6 min (11,143 s) and exited 2.
