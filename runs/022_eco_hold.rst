Hold margin of the cull ECO
===========================

The block's timing ECO (``flow/eco_timing.tcl``) pads func ends to 5 ps at
the fast corner. It is also the base's own final step, so its margins cannot
change without changing the release 1.2 layouts. On the three-lane grade it
left the new path from ``cull_so_far`` into the edge unit's tag at 6.2 ps in
the router's view, and sign-off read it lower::

  slack min hold 0.005184 u_project.u_edge.s0_tag[35]$_DFF_P_/D  u_project.cull_so_far$_DFFE_PP_/QN

The base had taken every end to the flow's 10 ps hold margin, which sign-off
read as 10.5, 10.6 and 10.9 ps at FF (two, three and four lanes) in both
modes. The ECO now ends with a step of its own (``flow/eco_hold.tcl``),
which pads, places and routes its buffers, extracts again and times again
until no end it judges is short. Three versions were run on all three
grades, each judged by ``signoff run --only parasitics,slack,frozen``.

1. Every path through a cell that the ECO added or a net that it rerouted,
   to 12 ps at the fast corner in both modes. The cull path went from 5.2
   to 16.6 ps, but the three-lane grade still read 10.5 ps, 0.1 under its
   base, at ``u_xform.g_lane[0].u_lane.u_multiply.s1_row1[15]/SI`` (15.3 ps
   in the base). That end loses on the capture side: the ECO had hung four
   spare flops on ``clknet_leaf_3__020091_``, a leaf that drives eight clock
   gates of the multipliers and the ownership map, and their load delays
   every register below the gates. The step judged only the launch side.
2. As 1, with new flops and spare flops kept off leaves that clock a gate
   (``flow/eco.tcl``). The spare flops then sat on other leaves, and their
   own SI ends, which the router read at 12 ps or more, read lower at
   sign-off: 9.3 ps at ``spare24_flop/SI`` (two lanes) and 9.5 ps at
   ``spare33_flop/SI`` (three lanes). A base end on a leaf that gained a
   sink, ``u_link.g_queue[2].u_token.used[2]/SI``, read 10.2 ps.
3. As 2, at 14 ps, and with the D and SI ends of every register on a clock
   leaf that gained a sink judged too (commit 34a068f). It added 58, 70 and
   40 buffers and rerouted 116, 140 and 80 nets on top of the timing ECO's
   own. Its hold figures below are the base's. But the leaf rule of version 2
   had hung some spare flops on leaves up to 151 um away, and the whole
   three-lane sign-off of this version failed the clock slew limit on every
   sink of one such leaf (``runs/023_release.rst``)::

     fail slew/func/TT: 107.78 ps (at most 60), spare38_flop/CLK; 8 of 18225 pins over

4. As 3, with a spare flop added only where a leaf without gates lies within
   one grid step (32.4 um) of its cluster (commit a60fe45). That
   leaves 32, 35 and 14 spare flops (41, 47 and 14 before).

Sign-off at FF (ps), with setup at SS (func), and the ECO's figures from
sign-off's frozen check:

=============================  ==========  ==========  ==========
Figure                         Two lanes   Three       Four
=============================  ==========  ==========  ==========
Base, hold func / shift        10.5/10.5   10.6/10.6   10.9/10.9
Before, hold func / shift      10.8/10.8   5.2/10.5    10.9/10.9
Version 1, hold func / shift   10.8/10.8   10.5/10.5   10.9/10.9
Version 2, hold func / shift   9.3/9.3     9.5/9.5     10.9/10.9
Version 3, hold func / shift   10.5/10.5   10.6/10.6   10.9/10.9
Version 3, setup func SS       90.2        46.0        57.9
Base, setup func SS            90.2        46.1        58.8
Version 3, cells added         736         843         723
Version 3, nets rerouted       577         634         426
Version 3, cells moved         0           0           0
=============================  ==========  ==========  ==========

In version 3 the worst ends of every grade are base shift paths that the
ECO does not touch, and they read as in the base to within 0.01 ps
(10.506 against 10.511, 10.632 against 10.638, 10.905 against 10.906)::

  two lanes    0.010506 u_link.u_fifo.g_entry[3].word[211]$_DFF_P_/SI
  three lanes  0.010632 u_ingress.u_skid.g_entry[1].value[107]$_DFF_P_/SI
  four lanes   0.010905 u_tracker.g_walk[2].u_walk.slot_words[1][13]$_DFFE_PP_/SI

The four-lane setup at SS lost 0.9 ps against the base (58.8 to 57.9).

The shift figures that the router prints after the ECO (5.7, 7.6 and
2.9 ps) are output ports on the base's paths, such as ``scan_out[31]`` and
``d2d_data[13]``. Sign-off times them against the mean clock arrival and
reads 27 to 45 ps, as it does on the bases, so the step leaves ports alone.

Keep-out
--------

The floorplan check on a routed layout failed on every final database
before this run: the final database keeps the keep-out's placement blockage
but not its routing obstructions (``5_2_route.def`` still has all 11), and
the check then stopped on a wire bounding box that this router release does
not return to Tcl in a readable form. On a routed layout the check now reads
each signal wire shape by shape against the keep-out, in place of the
obstruction test, and prints the nearest spare cell's distance to it. It
passes on all three version-3 layouts, and it failed on a copy with one
spare gate moved into the keep-out ("instance spare37_nand0 lies in the
keep-out") and on one with a wire added inside it. The nearest spare cell is
0.108 um from the keep-out in every grade (``spare37_nand0``,
``spare37_mux`` and ``spare37_buffer``): cluster 37 stands at the keep-out's
west edge, outside it. The obstructions missing from the final database were
not traced further; the LEF view's keep-out is written by the views script
and checked by ``make check-views``.

Not run here: the whole sign-off of the version-3 layouts, which the release
run makes (``runs/023_release.rst``).
