Credits at the link's rise, and the skew schedule judged flop by flop
=====================================================================

Two faults of release 1.3, one in the RTL and one in the clock check, mended
in one layout of each grade: release 1.4, the ECO of release 1.3 with a
second patch.

Credits at the rise of d2d_link_up
----------------------------------

The interface gives that credits and tokens arriving while d2d_link_up is
low are ignored. In release 1.3 the port registers of d2d_credit and
d2d_token loaded in every cycle outside reset, and the Gray counters took a
registered bit whenever the link-state register was high. Both registers
load at the same edge, so a bit on the pins at the edge where d2d_link_up
rises was counted one edge later. An adapter that held a credit line high
through the down time and then announced C credits got C + 1 flits.

The mend (``eco/credit.patch``) ANDs each bit with the link-state register
before the port register, so the bit is taken only when d2d_link_up was high
at the sampling edge. Tokens take the same path. A token at the rise would
be dropped anyway, since no chunk is owed then, so the token half of the
mend changes nothing that the ports show.

The credit case (``tests/credit``, in the patch) holds the credit and token
lines of one remote die high while the link is down, gives C single credit
pulses after each rise and sends one chunk of 40 draw flits to that die. It
makes twelve runs per grade (every die_id with every remote queue), each
through power-up with both resets at their minimum length, a d2d reset
alone, a core reset alone and both resets, the later three in mid-traffic,
with C from 2 to 9. It was written from the interface specification, not
from the RTL.

=====================================  ============================================
Run                                    Result
=====================================  ============================================
credit case, mended copy, 2 / 3 / 4    pass on every grade, 48 phases of 48 with
lanes                                  exactly C flits
fault mode, 2 lanes                    ``credit_unqualified`` (the RTL of release
                                       1.3): 12 of 12 runs fail, 48 phases with
                                       C + 1 flits, first "die 1 got 3 flits after
                                       the rise of d2d_link_up with 2 credits
                                       (power-up)"
the case run directly on a copy with   ``credit case: fail``, exit 1
the fault applied
=====================================  ============================================

The testbench's twelve runs all pass on the unmended RTL, since its adapter
announces credits only once it sees the link up. The cull case's fault mode
took every patch in ``eco/faults``, and would have reported the new credit
fault as a survivor, so it now takes only the ``cull_*`` patches. It was run
again on the two-lane copy and caught all four cull faults.

The ECO of each grade now carries both patches. In the base each of the
eight port registers takes its D from an AND with the reset and two or
three hold buffers behind the input buffer. The new D function shares no
net with that chain past the input buffer, so the ECO removes the chain,
and its hold step buffers the new ends again. From the ECO summaries:

