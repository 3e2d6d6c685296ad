Four-lane global placement inside the keep-out
==============================================

The floorplan check fails on the four-lane grade's global placement
(``make check-floorplan PLACE_STAGE=global``), so CI checks that grade on its
detailed placement and the other two on their global ones. On the release 1.2
layout, rebuilt at commit d8a34c8 to the routed DEF hashes of its record, the
check reads::

  keep-out (204.282 129.735) to (273.132 195.480)
  FAIL: instance _091540_ lies in the keep-out
  FAIL: instance rebuffer1068 lies in the keep-out
  FAIL: instance u_tracker.g_walk\[3\].u_walk.u_search.group_start\[4\]$_DFF_P_ lies in the keep-out
  floorplan check: 3 faults

The same check on the detailed placement passes.

Cause
-----

All three cells belong to the dirty search of walk engine 3, whose logic lies
on both sides of the keep-out's south-west corner. Its registers sit west of
the keep-out and its select gates south of it, so the shortest span of these
nets runs through the corner.

==========================  ==========  ======================  =====================================================
Cell                        Master      Global placement (um)   Nets
==========================  ==========  ======================  =====================================================
rebuffer1068                BUFx5       (215.4, 139.5), 10.0    from the group_start[4] register to 32 AO221 inputs
                                        deep                    at x 217.8 to 222.3, y 118.9 to 124.1
group_start[4] register     SDFHx1      (207.4, 140.3), 4.5     D from a NOR2 at (202.5, 140.8), QN to rebuffer1068
_091540_                    INVx1       (212.2, 132.9), 3.5     from group_first_q[6][0] at (203.3, 133.9) to an
                                                                AO33 at (213.0, 128.7)
==========================  ==========  ======================  =====================================================

Depth is the distance past the nearer of the keep-out's west and south edges.
rebuffer1068 is not in the synthesized netlist. The placer's own timing repair
adds it during global placement, at iteration 174 of 276, and keeps it with the
rest of that repair (350 um2 of cells).

The global placer itself puts the cells there. A hook that lists the cells over
the keep-out right after global placement, and again after the scan stitch,
reads::

  after_placer: 14 cells over the keep-out, 3 deeper than 2 um, deepest 10.034 um
  after_stitch: 15 cells over the keep-out, 3 deeper than 2 um, deepest 10.034 um

The stitch adds only ``scan_en_leaf_481_buffer``, 0.13 um over the edge. The
floorplan check reads the unlegalized places, as it is meant to on the global
placement. Legalization puts all three on rows outside the keep-out
(rebuffer1068 at (217.8, 124.2)).

The placer knows the keep-out only as occupied area in its density map. The
rows cut at the keep-out and the hard blockage each give it that, and neither
is a bound on where a cell may stand. A cell inside is moved only by the
density term, and the run ends at its overflow target of 0.1 before that term
has moved the last ones out. The timing weights on these nets, and the kept
buffer, pull them deeper. Each run below is the four-lane global placement on
four threads with one setting changed:

==========================================  ==============  ==================  ===========
Run                                         Cells over the  Deeper than 2 um    Deepest
                                            keep-out
==========================================  ==============  ==================  ===========
release 1.2 settings                        14              3                   10.03 um
rows run on over the keep-out, blockage     14              3                   10.03 um
blockage removed, rows cut                  14              3                   10.03 um
neither rows cut nor blockage               1,354           1,122               15.72 um
overflow target 0.05                        10              2                   9.68 um
timing repair not kept                      9               1                   3.68 um
not timing-driven                           8               0                   0.19 um
seed 2 / seed 3                             4 / 6           0 / 1               0.39 / 2.06 um
empty region over the keep-out             14              3                   10.03 um
==========================================  ==============  ==================  ===========

A lower overflow target, another seed or turning off the timing-driven mode
only moves the problem, and the last costs timing.

Fix
---

The placer keeps the cells of a region inside its boxes. An empty region over
the keep-out changes nothing, as the table shows, so ``flow/keepout_fence.tcl``
puts every movable cell into a region of two boxes, the core south of the
keep-out and the core west of it, as global placement starts, and removes the
region afterwards. The region is drawn when placement starts because the port
buffers are made after the flow's hook, and a cell left outside the region
finds no rows. It is removed because the legalizer keeps cells of no region out
of every fence, and the repair and the clock tree add such cells later.

With the fence the four-lane global placement has no cell over the keep-out,
and ``make check-floorplan`` passes at both stages. The placed design of each
grade, from ``make place`` with and without the fence:

=============================  ==================  ==================  ==================
Figure                         Two lanes           Three lanes         Four lanes
=============================  ==================  ==================  ==================
Cells                          64,875 / 65,156     72,936 / 73,245     79,285 / 79,419
Setup at slow                  +56.9 / +58.3 ps    +100.1 / +91.2 ps   +71.1 / +87.5 ps
Hold at fast                   -3.1 / +2.7 ps      -7.1 / +5.9 ps      -6.6 / +0.2 ps
SLVT share                     4.4 / 4.9%          4.9 / 5.2%          6.9 / 5.8%
=============================  ==================  ==================  ==================

The four-lane global placement's wire length grows from 605,076 um to
629,216 um. The four-lane grade, laid out to the end with the fence
(``make finish``, four threads), against release 1.2:

=============================  ==================  ==================
Figure                         Release 1.2         Fenced
=============================  ==================  ==================
Cells                          86,856              87,515
Setup at slow / fast           +64.3 / +225.7 ps   +69.0 / +228.0 ps
Hold at slow / fast            +24.9 / +12.0 ps    +21.7 / +10.5 ps
Hold buffers                   3.91% of area       4.19% of area
Global route wire length       913,109 um          930,105 um
Routing DRC report             empty               empty
Routed DEF, sha256             6121b7fb            4203c936
=============================  ==================  ==================

Release 1.2 layouts
-------------------

The fence changes the global placement of every grade, and with it the
detailed placement and everything after it. The detailed placement DEF hashes
differ in all three grades (two lanes c018a6da to e8671cc4, three lanes
d205df9a to 930fa243, four lanes 53c84798 to a16eb898), so the routed DEFs
can no longer match release 1.2's record, and the ECO's base check would
refuse them. The fence therefore cannot go into the frozen base. It belongs to
the next release that lays its grades out again, as the hook, one line in the
layout settings, and global placement for every grade in CI. Until then CI
keeps checking the four-lane grade on its detailed placement.

A hook after global placement that moves every cell over the keep-out to its
edge, ahead of the scan stitch, changes the layouts as well. It moves no cell
at two lanes, whose routed DEF stays the same, but one cell at three lanes and
14 at four, and both routed DEFs change.

Not run
-------

The fenced layouts were not signed off, and the figures above are the flow's
own estimates. The two-lane and three-lane grades were taken only to detailed
placement with the fence, and their floorplan checks with it were not run.
