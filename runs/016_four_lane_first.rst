Four-lane grade: first outline and layout, sign-off memory
==========================================================

Before the tracker changes, we laid out the four-lane grade on the release
1.1 RTL with LANES 4 (commit deeb8d6) to see whether the scripts of the other
grades carry it, and we measured the memory of a three-lane sign-off, which
sets how a four-lane one can run.

First outline
-------------

The synthesized four-lane netlist gives 11,047.1 um2 of cells at the
floorplan, with the same 14,802.9 um2 of macros. At 54% of the core less the
keep-out and 1.4:1, snapped to 716 rows and 5,003 sites, the core is
270.162 x 193.320 um and the die 272.322 x 195.480 um (53,233 um2). The
floorplan log reads::

  outline: cells 11047.1 um2, macros 14802.9 um2, core 270.162 x 193.320 um, utilization 53.99%

This outline is a first one. The grade's outline is fixed from its netlist
at its freeze, after the tracker changes.

First layout
------------

The same floorplan, pin, grid, tree and scan scripts took it to GDS in 6
minutes with eight threads, with no script change beyond the outline file.
Global routing ended with 99 overflowing tracks on as many gcell edges, as
the other grades do before detailed routing, and detailed routing ended
clean. Sign-off's timing, electrical and clock groups (``--only
slack,electrical,clocks``) passed:

=====================================  ==================
Figure                                 Four lanes, first
=====================================  ==================
Placed standard cells                  85,476
SLVT share                             4.98%
Setup, func, SS / TT / FF              +69.9 / +200.6 / +233.0 ps
Hold, func, SS / TT / FF               +26.9 / +18.3 / +10.5 ps
Hold, shift, FF                        +10.5 ps
core_clk insertion, SS (clock check)   339.5 ps
Mean arrival, SS                       302.9 ps
Skew outside the schedule, SS          25.7 ps
Worst macro group off plan, SS         12.9 ps (shadow 2)
=====================================  ==================

The insertion is under the 350 ps limit but over the plan's 335 ps, with a
latest-minus-mean tail of 36.6 ps, between the two-lane (34 ps) and
three-lane (41 ps) trees. The latest sink is a register of the ingress
chunk table.

Sign-off memory
---------------

The three-lane layout of commit 31b254d (the release 1.1 design, rebuilt
here) was signed off with ``signoff run -j 8`` while other layouts and
simulations ran beside it. It ended SIGNOFF PASS (29 passed) in 33 minutes.
We sampled the resident memory of its processes every two seconds, summed
over processes (not threads), from 64 s into the run, after the lock,
placement, size and design groups. The peak was 23.9 GB, about 3 minutes in,
while LVS, equivalence and the grid checks ran side by side. The rest of the
run stayed below 20 GB. The plan's section on sign-off memory takes the
four-lane run from this figure.

Not run here: the whole sign-off of the four-lane layout, and its project
checks beyond the clock check.
