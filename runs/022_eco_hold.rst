Hold margin of the cull ECO
===========================

The block's timing ECO (``flow/eco_timing.tcl``) pads func ends to 5 ps at
the fast corner. It is also the base's own final step, so its margins cannot
change without changing the release 1.2 layouts. On the three-lane grade it
left the new path from ``cull_so_far`` into the edge unit's tag at 6.2 ps in
the router's view, and sign-off read it lower::

  slack min hold 0.005184 u_project.u_edge.s0_tag[35]$_DFF_P_/D  u_project.cull_so_far$_DFFE_PP_/QN

The base had taken every end to the flow's 10 ps hold margin, which sign-off
read as 10.5, 10.6 and 10.9 ps at FF (two, three and four lanes). The ECO now
ends with its own step (``flow/eco_hold.tcl``). Every path through a cell
that the ECO added or a net that it rerouted goes to 12 ps at the fast corner
in both modes. The buffers are placed and routed, the parasitics are
extracted again and the paths are timed again, until none is short. It
added 1, 2 and 0 buffers.

The shift figures that the router printed after the ECO (5.5, 7.5 and 2.9 ps)
are output ports in the base's paths, such as ``scan_out[31]`` and
``d2d_data[13]``. Sign-off times them against the mean clock arrival and
reads the worst output port at 35, 45 and 27 ps, as on the bases.

Sign-off hold at FF, ``--only parasitics,slack``, before and after (ps):

=========== ============= ============= ============== =====
Grade       func          shift         setup SS func  Base
=========== ============= ============= ============== =====
two lanes   10.8 / 10.8   10.8 / 10.8   90.2 / 90.2    10.5
three lanes 5.2 / 10.5    10.5 / 10.5   46.5 / 46.5    10.6
four lanes  10.9 / 10.9   10.9 / 10.9   58.5 / 58.5    10.9
=========== ============= ============= ============== =====

The cull path on three lanes went from 5.2 to 16.6 ps. The worst path that
the ECO made is now 11.3, 10.9 and 11.4 ps. The frozen check passed on all
three layouts with 761, 870 and 707 cells added, 0 moved and 604, 640 and 376
nets rerouted.

Open. On three lanes sign-off still reads 10.5 ps, 0.1 ps under the base, at
``u_xform.g_lane[0].u_lane.u_multiply.s1_row1[15]/SI`` (15.3 ps in the base)
and ``u_link.u_fifo.g_entry[2].word[39]/SI`` (10.6 ps in the base). The
first loses on the capture side. The ECO hangs four spare flops on
``clknet_leaf_3__020091_``, which drives eight clock gates of the multipliers
and the ownership map, and the extra load delays every flop below them. The
cause of the second 0.1 ps was not traced. The new step times only the
launch side of a changed net. The next fix is to keep new sinks off nets
that drive clock gates.
