Port paths: loc_ready and loc_token
===================================

The worst setup path of the three-lane grade in the release 1.1 sign-off
(+25.2 ps at SS) ran from input port loc_ready through an AND3 and a chain of
six full adders to ``u_retire.owed[0][5]``, the local die's owed count, and
the next four worst paths also started at loc_ready. loc_token took the same
chain. Both ports have an input delay of 450 ps, so the logic behind them has
about half the cycle, and less on a larger die. This run moved the
arithmetic ahead of the ports, so that they only select, and listed every
input port's worst path before and after.

Cause and fix
-------------

The retire window counted the local die's owed and pending chunks as
``owed - accepted + head_issue`` and ``pending + accepted - clearing``, where
head_issue is loc_valid, loc_ready and a header, and accepted is loc_token
unless nothing is owed. The port bits were carry inputs of the adders. The
output queue also added its capture, which follows read_ready (loc_ready on
queue 0), into its read pointer, and chose its free count from it.

The fix took three commits, each laid out at three lanes:

1. ``5267ea6``: the retire window forms the owed count for one more, one
   less and no change, and the pending count for a token taken or not; the
   queue forms pointer and free count for both values of read_ready. The
   adders left the port paths, but synthesis merged the header issue and the
   token check into the choice: loc_ready stayed five logic levels from
   ``u_retire.owed[0][4]`` (+32.3 ps routed).
2. ``28d8b0c``: the retire window takes loc_ready itself with the header
   offered on the port (loc_valid and a header, from flops) and selects among
   four values by loc_ready and loc_token; issue_ctrl forms the local take and
   the queue's read_ready for both values of loc_ready. loc_ready's slack rose
   to +52.7 ps, but it was still six logic levels from the local queue's free
   count, since synthesis builds the logic of a design this size without its
   late forms and merges choices written in the RTL.
3. ``8905e1e``: the values that the ports choose between are kept as nets.
   Only the selects follow the ports now.

Every RTL change was proved equal to the version before it, unit by unit
(below), so the ports behave as before, cycle for cycle.

Input ports, three lanes
------------------------

``make port-paths GRADE=wimberley_drr_lanes3`` (``scripts/port_paths.tcl``)
on the routed database, with the SS libraries, the functional constraints,
propagated clocks and parasitics extracted afresh. Logic counts the cells
between port and register that are not buffers or inverters, the register's
own enable choice included. Before is commit 31b254d, after is 8905e1e, both
laid out with ``make layout LAYOUT_THREADS=4 THREADS=4``.

============  =========  ======================  ======================  ===========================================
Port          Check      Before: logic, buffers  After: logic, buffers   Worst endpoint after
                         and inverters, slack    and inverters, slack
============  =========  ======================  ======================  ===========================================
loc_ready     setup      8, 3, +30.2 ps          2, 6, +52.0 ps          ``u_issue.loc_data[96]``
loc_token     setup      8, 3, +68.3 ps          4, 5, +39.9 ps          ``u_retire.owed[0][5]``
cmd_valid     setup      3, 5, +179.9 ps         2, 5, +82.6 ps          enable of a skid entry's clock gate
cmd_data      setup      1, 6, +177.7 ps         1, 7, +166.9 ps         ``u_ingress.event_bits[9]``
d2d_credit    setup      1, 3, +138.2 ps         1, 3, +134.9 ps         ``u_link.credit_in[1]``
d2d_token     setup      1, 3, +140.3 ps         1, 3, +134.7 ps         ``u_link.token_in[2]``
die_id        max delay  5, 4, +252.7 ps         6, 6, +266.9 ps         ``u_link.g_queue[2].u_credit.count_gray[4]``
core_rst_n    max delay  1, 2, +221.6 ps         1, 2, +207.9 ps         loc_valid (output gate)
d2d_rst_n     max delay  1, 1, +224.0 ps         1, 1, +200.1 ps         d2d_valid (output gate)
scan_in       max delay  0, 8, +549.8 ps         0, 8, +552.2 ps         a scan flop's SI
============  =========  ======================  ======================  ===========================================

scan_mode and scan_en are constant in the functional mode and have no timed
path there. Before the change the loc_ready path was AND3, six full adders
and a NOR2; after it, an AND-OR and the register's choice. loc_token's path
is an AND2, two AND-ORs and an AND2 now, with no adder.

