Release 1.1, rebuilt with the raised views
==========================================

Commit 82ba4fd (the view scripts of ``012_views``) was cloned into a folder
beside the locked limits, with ``build/`` linked to an empty folder, and
built with ``make signoff THREADS=8 SIGNOFF_ARGS=--release``. The one make
run laid out both grades side by side from committed files (synthesis to GDS
in 275 s and 304 s of stage time), then for each grade wrote its views, ran
the sign-off command with the release bars and the project's checks. It
started at 18:41 and ended at 19:51 with exit status 0.

Verdicts
--------

::

  SIGNOFF PASS wimberley_drr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS wimberley_drr_lanes3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project checks of the same run, for each grade::

  check-floorplan: pass
  check-clock: pass
  check-views: pass
  xcheck: pass
  bench-inside: pass
  bench-extra: pass
  scan-shift: pass
  budgets: pass

Views
-----

Input check tables raised by ``scripts/raise_model_checks.py`` in the func
views (the shift views: 1 to 2 tables by 0.01 ps of rounding)::

  wimberley_drr         func SS: 1068 input checks of the block, 11 tables raised, by up to 11.67 ps
  wimberley_drr         func FF: 1068 input checks of the block, 17 tables raised, by up to 5.73 ps
  wimberley_drr_lanes3  func SS: 1068 input checks of the block, 16 tables raised, by up to 10.45 ps
  wimberley_drr_lanes3  func FF: 1068 input checks of the block, 13 tables raised, by up to 6.25 ps

The views check, worst differences of model less block (ps)::

  wimberley_drr         func SS:  setup +0.01, hold +0.01, clock-to-output +0.48
  wimberley_drr         func FF:  setup +0.01, hold +0.01, clock-to-output +0.28
  wimberley_drr         shift SS: setup -0.01, hold -0.00, clock-to-output +0.64
  wimberley_drr         shift FF: setup +0.01, hold -0.00, clock-to-output +0.54
  wimberley_drr_lanes3  func SS:  setup +0.01, hold +0.01, clock-to-output -0.64
  wimberley_drr_lanes3  func FF:  setup +0.01, hold +0.01, clock-to-output +0.25
  wimberley_drr_lanes3  shift SS: setup -0.01, hold +0.01, clock-to-output +0.86
  wimberley_drr_lanes3  shift FF: setup +0.01, hold +0.01, clock-to-output +0.49

Liberty area and leakage at SS: 49,348.2 um2 and 1.860 mW (two lanes),
51,666.0 um2 and 1.780 mW (three lanes).

Against the first release 1.1 run
---------------------------------

The sign-off reports of each grade (``report.json``) were compared key by
key with those of the run at 7bd275c (``011_release``): apart from run
times, folder names, the simulator's run time and the GDS file's hash, every
entry is the same, so every figure of ``011_release`` (verdicts, slacks,
clock, IR drop, power, cells, five worst paths) stands for this build. The
clock check gave the same insertion at SS (324.8 ps and 341.1 ps). The GDS
hashes differ while the routed results agree; the GDS content was not
compared beyond what the sign-off command's DRC and LVS read.

Reproducibility of the three-lane clock tree
--------------------------------------------

The three-lane tree's insertion had moved between earlier layouts (337.8 to
371.4 ps at SS, ``010_grades``). The three-lane grade was laid out again
from commit ba55091, whose layout inputs are those of 82ba4fd, with ``make
layout check-clock GRADE=wimberley_drr_lanes3`` in four more folders of
different path lengths, at 8 threads (two folders), 4 threads and 10
threads. Each gave the same clock check as the release runs: 341.1 ps at SS,
260.2 ps at TT and 218.1 ps at FF, at the same latest pins. So the layout of
one commit repeats across folders and thread counts; the earlier spread came
between layouts of different commits. Nothing else of these layouts was
compared.
