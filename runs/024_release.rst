Release 1.3: the record runs and the release run
================================================

Build
-----

A fresh clone of ce07634, with ``build/`` linked to an empty folder and HOME
empty, built the three bases side by side (``make layouts THREADS=8``,
00:14 to 00:20), then the patched copy and the three ECOs side by side
(``make eco-source``, ``make eco GRADE=...``, 00:20 to 00:21). Each base's
routed DEF equals release 1.2's by hash (``eco/base.sha256``)::

  base of wimberley_drr: routed DEF equals release 1.2's (90a3cb4e62726a1689a7f8c84775369b7fae1050568f5398ab0c61f4d79e62a7)

and likewise ab0bdb4fa6df... at three lanes and 6121b7fb4e4a... at four. The
three ECO'd DEFs equal those of a60fe45 built in the working tree, byte for
byte.

Record runs
-----------

On that build, one at a time, ``signoff run -j 8 signoff/GRADE-eco1.toml
--record --out build/signoff_record/GRADE-eco1``:

==============================  =====================================================  ========  ========
Configuration                   Verdict                                                Time      Peak RSS
==============================  =====================================================  ========  ========
``wimberley_drr-eco1``          SIGNOFF PASS: 29 passed                                25.2 min  9.7 GB
``wimberley_drr_lanes3-eco1``   SIGNOFF PASS: 29 passed                                26.9 min  11.7 GB
``wimberley_drr_lanes4-eco1``   SIGNOFF FAIL: 27 passed; failed: electrical;           29.6 min  14.5 GB
                                open: goals
==============================  =====================================================  ========  ========

Peak RSS is that of the largest single process, not the sum. The
four-lane ECO'd grade had never had a whole sign-off before this run. Every
check but two passed on it, DRC, LVS, equivalence, routing, IR and the
frozen check among them; goals stayed open on the throughput figure listed
in ``signoff/pending``, and electrical failed::

  FAIL  electrical   11 of 13 items passed, 390 s
          fail slew/func/SS: 3 pins over; worst u_project.u_reciprocal.g_stage[8].tag_held[67]$_DFF_P_/SI 0.3839 ns (at most 0.32), _081717_/A 0.3811 ns (at most 0.32)
          fail slew/shift/SS: 3 pins over; worst ...

The three pins are one net, net1470: a HB1xp67 repair buffer of the base at
(111.0, 107.9) um drives an INVx11 beside it and, since the ECO, the SI pin of
the cull's last reciprocal tag flop at (166.0, 161.1) um: 77 um apart, and
108 um of routed wire.
At four lanes the core chains had 32 free places for 17 cull flops and the
spares, so the later cull flops joined chains far from them (stage 8 added
139.4 um of shift wire), and this one took the SI net of a flop whose
output the base had buffered with the smallest buffer. The partial sign-offs
of a60fe45 had judged slack, clocks, IR and frozen, not electrical.

The fix (585966b) is at the ECO's last step (``flow/eco_hold.tcl``): on each
round's extracted parasitics it reads the slew limits at the slow corner in
both modes, and a net over a limit that carries loads of the ECO gets those
loads behind one BUFx4 beside the net's driver. Clock nets, and nets
without the ECO's loads, are only reported. ``flow/eco_timing.tcl``, which
the base's final step also runs, stays as release 1.2 froze it. The ECOs of
all three grades were run again on the same build:

- two and three lanes: no net over a limit, and the ECO'd DEFs equal the
  earlier ones byte for byte (8df21ebc... and 6b03bfea...), so their record
  runs stand for 585966b;
- four lanes::

    slew func: u_project.u_reciprocal.g_stage[8].tag_held[67]$_DFF_P_/SI on net net1470 over its limit at slow
    ECO paths, round 1: 4909 pins, 80 ends under 14.0 ps, 1 nets over a slew limit
    slew: 1 load(s) of the ECO on net net1470 behind buffer slew19292
    ECO paths, round 2: 5080 pins, 0 ends under 14.0 ps, 0 nets over a slew limit
    ECO paths: hold buffers added 40, slew buffers added 1, nets rerouted 82, 0 ends under 14.0 ps, 0 nets over a slew limit

  724 cells added (723 before), 428 nets rerouted (427).

