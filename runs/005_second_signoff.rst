Second whole sign-off
=====================

``route-2`` is the layout of commit fa23328: the macro branches found below
the clock muxes by name, and the timing ECO after fill. ``signoff run
signoff/wimberley_drr.toml`` ran on it with the configuration of commit
e7792fd (out folder ``build/signoff/full2``, about 20 minutes on 8 cores).
The project's own checks ran on the same layout.

Verdict lines of the report::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 30 s
  PASS  size         2 of 2 items passed, 35 s
  PASS  structure    6 of 6 items passed, 46 s
  PASS  grid         7 of 7 items passed, 49 s
  PASS  design       14 of 14 items passed, 74 s
  PASS  equiv        6 of 6 items passed, 108 s
  PASS  parasitics   3 of 3 items passed, 182 s
  PASS  electrical   13 of 13 items passed, 183 s
  PASS  slack        36 of 36 items passed, 189 s
  PASS  corners      11 of 11 items passed, 191 s
  PASS  lvs          7 of 7 items passed, 218 s
  PASS  crossings    9 of 9 items passed, 248 s
  PASS  bench        15 of 15 items passed, 436 s
  PASS  macros       11 of 11 items passed, 436 s
  PASS  rtl          6 of 6 items passed, 443 s
  PASS  routing      6 of 6 items passed, 597 s
  PASS  coverage     7 of 7 items passed, 734 s
  PASS  exceptions   3 of 3 items passed, 814 s
  PASS  clocks       13 of 13 items passed, 814 s
  PASS  constrained  19 of 19 items passed, 814 s
  PASS  sdc          23 of 23 items passed, 815 s
  PASS  power        4 of 4 items passed, 834 s
  PASS  gatesim      22 of 22 items passed, 920 s
  PASS  ir           2 of 2 items passed, 947 s
  PASS  drc          3 of 3 items passed, 1058 s
  PASS  mutants      2 of 2 items passed, 1159 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        0 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL wimberley_drr (not signed off): 27 passed; failed: record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed only because ``runs/signoff.csv`` had no row yet. A
second whole run on the same layout with ``--record`` (``build/signoff/full3``)
wrote that file, which the sign-off command generates, and ended::

  SIGNOFF OPEN wimberley_drr (not signed off): 27 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, levels, faults, record
 The goal is open as ``signoff/pending`` states:
the locked 9 cycles is the goal for three lanes, and the block has two.

=====================================  ============  ============
Figure                                 route-1       route-2
=====================================  ============  ============
Setup at SS, func (sign-off)           -12.6 ps      +48.0 ps
Hold at FF, func (sign-off)            +7.2 ps       +7.2 ps
Hold at FF, shift (sign-off)           +1.2 ps       +4.9 ps
Macro clock pins without a clock,      8             0
shift
Gate simulation of the final netlist   1 run fails   22 of 22
Router violations                      0             0
Placed cells                           70,875        70,445
Hold buffers, share of cell area       4.14%         3.94%
IR drop (sign-off)                     not reached   1.29%, 9.0 mV
=====================================  ============  ============

The project's scripts on ``route-2``: the clock check (openroad, extracted,
one corner per session) gives core_clk late insertion of 232, 173 and 142 ps
at SS, TT and FF, skew outside the schedule of 27, 21 and 18 ps, and every
macro within 6.8 ps of its planned offset (the worst is u_ingress_ram at FF).
The scan shift simulation passes all 32 chains of the routed netlist, after
its tracer learned to follow the CKINVDC inverters that repair inserts. The
budget script gives 54.02% starting utilization, 5.36% SLVT and 3.94% hold
buffers.
