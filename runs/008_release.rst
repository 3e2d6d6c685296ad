Release 1.0
===========

Release 1.0 is commit 1e3f9d6. A clean checkout of it, with ``build/``
linked to an empty folder under ``/var/cache``, was rebuilt in three steps on
the same build: ``make signoff THREADS=8`` (synthesis, layout, views, the
whole sign-off and the project's checks, about 38 minutes), then ``signoff
run signoff/wimberley_drr.toml --release -j 8`` (about 18 minutes), then
``make views`` and ``make check-views``. The routed DEF is byte for byte the
one of the closure run (:doc:`007_closure`), and every sign-off figure is
the same. This time the checkout stood where the sign-off finds the lock, so
the lock check ran, and the record check compared the figures with
``runs/signoff.csv`` of the closure run.

Verdict lines of the sign-off in ``make signoff``::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 43 s
  PASS  size         2 of 2 items passed, 48 s
  PASS  structure    6 of 6 items passed, 59 s
  PASS  grid         7 of 7 items passed, 68 s
  PASS  design       14 of 14 items passed, 89 s
  PASS  equiv        6 of 6 items passed, 176 s
  PASS  crossings    9 of 9 items passed, 197 s
  PASS  parasitics   3 of 3 items passed, 224 s
  PASS  electrical   13 of 13 items passed, 225 s
  PASS  slack        36 of 36 items passed, 235 s
  PASS  corners      11 of 11 items passed, 237 s
  PASS  lvs          7 of 7 items passed, 311 s
  PASS  macros       11 of 11 items passed, 584 s
  PASS  coverage     7 of 7 items passed, 653 s
  PASS  bench        16 of 16 items passed, 693 s
  PASS  routing      6 of 6 items passed, 789 s
  PASS  power        4 of 4 items passed, 840 s
  PASS  rtl          6 of 6 items passed, 844 s
  PASS  gatesim      24 of 24 items passed, 1038 s
  PASS  exceptions   3 of 3 items passed, 1068 s
  PASS  constrained  19 of 19 items passed, 1068 s
  PASS  clocks       13 of 13 items passed, 1068 s
  PASS  sdc          23 of 23 items passed, 1069 s
  PASS  ir           2 of 2 items passed, 1072 s
  PASS  drc          3 of 3 items passed, 1224 s
  PASS  mutants      2 of 2 items passed, 1331 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS wimberley_drr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks in the same run::

  project checks:
  check-floorplan: pass
  check-clock: pass
  check-views: pass
  xcheck: pass
  bench-inside: pass
  scan-shift: pass
  budgets: pass

Verdict lines of the run with ``--release``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 29 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  structure    6 of 6 items passed, 47 s
  PASS  grid         7 of 7 items passed, 50 s
  PASS  design       14 of 14 items passed, 78 s
  PASS  crossings    9 of 9 items passed, 111 s
  PASS  equiv        6 of 6 items passed, 173 s
  PASS  parasitics   3 of 3 items passed, 190 s
  PASS  electrical   13 of 13 items passed, 192 s
  PASS  slack        36 of 36 items passed, 198 s
  PASS  corners      11 of 11 items passed, 204 s
  PASS  lvs          7 of 7 items passed, 245 s
  PASS  bench        16 of 16 items passed, 381 s
  PASS  macros       11 of 11 items passed, 426 s
  PASS  power        4 of 4 items passed, 537 s
  PASS  routing      6 of 6 items passed, 674 s
  PASS  rtl          6 of 6 items passed, 721 s
  PASS  coverage     7 of 7 items passed, 725 s
  PASS  ir           2 of 2 items passed, 793 s
  PASS  gatesim      24 of 24 items passed, 869 s
  PASS  exceptions   3 of 3 items passed, 928 s
  PASS  constrained  19 of 19 items passed, 929 s
  PASS  clocks       13 of 13 items passed, 929 s
  PASS  sdc          23 of 23 items passed, 933 s
  PASS  drc          3 of 3 items passed, 1079 s
  PASS  mutants      2 of 2 items passed, 1168 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS wimberley_drr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` then wrote the views below into ``build/views``, and ``make
check-views`` ended with ``views: pass``. The largest difference between a
Liberty model and the block's own port timing was 1.03 ps (clock-to-output
in shift at SS), against the check's 5 ps.

=====================================  ==========
View                                   Size
=====================================  ==========
wimberley_drr.gds                      99.8 MB
wimberley_drr.v                        14.0 MB
wimberley_drr_sim.v                    9.5 MB
wimberley_drr_scan_chains.txt          0.8 MB
wimberley_drr_SS.spef, TT, FF          92.6 MB each
wimberley_drr.lef                      0.2 MB
wimberley_drr_func_SS.lib, TT, FF      2.2 MB each
wimberley_drr_shift_SS.lib, TT, FF     1.6 to 1.7 MB
wimberley_drr_func.sdc                 7 kB
wimberley_drr_shift.sdc                4 kB
=====================================  ==========

``make check-views-faults`` on these views then showed that the planted
setup fault's expected line in ``tests/views/run.sh`` named the value of
run route-2 (330.82 ps, here 335.11 ps): the check failed the fault as it
should, but the test did not recognise the line. The line now matches any
value, and all seven planted faults fail the check on the release views.
Later commits change only documents and that test.
