Closure run
===========

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean checkout of
commit c478ab6, with ``build/`` linked to an empty folder under
``/var/cache``, so that synthesis, every layout stage, the views, the
sign-off and the project's checks were all rebuilt from committed files
(about 38 minutes on 15 cores). The sign-off wrote ``runs/signoff.csv`` in
the same run. The checkout stood outside the project's usual folder, so the
sign-off found no lock to compare and the lock check was not applicable
there. The layout came out with the same sign-off figures as run
``route-5`` of :doc:`006_clock_and_closure`.

Verdict lines of the report::

  N/A   lock         (no lock beside this checkout; the line is shortened here)
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 46 s
  PASS  size         2 of 2 items passed, 51 s
  PASS  structure    6 of 6 items passed, 58 s
  PASS  grid         7 of 7 items passed, 67 s
  PASS  design       14 of 14 items passed, 77 s
  PASS  equiv        6 of 6 items passed, 216 s
  PASS  lvs          7 of 7 items passed, 224 s
  PASS  electrical   13 of 13 items passed, 235 s
  PASS  parasitics   3 of 3 items passed, 236 s
  PASS  slack        36 of 36 items passed, 245 s
  PASS  corners      11 of 11 items passed, 248 s
  PASS  crossings    9 of 9 items passed, 409 s
  PASS  rtl          6 of 6 items passed, 418 s
  PASS  macros       11 of 11 items passed, 492 s
  PASS  bench        16 of 16 items passed, 641 s
  PASS  routing      6 of 6 items passed, 777 s
  PASS  coverage     7 of 7 items passed, 796 s
  PASS  power        4 of 4 items passed, 934 s
  PASS  gatesim      24 of 24 items passed, 1133 s
  PASS  exceptions   3 of 3 items passed, 1175 s
  PASS  clocks       13 of 13 items passed, 1175 s
  PASS  constrained  19 of 19 items passed, 1176 s
  PASS  sdc          23 of 23 items passed, 1176 s
  PASS  ir           2 of 2 items passed, 1232 s
  PASS  drc          3 of 3 items passed, 1334 s
  PASS  mutants      2 of 2 items passed, 1452 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS wimberley_drr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout, as ``make signoff`` lists
them::

  project checks:
  check-floorplan: pass
  check-clock: pass
  check-views: pass
  xcheck: pass
  bench-inside: pass
  scan-shift: pass
  budgets: pass

Lines from the clock check and the budgets::

  core_clk insertion 324.0 ps at u_xform.g_lane[1].u_lane.u_add.out_tag[6]$_DFF_P_/CLK, over 16402 register and macro clock pins
  core_clk: 15218 registers outside the schedule, mean arrival 284.1 ps, skew 33.5 ps
  u_outq2          planned  -48.0  achieved  -54.4 ps
  Starting utilization              54% +-0.5     54.02%               pass
  SLVT share of cells               at most 28%   5.37% of 70,202      pass
  Hold buffers, share of cell area  under 8%      3.74% (5,298 cells)  pass

The README's targets table is filled from this run. Sign-off's mutant check
still counts mutants 26 and 105 as survivors (96.7% and 95%), since the
checks that kill them read probes inside the design and run only in ``make
bench-inside``.
