Integration notes
=================

Wimberley-DRR is delivered as a hard block, ``wimberley_drr``, with its GDS,
its netlist, LEF and Liberty views at the SS, TT and FF corners, its
parasitics and its constraints for the ``func`` and ``shift`` modes. One
instance sits on each die. This page lists what the die top must provide.

Clocks and resets
-----------------

=============  ==================================================================
Signal         Requirement on the top
=============  ==================================================================
core_clk       1.0 GHz from the die PLL, on the north edge over the block's middle
d2d_clk        1.25 GHz adapter word clock, asynchronous to core_clk, east edge
scan_clk       100 MHz from the tester, south edge, used only in scan shift
core_rst_n     asynchronous, low for at least 8 edges of each functional clock
d2d_rst_n      asynchronous, low for at least 8 edges of each functional clock
die_id         static, stable while core_rst_n is high
scan_mode      0 in functional operation, 1 in scan shift
=============  ==================================================================

Both functional clocks must run throughout each reset, and both resets must
be applied together at power-up. The clock roots of the
block's trees have their insertion delay stated in the Liberty views.

Requirements on the neighbours
------------------------------

The router's reset and link behaviour, described in :doc:`interface`, relies
on the following.

- The adapter discards every flit and every partial chunk that it holds
  whenever d2d_link_up falls, whatever the cause, and announces its buffer
  space as credit pulses only after d2d_link_up rises. It holds at most 64
  flits per destination die.
- Once d2d_link_up falls, for whatever reason, no remote die sends a token
  for a chunk it received before the fall, and before credits are announced
  after the rise each remote die has finished or discarded every such chunk.
- Each die clears its copy of the state to zeros after that discard, and
  whenever the router's core reset is applied, before credits are announced.
- The front end and the local die's receiver are reset whenever core_rst_n
  falls, and leave reset no earlier than the router. cmd_ready and loc_valid
  fall with core_rst_n before any clock edge, so a transfer in the cycle of
  the reset's fall may be seen by only part of the neighbour's logic.

Port timing
-----------

=============  ============  ===========================================
Ports          Clock         Budget outside the block (input and output)
=============  ============  ===========================================
cmd_*          core_clk      400 ps
loc_*          core_clk      450 ps
d2d_*          d2d_clk       440 ps
die_id         core_clk      400 ps
every port     scan_clk      40% of the period in shift
=============  ============  ===========================================

Budgets count from the mean clock arrival at the block's registers. Inputs are
assumed driven by BUFx4_ASAP7_75t_R, and each output drives 8 fF.

Power
-----

The block's supply pins are its M7 straps, vertical, 0.544 um wide, one per
net every 10.8 um. The top's M8 straps must cross them at a pitch of 21.6 um
per net or less, and the block's IR drop is judged with the supply fed at
those crossings (:doc:`plan` derives the pitches). The block's share of the IR budget is 2% of the
supply per rail, and the top's own drop adds to it. Signals use M1 to M7. M8
and M9 over the block belong to the top's grid.

Keep-out
--------

The north-east corner of the block, a quarter of its width by a third of its
height, is kept free of cells, pins and wires for the die's PLL and process
monitor.
