Release 1.3: the make run, the record runs and CI
=================================================

Commit 34a068f held every layout input of release 1.3 when this run began (a60fe45 later changed the spare flops). A fresh clone of it
was built with ``build/`` linked to an empty folder and HOME empty, by
``make signoff THREADS=8 SIGNOFF_ARGS=--release``:

- 21:07 to 21:14: the three bases laid out side by side. Each routed DEF
  equals release 1.2's by hash::

    base of wimberley_drr: routed DEF equals release 1.2's (90a3cb4e6272...)
    base of wimberley_drr_lanes3: routed DEF equals release 1.2's (ab0bdb4fa6df...)
    base of wimberley_drr_lanes4: routed DEF equals release 1.2's (6121b7fb4e4a...)

- 21:14 to 21:16: the patched copy and the three ECOs. Their cells, nets
  and hold figures equal those of the same commit's ECOs in the working
  tree (``runs/022_eco_hold.rst``).
- 21:16 to 21:44: the two-lane ECO'd grade's views, then its sign-off with
  the release bars. Every check passed but one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for wimberley_drr-eco1: run once with --record, and commit it
    SIGNOFF FAIL wimberley_drr-eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

  The release bars compare a run's main figures with the committed record
  rows, and the ECO configurations had none. That was a missing step of the
  plan, not of the layout.
- 21:44 to 21:54: the two-lane project checks, all passing: floorplan, clock
  targets, views, bench with probes, checks beside the bench, early launch,
  four-state start, cull case, equivalence of the patched netlist, scan
  shift and budgets.

The run was then stopped, since the three- and four-lane sign-offs would
fail the same way, and the same clone's build served the record runs and the
other grades' checks.

Record runs
-----------

On the clone's build, one at a time, ``signoff run -j 8
signoff/GRADE-eco1.toml --record --out build/signoff_record/GRADE-eco1``:

==============================  =====================================================
Configuration                   Verdict
==============================  =====================================================
``wimberley_drr-eco1``          SIGNOFF PASS: 29 passed (1,645 s)
``wimberley_drr_lanes3-eco1``   SIGNOFF FAIL: 28 passed; failed: clocks
``wimberley_drr_lanes4-eco1``   not run
==============================  =====================================================

The three-lane failure::

  fail slew/func/TT: 107.78 ps (at most 60), spare38_flop/CLK; 8 of 18225 pins over

The ECO's leaf rule (``runs/022_eco_hold.rst``, version 2) had hung
spare38_flop on a clock leaf 151 um from its buffer, and the long wire
slowed every sink of that leaf. The earlier partial runs had judged slack,
not clocks, so they did not show it. Commit a60fe45 adds a spare flop only
where a leaf without gates lies within 32.4 um. On its layouts ``signoff run
--only parasitics,slack,clocks,frozen`` passed on all three grades (clocks
13 of 13), ``--only ir`` passed (1.29 / 1.57 / 1.84%), hold at FF stayed at
10.5 / 10.6 / 10.9 ps in both modes, core_clk insertion at SS returned to
291.6 / 301.1 / 302.5 ps (300.2 / 332.0 / 302.5 at 34a068f), and the
floorplan, clock, scan-shift and budget checks passed. The four-lane record
run was dropped, and the record rows of 34a068f are not committed, since the
layouts changed.

Beside them, at four threads, the three- and four-lane views and project
checks, each make target as ``make eco-signoff-grade`` runs them after its
sign-off:

=======================  ============  ============
Check                    Three lanes   Four lanes
=======================  ============  ============
views                    written       written
floorplan                pass          pass
clock targets            pass          pass
views check              pass          pass
bench with probes        pass          pass
checks beside the bench  pass          pass
early launch             pass          pass
four-state start         pass          pass
cull case                pass          pass
patched netlist equiv.   pass          pass
scan shift               pass          pass
budgets                  pass          pass
=======================  ============  ============

The floorplan check printed the nearest spare cell 0.108 um from the
keep-out in every grade, with no cell, pin or signal wire inside it.

Cull faults
-----------

``make eco-function-part ECO_PART=cull-faults`` on the final patch: the two-
and four-lane runs caught all four planted faults (the cull dropped, a
positive hi_3 culled, row 2 ahead of row 1, row 2 ahead of a NaN near
plane), each by the cull case's model and window checks and by the patched
bench's runs, and the case's own checks failed as they should on their bad
inputs. The three-lane run, at two threads in the working tree, gave the
same::

  cull_dropped: caught by the cull case's checks: model window link; by the testbench's runs: directed seed 1, random seed 1, ...
  cull_near_nan: caught by the cull case's checks: model window; by the testbench's runs: directed seed 1 ...
  cull_positive: caught by the cull case's checks: model window; by the testbench's runs: directed seed 1, random seed 1, ...
  cull_row_order: caught by the cull case's checks: model window; by the testbench's runs: directed seed 1, random seed 1, ...
  cull case faults: pass

CI
--

``.ci/run`` on a fresh clone of 8b5d0ac, with HOME empty: 63 steps of 63
passed in 1,276 s (21.3 minutes). Three ECO runs at two threads ran beside
its first five minutes. The patched copy's function sign-offs took 522 /
548 / 598 s, the frozen bench with planted faults 266 / 344 / 372 s.

Not run
-------

Whole sign-offs of the a60fe45 layouts with ``--record``, their rows in
``runs/signoff.csv``, and then the clean ``make signoff THREADS=8
SIGNOFF_ARGS=--release``, which takes about 2 h 10 min on this machine (8
minutes of layouts and ECOs, then about 40 minutes a grade for views,
sign-off and checks). The views, the checks beside the patched bench and the
netlist equivalence were run on 34a068f's layouts, not on a60fe45's; those
of the function do not depend on the layout. No ECO'd grade is signed off.
