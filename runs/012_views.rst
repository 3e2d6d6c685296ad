Views: the setup of loc_ready and loc_token
============================================

The release 1.1 run (``011_release``) failed the views check in both grades:
the Liberty setup of loc_ready and loc_token read up to 11.7 ps less than
the block's own timing, against the check's 5 ps. This run found the cause,
changed the view scripts at commit 82ba4fd and wrote the views of both
release 1.1 layouts again.

Cause
-----

Everything below was run in the router on the two-lane release layout
(``6_final.odb`` of commit 7bd275c), with the SS libraries, the functional
constraints without the input drivers and the view's SS parasitics, as in
the router run that writes the view. The block's own setup at loc_ready
(zero input and clock slew, no uncertainty), the worst over its registers:

=================================================  ============  ============
Timing run                                         rise (ps)     fall (ps)
=================================================  ============  ============
block, as constrained                              112.16        109.87
Liberty view as written (table at zero slews)      109.35        98.53
block, derates removed                             81.55         79.36
view written with derates removed                  78.87         68.57
view written with uncertainty 0                    109.35        98.53
block, full adders' CON to SN arcs disabled        **109.35**    **98.53**
=================================================  ============  ============

The worst path of both edges runs from loc_ready through an AND3 into a
chain of six full adders (FAx1) to ``u_retire.owed[0][5]``. The kit's full
adder times its SN output from its CON output as well as from its inputs,
an arc from one output pin to another. With that arc disabled on all 2,009
full adders (``set_disable_timing -from CON -to SN``), the block's own timing
gives exactly the view's figures, rise and fall. So the model writer leaves
out paths through that arc in its setup arcs; the hold arcs agreed with the
block within 0.01 ps. Neither the derates nor the clock uncertainty are the
cause: without derates the view is still 10.8 ps short at the fall, and the
uncertainty does not change the view. The hypothesis of the release record,
that the capture register's early clock is left out, was wrong.

The block's figure, with the arc, is the one the view should give: the
kit's Liberty defines the arc and the router's own timing of the block counts
it. So does the sign-off command's timer: in the release run of 82ba4fd
(``013_release``), the three-lane grade's worst setup path at SS, from
loc_ready to ``u_retire.owed[0][5]`` in ``timing/func/SS/setup.rpt``, runs
from ``_091333_/CON`` to ``_091333_/SN`` of one full adder.

Change
------

``scripts/write_views.tcl`` writes, in the same router run as the model, the
block's setup and hold at every input edge and clock (the worst margin over
the registers that it reaches, at zero slews, no uncertainty, paths under a
set_max_delay left out). ``scripts/raise_model_checks.py`` then adds any
shortfall of the model's table at zero slews to the whole table, and stops
without writing on a check that the model has no table for or on a line it
cannot parse (``make check-views-faults`` shows both). Checks that read more
than the block are left alone.

Result
------

``make views`` and ``make check-views`` of commit 82ba4fd on the release
1.1 layouts of both grades (``VIEW_RESULTS`` naming their routed results).
Tables raised, with the largest raise:

=============  =============================  =============================
View           ``wimberley_drr``              ``wimberley_drr_lanes3``
=============  =============================  =============================
func SS        11, +11.67 ps (loc_token rise) 16, +10.45 ps (loc_token rise)
func TT        19, +7.70 ps (loc_token rise)  11, +7.05 ps (loc_token fall)
func FF        17, +5.73 ps (loc_ready fall)  13, +6.25 ps (loc_token fall)
shift SS/TT/FF 2 / 1 / 2, +0.01 ps            2 / 1 / 2, +0.01 ps
=============  =============================  =============================

Every raise other than those of loc_ready and loc_token is 0.01 ps, the
rounding of the model's two decimals. The views check then passed for both grades:

::

  wimberley_drr         func SS: port setup at 534 port edges, worst +0.01 ps; hold worst +0.01 ps; clock-to-output worst +0.48 ps
  wimberley_drr         func FF: port setup worst +0.01 ps; hold worst +0.01 ps; clock-to-output worst +0.28 ps
  wimberley_drr         shift SS / FF: clock-to-output worst +0.64 / +0.54 ps
  wimberley_drr_lanes3  func SS: port setup worst +0.01 ps; hold worst +0.01 ps; clock-to-output worst -0.64 ps
  wimberley_drr_lanes3  func FF: port setup worst +0.01 ps; hold worst +0.01 ps; clock-to-output worst +0.25 ps
  wimberley_drr_lanes3  shift SS / FF: clock-to-output worst +0.86 / +0.49 ps
  views: pass (both grades)

``make check-views-faults`` on the two-lane views: the check passed on the
views and failed on each of its seven planted faults, and the raise stopped
on both of its bad inputs.

Since the raise and the check take the block's input checks in the same way
(the check from a fresh extraction, the raise from the view's SPEF), the
check's port setup comparison now shows mainly that the raised tables were
written and read back as intended; the other parts of the check (ports,
LEF, clock-to-output, hold) are unchanged. Release 1.1 was built again at
this commit (``013_release.rst``).
