Both grades laid out and closed
===============================

After the tracker change and the recoded transform flags, both grades were
laid out side by side with eight layout threads each (``make layout
GRADE=...``), and each was judged by sign-off's timing and electrical groups
(``signoff run ... --only timing,electrical``) and the project's clock,
floorplan and budget checks before the release run. Five layouts decided
something.

grades-1: the tree builder copied the d2d clock mux
---------------------------------------------------

The three-lane grade routed clean at its new outline (268.758 x 192.240 um,
54.00% starting utilization, 0 router markers), with func setup +46.5 ps at SS
and hold +10.1 ps at FF in the ECO summary. The two-lane grade stopped in the
clock stage::

    [INFO CTS-0908] Made 13 copies of gates in the clock network.
    Error: cts.tcl, 90 14 clock muxes found for d2d

The tree builder had split the d2d mux's load over 13 copies of the mux,
which leaves the d2d tree with 14 roots, and the d2d balance expects one. The
clock preparation now marks both muxes dont_touch ahead of the tree.

grades-2: slew at the core clock mux, thin shift hold
-----------------------------------------------------

Both grades routed clean and every slack item of sign-off passed, but two
findings stood:

- ``electrical`` failed on the core clock mux's select (``u_core_clock_mux.u_mux/A1``
  0.365 ns against 0.32). The mux is moved beside the core_clk pin ahead of
  the tree, and its select inverter stayed where placement put it, so the
  inverter's own weak output drove a long wire. The inverter now moves with
  the mux.
- Shift hold at FF read +2.6 ps (two lanes) and +4.2 ps (three lanes), below
  the +5.9 ps of release 1.0, on chain heads fed by scan_in, which the ECO
  had read 3 to 5 ps higher. Shift ends now get a 12 ps margin in the ECO. A
  buffer on an SI pin costs no functional path.

grades-3: clock schedule at FF and three-lane insertion
-------------------------------------------------------

Sign-off's timing and electrical groups then passed for both grades:

=====================  ==============  ==============
Figure (sign-off)      Two lanes       Three lanes
=====================  ==============  ==============
Setup, func, SS        +61.7 ps        +21.4 ps
Hold, func, FF         +10.4 ps        +10.5 ps
Hold, shift, FF        +10.4 ps        +10.5 ps
Electrical             13 of 13        13 of 13
=====================  ==============  ==============

The clock check failed for both. The macro branches are set after routing at
SS, where they met the -80 ps plan within 3 ps, but at FF they came early:
two lanes -63.0 ps at the master (15.0 ps off the plan's -48 ps), three lanes
-66 to -74 ps at the five state macros. The branches now hold two to five
delay cells where release 1.0 had none or one, since their taps lie early in
the tree, and chain cells speed up more from SS to FF (arrival ratio about
0.58) than the tree's wires and buffers (0.63). The three-lane grade also
read 371.4 ps of insertion at SS, over 350.

grades-4: a later tap for early branches (no effect)
----------------------------------------------------

The first fix moved the tap of a branch that came early by more than a stage
after routing to a later tree net near its macro, in place of a longer chain.
It changed nothing: after routing every branch came late at first (up to
+13 ps), so the rule never applied, and the two-lane master stayed at -63.0 ps
at FF. The three-lane layout of that run, made in another folder, gave
337.8 ps of insertion at SS and -70.1 ps at FF. The rule was dropped.

grades-5: branches set for SS and FF together
---------------------------------------------

The branches are now set after routing for the smaller of their SS and FF
errors: the number of chain stages follows the shift that balances the two,
and the last buffer and the tap buffer are chosen for the least of the larger
error. The clock check then passed at every corner for both grades. Its
figures in the release run, which rebuilt this layout from a clean checkout
(:doc:`011_release`):

===========================  ==============  ==============
Clock check                  Two lanes       Three lanes
===========================  ==============  ==============
Insertion, SS                324.8 ps        341.1 ps
Skew outside the schedule,   19.8 ps         34.3 ps
SS
Worst group off plan, SS     10.5 ps         8.9 ps
Worst group off plan, TT     6.0 ps          6.9 ps
Worst group off plan, FF     5.1 ps          10.4 ps
===========================  ==============  ==============

The three-lane insertion has 8.9 ps to spare, and its tree moves between
layouts: 371.4 ps in grades-3 and 337.8 ps in the layout of grades-4, with
the same scripts but another build folder. Its mean arrival at SS in the
release run is 300.2 ps against 291.3 ps at two lanes. We did not find what
moves it, which stays listed as a weakness.

Not run on the layouts of grades-4 and grades-5 before the release run: the
whole sign-off.
