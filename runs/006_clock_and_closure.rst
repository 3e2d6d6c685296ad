Clock insertion, macro schedule and the retimed flags
=====================================================

Two figures for core_clk insertion stood in the README: 232 ps from the
project's clock check and 330 ps from sign-off. Reading the check showed that
it extracted parasitics and never read the SPEF back, so the timer saw almost
no wire load. The branch trimming after routing (``flow/route_schedule.tcl``)
did the same. With the SPEF read back, the clock check on the routed block of
run ``route-2`` gave::

  core_clk: 15218 registers outside the schedule, mean arrival 329.8 ps, skew 24.2 ps
  FAIL u_outq1 offset -115.6 ps, planned -80.0 within 15 ps
  core_clk insertion 367.3 ps at u_ingress.u_table.g_entry[11].entry_tag[13]$_DFF_P_/CLK
  FAIL core_clk insertion 367.3 ps over 350 ps

The same figures came out with the SPEF that sign-off extracts, so the check
and sign-off now agree. The worst path's clock showed the cause of most of
the insertion: the clock mux drove 27.5 fF, with a 158 ps slew and 99 ps of
delay, because the trimming, misled by the missing load, had moved all ten
macro taps onto the mux's own net::

  11   27.5  158.2   98.6  127.6 ^ u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)

Fixes, each in a script that reruns:

- The trimming, the timing ECO and the clock check write the extracted SPEF
  and read it back, with the platform's cut resistances set first.
- No tap may hang on the mux's net. The mux drives the register tree's root
  and one macro root buffer beside it.
- A branch still late with its fastest last buffer gets a stronger tap.
- The clock check takes insertion over every register and macro clock pin.

Runs ``route-3`` to ``route-5`` took these one at a time. ``route-3`` had the
first two fixes without the macro root, ``route-4`` added the macro root
(commit ab70001, at four layout threads), and ``route-5`` added the stronger
taps and runs at eight threads (commit aac83b1). Figures are from the clock
check and the flow's ECO summary, and for ``route-5`` also from sign-off's
slack, electrical, clocks and routing checks (``build/signoff/r5_timing``).

================================  ============  ============  ============  ============
Figure                            route-2       route-3       route-4       route-5
================================  ============  ============  ============  ============
core_clk insertion, SS            367.3 ps      315.7 ps      319.2 ps      327.3 ps
core_clk mean arrival, SS         329.8 ps      279.8 ps      281.4 ps      285.6 ps
Skew outside the schedule, SS     24.2 ps       31.3 ps       31.1 ps       35.8 ps
Worst macro offset error, SS      35.6 ps       11.9 ps       14.2 ps       4.8 ps
Worst macro offset error, TT      not run       11.4 ps       not run       7.8 ps
Worst macro offset error, FF      not run       9.7 ps        not run       8.6 ps
Setup, func SS (ECO summary)      +47.1 ps      +61.9 ps      +88.9 ps      +73.9 ps
Hold, func FF (ECO summary)       +7.8 ps       +10.0 ps      +10.0 ps      +10.0 ps
Hold, shift FF (ECO summary)      -2.3 ps       +6.3 ps       +5.2 ps       +6.7 ps
Setup, func SS (sign-off)         +48.0 ps      not run       not run       +80.0 ps
Hold, func FF (sign-off)          +7 ps         not run       not run       +8.3 ps
Hold, shift FF (sign-off)         +4.9 ps       not run       not run       +5.9 ps
================================  ============  ============  ============  ============

The route-2 column's clock figures are from the corrected check on that
layout; its slack figures are from :doc:`005_second_signoff`. The hold
margins at FF stayed at least as large as before.

Slot-done flags of the transform
--------------------------------

The sign-off configuration listed ``u_xform.entry_done*`` under
``[[retimed]]``. A run of sign-off's rtl check without that entry on the
layout of ``route-2``, whose RTL already selects the operand by case, still
failed::

  FAIL  rtl          5 of 6 items passed, 272 s
        fail registers: 16 of 16759 registers' next states differ from the RTL: u_xform.entry_done[0][0], ...

So the difference did not come from the x of the old operand fetch. With the
flags declared as a packed array in a copy of the RTL, and the statements
unchanged, the same check passed against the same netlist::

  PASS  rtl          6 of 6 items passed, 123 s

The flags' next-state logic in the synthesized and routed netlists was also
evaluated against the RTL's statements on 200,000 random register states
each, with no difference. The check reads the unpacked array, written by
sixteen processes, as one memory of two 8-bit words with 48 write ports, and
differs from the netlist in that reading. The entry stays with this as its
reason. The equivalence proof of the placed netlist with golden_x free is
EQUIVALENT in 14 s (``tools/logs/equivalence.txt``). The packed copy and the
random evaluation were throwaway work in ``build/`` and are not committed.