=========================================  ==========  ==========  ==========
Item                                       Two lanes   Three       Four
=========================================  ==========  ==========  ==========
Changed registers                          10          10          10
Added flops (the cull's)                   17          17          17
New logic cells                            41          47          46
Gates removed                              29          29          28
Cells added (ECO's count)                  618         687         665
Nets rerouted (ECO's count)                310         353         274
=========================================  ==========  ==========  ==========

Release 1.3's ECO removed 1, 2 and 2 gates. The sign-off's frozen check
first failed on the new ones, as the configurations allowed only the cull's::

  FAIL  frozen       6 of 7 items passed, 114 s
          fail placement: 28 changes: _066512_ (removed), _088069_ (removed), ...

The configurations now list every removed gate by name, and the plan's goal
for removed cells is 40 (``doc/plan.rst``, Credits at the link's rise).

The clock check's flop groups
-----------------------------

The plan's skew schedule gives the issue-loop flops and the port registers
an offset of 0 at every corner and takes both groups out of the 80 ps skew
figure. The clock check held each group by its mean alone, so one late
member could pass unseen. It now holds every member to the planned offset
within 15 ps at each corner, and the worst member gives the figure.

A planted fault (``tests/clock/plant.tcl``, ``issue_member_late``) clocks
one issue-loop flop of the two-lane base through two buffers. At SS::

  mean-only check:  issue loop  planned +0.0  achieved +5.6 ps (members 31, from +2.7 to +54.3)
                    exit 0
  member check:     FAIL core_clk issue loop member u_issue.credit[1][0]$_DFF_P_/CLK offset +54.3 ps,
                    planned +0.0 within 15 ps (1 of 31 members off plan)

The insertion stays at 342.0 ps, under its limit, so only the member check
catches it. A first version with six buffers moved the member by 145 ps,
which the insertion limit also caught, so it was cut to two.

All three rebuilt bases and all three ECO'd layouts pass the member check at
SS, TT and FF. Worst member of each group, ECO'd layouts, SS / TT / FF (ps):

==========================  ====================  ====================  ====================
Group                       Two lanes             Three lanes           Four lanes
==========================  ====================  ====================  ====================
issue loop, core_clk        +4.5 / +5.5 / +6.2    +6.1 / +6.7 / +7.2    -2.2 / +4.1 / +5.9
port registers, core_clk    +12.6 / +10.8 /       -14.4 / -10.3 /       +10.1 / +10.0 /
                            +10.0                 +8.6                  +10.5
port registers, d2d_clk     -2.9 / -2.0 / -2.0    -1.4 / -1.1 / -1.0    -2.4 / -2.7 / -3.0
==========================  ====================  ====================  ====================

The three-lane port registers pass with 0.6 ps to spare at SS, at
``u_link.u_fifo.g_entry[7].word[256]``, a FIFO word that the d2d output
reads. The base has the same figure (-14.3 ps), so the ECO did not cause it.

Record runs
-----------

On the build of commit d6be8a3 in the working tree (bases rebuilt, each
routed DEF equal to release 1.2's by hash, and the ECOs with both patches),
``signoff run -j 8 signoff/GRADE-eco1.toml --record``, one configuration at a
time, wrote the three rows of ``runs/signoff.csv``::

  SIGNOFF PASS wimberley_drr-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wimberley_drr_lanes3-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN wimberley_drr_lanes4-eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The open goal is the four-lane throughput, 8.228 cycles a chunk against 7,
as in every release since 1.2. The runs took 1,402, 1,500 and 1,772 s.

=================================  ======================  ======================  ======================
Figure (sign-off)                  Two lanes               Three lanes             Four lanes
=================================  ======================  ======================  ======================
Setup, func, SS / TT / FF          +90.2 / +191.5 /        +45.9 / +188.3 /        +57.2 / +189.1 /
                                   +229.7 ps               +224.5 ps               +224.6 ps
Hold, func and shift, FF           +10.5 ps                +10.6 ps                +10.9 ps
Setup, shift, SS                   +1,790.9 ps             +1,776.5 ps             +1,802.5 ps
Static IR drop                     1.29% (9.02 mV)         1.57% (10.97 mV)        1.84% (12.90 mV)
Placed cells                       72,354                  81,827                  87,579
Cells added / removed / moved      735 / 29 / 0            830 / 29 / 0            751 / 28 / 0
Nets rerouted                      571                     654                     484
Mutants, all / control             93.3% / 95%             93.3% / 95%             90.0% / 95%
=================================  ======================  ======================  ======================

Release 1.3's record runs gave +90.2 / +46.0 / +57.9 ps of setup at SS and
the same hold at FF, so the mend cost at most 0.7 ps of setup and no hold.
The d2d_credit and d2d_token inputs of the two-lane grade have +135.1 ps of
setup at SS and +16.1 ps of hold at FF in sign-off's own timing report,
against release 1.0's +125.6 and +9.7 ps.

The project's checks of the two- and three-lane ECO'd layouts, run from the
same build, passed: floorplan, clock targets and their planted faults, views
and their check, bench with probes, the checks beside the bench, the
four-state start, the cull case, the credit case, equivalence of the
patched netlist, scan shift through all 32 chains, and the budgets (hold
buffers 4.09% of cell area at two lanes). The four-lane grade's were left to
the release run.
