Cull behind the eye: the ECO on the release 1.2 layouts
=======================================================

Release 1.3 culls a chunk whose hi_3 is not greater than 0. The change is a
patch to a copy of the project (``eco/cull.patch``) and an ECO on each
grade's routed base (``flow/eco.tcl``, run by ``make eco GRADE=...`` as the
final step of a flow variant of its own). Each base is the release 1.2
layout as make rebuilds it; its routed DEF had the hash of
``eco/base.sha256`` before every ECO below.

Finding the change
------------------

Synthesis of the patched copy differs from release 1.2's all over the
design, so the first comparison, by the structure of each register's cone,
called 12,544 registers changed and 26,023 cells new. The ECO therefore
compares function: every net of the base's routed netlist and of the
patched netlist gets a signature from random values on the register outputs,
ports, memory outputs and clock gates (``scripts/eco_cones.py``). With 256
even random bits that found 2 changed and 17 added registers and 25 new
cells, and the ECO'd two-lane layout then failed sign-off's equivalence
check::

  FAIL  equiv        5 of 6 items passed
          fail registers: 1 of 16862 registers' next states differ from the synthesised netlist: u_project.u_reciprocal.g_stage[0].tag_held[67]

The cull test compares the exponent field of hi_3 with 0 and 255, which
random even bits almost never reach, so a reused base net matched the
patched one on every vector without being equal. Signatures were then drawn
at 13 densities, from one bit in 128 set to one in 128 clear. The same
comparison of the failed layout with the patched netlist then showed that
register changed, and the ECO copies 36, 32 and 38 cells (two, three and
four lanes) in front of it. Sign-off's equivalence and frozen checks passed
on all three ECO'd grades::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed

Release 1.2's synthesis dropped the sign bits of three extents in each of the
four bounds-transform slots (12 flops), which load what other bits load.
The patched synthesis keeps them. The changed logic reads none, so the ECO
leaves them out, and the equivalence check notes "12 registers of the
synthesised netlist have no partner".

What the ECO did
----------------

From the ECO summaries (``reports/.../eco1/eco1_summary.txt`` and
``6_eco_summary.txt``, the router's timer on extracted parasitics):

=========================================  ==============  ==============  ==============
Item                                       Two lanes       Three lanes     Four lanes
=========================================  ==============  ==============  ==============
Changed registers (pj_all, pj_visible)     2               2               2
Added flops (tag bits, cull_so_far,        17              17              17
chunk_cull)
New logic cells                            36              32              38
Gates removed                              1               2               2
Spare clusters (12 cells each)             44              49              49
Spare flops                                41              47              14
Cells added before the timing ECO          622             684             657
Hold buffers of the timing ECO             138             184             50
Cells resized or moved                     0               0               0
Farthest free point from a cluster         22.8 um         22.8 um         22.8 um
Longest chain (flops)                      538             582             600
Free core places left                      2,101           742             1
Router markers after the ECO               0               0               0
=========================================  ==============  ==============  ==============

Every base cell was locked while the new cells were legalized. The spare
flops took the core chains' places after the cull's 17; at four lanes 15 were
left and 14 were used, since the last would have added more than one grid
step of shift wire. Every four-lane core chain but one now holds 600 flops.

Timing, the router's figures before (release 1.2's base) and after:

==========================  ==============  ==============  ==============
Figure                      Two lanes       Three lanes     Four lanes
==========================  ==============  ==============  ==============
func setup SS, before       +83.9 ps        +35.5 ps        +64.3 ps
func setup SS, after        +83.9 ps        +35.7 ps        +65.1 ps
func hold FF, before        +11.9 ps        +11.2 ps        +12.0 ps
func hold FF, after         +11.9 ps        +6.2 ps         +12.0 ps
shift hold FF, after        +5.5 ps         +7.5 ps         +2.9 ps
==========================  ==============  ==============  ==============

The new flops' short shift and tag paths missed hold by up to 56 ps at FF
before the timing ECO (17, 31 and 6 ends), all on new paths; its buffers
mended them. The three-lane func hold falls from +11.2 to +6.2 ps on a new
path, ``cull_so_far`` to the edge unit's first tag bit, which the timing
ECO's 5 ps margin leaves as it is. That margin is thinner than the base's.

The worst setup path through the new logic at SS starts at the hi adder's
output tag and ends at the reciprocal's first new tag bit, with +302.1,
+240.6 and +299.9 ps. So the cull is off the worst paths (R9-3): the
three-lane grade's worst path still ends in the hi bound adder, at the same
slack.

Sign-off
--------

Sign-off of the ECO'd two-lane grade on the first ECO (before the signature
fix), everything but the function group, passed placement, size, structure,
grid, crossings, frozen, macros, parasitics, electrical, slack (setup +90.2 ps,
hold +10.8 ps), corners, LVS, routing, exceptions, constrained, clocks, SDC
and DRC, and failed equivalence and the RTL check on the register above.
Power and IR drop could not run until the ECO configurations named the
patched bench's workload run (``signoff/wimberley_drr-eco1.common.toml``);
they passed afterwards.

The three-lane ECO'd grade's whole sign-off was first run with a copy that
held the ECO's RTL but release 1.2's cases. Every check of the layout passed
(placement, size, structure, grid, design, equivalence, frozen, crossings,
parasitics, electrical, slack, macros, corners and LVS), and the bench failed
on the cases, whose expected flits send culled boxes to every die::

  FAIL  bench        10 of 16 items passed
          fail run/test=directed,seed=1,cases=cases: BENCH FAIL, after: [2797.500 ns] ERROR die 1 flit 1 differs from the model

With the patched cases (``eco/cull.patch``), the two-lane ECO
configuration's bench, coverage and mutants passed, with the workload at
11.998 cycles a chunk and mutants at 93.3% (control 95%). The rerun of the
three-lane sign-off with the patched cases was stopped after its first
checks, to leave the machine to a CI run. No ECO'd grade has yet had a whole
sign-off with the patched cases, its views or its project checks, so none is
signed off.