The four-lane record run was made again on the fixed layout
(``--out build/signoff_record2/...``), 29.5 min::

  PASS  electrical   13 of 13 items passed, 296 s
  SIGNOFF OPEN wimberley_drr_lanes4-eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The worst slew at SS is now 292 ps against 320, on a clock gate's SE pin of
the base. A first attempt at the same fix inside ``flow/eco_timing.tcl``
was dropped before any sign-off read it, since that file belongs to the
frozen base flow; a record run started on its layout was stopped when the
layout was rebuilt under it. Commit 011ed41 holds the three
configurations' rows in ``runs/signoff.csv``.

Release run
-----------

A fresh clone of 011ed41 (the rows' commit), with ``build/`` linked to an
empty folder and HOME empty, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` from 02:27 to 04:19 (1 h 52 min, largest process
12.2 GB), and exited 2:

- 02:27 to 02:33: the three bases laid out side by side, each routed DEF
  equal to release 1.2's by hash;
- 02:33 to 02:35: the patched copy and the three ECOs. The ECO'd DEFs equal
  those of the record runs byte for byte (8df21ebc..., 6b03bfea...,
  dc6c99e4...);
- then for each grade in turn its views, the sign-off with the release bars
  and the project's checks (33 / 35 / 36 minutes)::

    SIGNOFF PASS wimberley_drr-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wimberley_drr_lanes3-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL wimberley_drr_lanes4-eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
            fail bench_chunk_cycles: 8.228 (at most 7) [open: 8.23 cycles a chunk on the workload against the four-lane goal of 7.0, ...]

  The ``record`` check, which had failed the release run of 34a068f, passed
  on all three. The four-lane FAIL is its listed throughput goal alone.

The project checks of the same run, each grade as ``make eco-signoff-grade``
prints them:

=======================  ==========  ============  ===========
Check                    Two lanes   Three lanes   Four lanes
=======================  ==========  ============  ===========
eco-check-floorplan      pass        pass          pass
eco-check-clock          pass        pass          pass
eco-check-views          pass        pass          pass
bench-inside             pass        pass          pass
bench-extra              pass        pass          pass
bench-early              pass        pass          pass
xcheck                   pass        pass          pass
cull-case                pass        pass          pass
equivalence-synth        pass        pass          pass
eco-scan-shift           pass        pass          pass
eco-budgets              pass        pass          pass
=======================  ==========  ============  ===========

The floorplan check printed the nearest spare cell 0.108 um from the
keep-out in every grade. Figures of that run, from each configuration's
report (``build/signoff/GRADE-eco1/report.json``) and the clock check and
budgets:

=======================================  ==========  ==========  ==========
Figure                                   Two lanes   Three       Four
=======================================  ==========  ==========  ==========
Setup, func, SS (ps)                     +90.2       +46.0       +57.9
Hold, func, FF (ps)                      +10.5       +10.6       +10.9
Hold, shift, FF (ps)                     +10.5       +10.6       +10.9
Static IR drop                           1.29%       1.57%       1.84%
core_clk insertion at SS (clock check)   291.6 ps    301.1 ps    302.5 ps
Skew outside the schedule, SS            21.9 ps     30.3 ps     29.0 ps
Placed standard cells                    72,365      81,813      87,578
Cells added / removed / moved            718/1/0     789/2/0     724/2/0
Nets rerouted                            542         545         428
=======================================  ==========  ==========  ==========

Hold at FF equals the bases' own (10.511 / 10.632 / 10.905 ps in the
report). The record runs and the release run read the same layouts, so
their figures are the same.

CI
--

``.ci/run`` on a fresh clone of 011ed41, with HOME empty, after the release
run had ended and with nothing else running: 63 steps of 63 passed in
1,296 s (21.6 minutes)::

  63 passed, 0 failed in 1296 s

The patched copy's function sign-off of the four-lane grade took 648 s.
