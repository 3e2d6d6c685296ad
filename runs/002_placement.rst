First placement on the designed floorplan
=========================================

The full netlist at LANES 2 went through the floorplan, the power grid, the
scan swap, global placement, chain stitching, timing repair and detailed
placement (``make place``, about one minute on 4 threads).

=====================================  =============================
Figure                                 Value
=====================================  =============================
Core                                   about 264 x 189 um at LANES 3,
                                       from the synthesized area
Starting utilization                   54.02% over core less keep-out
Placed cells                           63,829
SLVT share                             6.7%
Setup at SS, ideal clocks              +47.7 ps, TNS 0
Hold at FF, ideal clocks               -12.7 ps (left to the tree)
Global placement overflow              0.099
Scan chains                            31 core of 528 to 529 flops,
                                       1 d2d of 367
=====================================  =============================

The cell area after synthesis was 9,900 um2 at LANES 3, not the 5,900 to
7,500 um2 that the plan expected, so the outline grew from the planned
242 x 173 um. A global-route estimate showed 41 M6 edges one track over at
queue 1's pin edge, which was left to be judged at the first global route.
Placed timing met the issue's bound of -50 ps by a wide margin, so no RTL
path needed shortening at this stage.
