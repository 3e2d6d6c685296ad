Release 1.2, rebuilt from a clean checkout
==========================================

Commit 6ecc572 was cloned into a folder beside the locked limits, with
``build/`` linked to an empty folder, and built with one command, ``make
signoff THREADS=8 SIGNOFF_ARGS=--release``. The make run laid out the three
grades side by side from committed files (222 s, 219 s and 234 s of stage
time at eight threads each, up to 4.2 GB), then for each grade in turn wrote
its views, ran the sign-off command with the release bars and ran the
project's checks. It started at 04:05 and ended at 05:55 (1 h 51 min), with
exit status 2, since the four-lane grade's release sign-off fails on its
throughput goal, which the release bars do not let stand open. The four-lane
grade was then signed off once more on the same build without the release
bars, to show that its goal is all that is open.

Verdicts
--------

With ``--release``::

  SIGNOFF PASS wimberley_drr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wimberley_drr_lanes3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL wimberley_drr_lanes4 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    fail bench_chunk_cycles: 8.228 (at most 7)

Without, four lanes (``signoff run -j 8 signoff/wimberley_drr_lanes4.toml
--out build/signoff/wimberley_drr_lanes4_plain``)::

  SIGNOFF OPEN wimberley_drr_lanes4 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed in each release run: every figure equals the grade's
row of ``runs/signoff.csv``.

Project checks of the same make run, each grade::

  check-floorplan: pass
  check-clock: pass
  check-views: pass
  xcheck: pass
  bench-inside: pass
  bench-extra: pass
  bench-early: pass
  scan-shift: pass
  budgets: pass

Against the record runs
-----------------------

Each grade's routed DEF (``6_final.def``) has the same SHA-256 as the
record run's layout (``018_closure``). The sign-off reports (``report.json``)
were compared key by key with the record runs': apart from run times, folder
names, the simulator's run time, the GDS file's hash, the release flag, the
record check (not applicable in a run that writes the record) and the
four-lane goal's status (open there, failed under the release bars), every
entry is the same. So every figure of ``018_closure`` and of the README's
targets table stands for this build. The GDS content was not compared
beyond what the sign-off command's DRC and LVS read.

Views
-----

Each grade's views were written in ``build/GRADE/views`` by the make run:
the GDS, the routed and simulation netlists with the scan chain list, SPEF
at SS, TT and FF, the LEF, Liberty for func and shift at SS, TT and FF, and
the resolved SDC of both modes. Each Liberty view is written in a router run
of its own with one corner loaded; the fast views carry the fast corner's
clock-to-output (296 to 309 ps at func FF against 531 to 543 ps at func SS).

Input check tables raised by ``scripts/raise_model_checks.py`` (func / shift)::

  wimberley_drr         SS: 21 / 1,  TT: 32 / 2,  FF: 28 / 2 tables, each by 0.01 ps
  wimberley_drr_lanes3  SS: 17 / 2,  TT: 18 / 1,  FF: 33 / 0 tables, each by 0.01 ps
  wimberley_drr_lanes4  SS: 20 / 0,  TT: 21 / 1,  FF: 22 / 1 tables, each by 0.01 ps

The views check, worst differences of model less block (ps)::

                                  setup   hold    clock-to-output
  wimberley_drr         func SS   +0.01   +4.42   +0.77
  wimberley_drr         func FF   +0.01   +1.88   +0.41
  wimberley_drr         shift SS  -0.00   +0.01   +0.84
  wimberley_drr         shift FF  +0.00   +0.01   +0.48
  wimberley_drr_lanes3  func SS   -0.01   +4.26   +0.76
  wimberley_drr_lanes3  func FF   -0.01   +1.80   +0.42
  wimberley_drr_lanes3  shift SS  -0.01   +0.01   +1.21
  wimberley_drr_lanes3  shift FF  -0.00   +0.01   +0.61
  wimberley_drr_lanes4  func SS   +0.01   +1.50   +0.77
  wimberley_drr_lanes4  func FF   +0.01   +1.81   +0.41
  wimberley_drr_lanes4  shift SS  +0.00   +0.00   +0.66
  wimberley_drr_lanes4  shift FF  +0.01   +0.00   +0.54

The worst hold differences are at loc_token, where the model asks for more
hold than the block needs. Liberty area and leakage at SS: 49,348.2 um2 and
1.755 mW (two lanes), 51,666.0 um2 and 1.889 mW (three lanes), 53,391.8 um2
and 1.877 mW (four lanes).

What was not run
----------------

The release folder ran no CI; ``.ci/run`` was timed on a fresh clone of
the later commit named in the README. The exponent case beside the bench
(``tests/extra``, planted fault ``lane3_exponent_compare``) came after
6ecc572 and changes no design or layout input, so this build did not run
it.