The other ports need no change. cmd_data and the d2d ports are registered at
once (one gate, the register's reset or enable), cmd_valid is two levels
into the skid buffer, and the reset pins gate the handshake outputs. die_id
reaches the d2d credit and token counters through five or six levels, but it
is a strap that does not change while the logic runs, and its paths are only
bounded (800 ps from the pin, +267 ps); registering it would add flops and
make the equivalence with the old RTL hold only for a constant die_id.

At two lanes, after the change only (8905e1e, routed, same script): loc_ready
has three logic levels (OA211, AND2 and the register's AND-OR) at +110.7 ps,
and loc_token five (NOR2, AND2, AO21, AO332, AO32, no adder) at +148.6 ps,
into ``u_retire.owed[0][5]``. Synthesis still folds part of the choice's
decode into gates of its own there, but no adder follows either port. The
other ports read as at three lanes: cmd_valid 2 levels (+115.9 ps), cmd_data,
d2d_credit and d2d_token 1 (+163.5, +127.5, +127.0 ps), die_id 4 (bounded,
+286.3 ps).

Worst paths
-----------

From the flow's final report (``6_final_summary.txt``) and the port script on
the same routed databases, SS:

=============  ===============================  ==============================================  ===============
Grade          Before                           After                                           Routed cells
=============  ===============================  ==============================================  ===============
three lanes    +25.1 ps in the final report,    +44.6 ps in the final report, +39.9 ps from     79,642 / 79,709
               +30.2 ps from loc_ready by the   loc_token by the port script
               port script
two lanes      +61.7 ps (release 1.1            +80.5 ps, inside the projection's reciprocal    70,971 / 71,748
               sign-off)                        (both reports)
=============  ===============================  ==============================================  ===============

The two-lane grade was only placed globally before the change, for its
utilization, so its before figure is the release 1.1 sign-off's.

Starting utilization
--------------------

The floorplan check (``make check-floorplan``) on each netlist:

==================  =========================  =========================
Grade               Before (31b254d)           After (8905e1e)
==================  =========================  =========================
two lanes           54.21% (9,224.9 um2)       54.30% (9,266.2 um2)
three lanes         54.00% (10,273.7 um2)      54.09% (10,314.1 um2)
==================  =========================  =========================

The change costs about 40 um2 of cells. Both grades stay within 54% +-0.5%
of their frozen outlines.

Proofs and benches
------------------

- Old against new RTL, unit by unit, with Yosys (``equiv_make``,
  ``equiv_simple``, ``equiv_induct``) in a folder outside the repository:
  retire_window (532 of 532 equivalences proven), issue_ctrl (2,220 of
  2,220) and out_queue with its SRAM cut at the pins (1,158 of 1,158). The
  interface change was covered by taking the old header issue as loc_ready
  and the header offered. Planted faults in each new unit were found (6, 1
  and 6 unproven).
- Old RTL of 31b254d against the new placed three-lane netlist, the whole
  block, by the equivalence check with the project's job file: equivalent.
  The same against a copy of the old RTL with a fault in the retire window:
  not equivalent.
- ``make equivalence`` for both grades (the placed netlist against the RTL):
  equivalent.
- ``signoff run -j 4 ... --only lock,design,bench`` for both grades: lock,
  design and bench pass (16 of 16 bench items), SIGNOFF PARTIAL as expected;
  bench_chunk_cycles 11.998 and 8.84, as at release 1.1.
- ``make bench-inside`` and ``make bench-extra`` for both grades: pass.

Hold at the ports
-----------------

Hold repair at FF (the ports' minimum input delay is 0 ps) put buffers on
the ports' trunks, which cost setup. The shorter logic behind the ports is
the likely cause, but the database before the change was overwritten (below)
before its hold buffers were read. On the routed three-lane layout
loc_token passes three hold buffers (hold13517, hold14937, hold10407: 124 ps
at SS) before its AND2, so its setup slack fell from +68.3 to +39.9 ps although its logic fell
from eight levels to four. loc_ready passes one (hold13518, 41 ps), then its
AND-OR, and then a buffer tree of 184 ps to about 512 enables of the port
register and the queue's output register::

  450.0  770.4 v input external delay
    1.6  772.0 v loc_ready (in)
   40.8  812.8 v hold13518/Y (BUFx4_ASAP7_75t_R)
   52.6  865.4 v input306/Y (BUFx2_ASAP7_75t_R)
   36.5  901.9 v remap7892/Y (AO21x1_ASAP7_75t_SL)
   ...   buffers to 512 enables
   65.1 1151.3 ^ _098238_/Y (AO32x1_ASAP7_75t_R)
         52.0    slack (MET)

Hold buffers on a shared trunk rather than on the short branches are a
matter for the layout's repair, not the RTL, and were left as they are.

Not checked
-----------

The whole sign-off, the views and the clock targets were not run on the new
layouts. The views' raised input checks of loc_ready and loc_token
(``012_views``) came from the full adders' arcs, which no longer follow the
ports, so the raise may now be smaller; that was not measured. The placed
three-lane database of the last change showed -88.0 ps at placement (from
the assembler into queue 3's write data), where the earlier layouts showed
+52.7, +39.2 and +10.3 ps; the routed layout meets with +44.6 ps.

Three floorplan checks called without LAYOUT_THREADS placed layouts again at
the default 8 threads: the three-lane layout before the change (its figures
above were read before that), and both grades after the last change. Both
grades were then laid out again at 4 threads from the same netlists, and
repeated every figure above (final reports and port script). The
equivalence checks were run again on those placed netlists.
