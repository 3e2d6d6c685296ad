Clock tree, skew schedule and first route
=========================================

The first trees came from the stock settings and gave about 670 ps of
core_clk insertion at SS, because placement had left the core_clk mux near
the middle of its loads and the port's wire crossed half the die. The clock
stage now moves each mux next to its pin and builds the tree from SLVT
buffers, which brought insertion to about 310 ps on placement estimates.

Placement estimates price the register tree about 90 ps slower than the
routed, extracted wires, while the macro branches (mostly cells) barely
change. Branches tuned only at the tree stage came out 50 to 90 ps late after
routing, so the routing stage sets them again on the routed wires. Hanging
every branch straight onto shared tree nets raised the flop mean by about
50 ps; one small tap buffer per macro brought that to about 4 ps.

Figures on the routed layout of ``route-0``, extracted, one corner per
openroad session:

===========================================  ======  ======  ======
Figure                                       SS      TT      FF
===========================================  ======  ======  ======
core_clk late insertion (limit 350 ps)       318     233     187
Skew outside the schedule (limit 80 ps)      36      26      22
Macro offsets (plan -80 / -60 / -48 ps)      -79.4   -61.7   -52.8
                                             to      to      to
                                             -82.6   -66.2   -59.1
===========================================  ======  ======  ======

Functional setup was met at SS (+61 ps). Ten scan inputs missed hold at FF
by up to 7.4 ps and one in shift by 4.0 ps. Global routing ended with 83
overflowed gcell edges, 80 of them on M6 at the queue macros' pin edges,
and detailed routing closed them but left 8 metal-spacing markers between
back-to-back macros, whose obstructions abutted. The floorplan now keeps a
gap of 1.296 um between them.
