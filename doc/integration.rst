Integration notes
=================

Wimberley-DRR comes to the die top as a flat hard block, ``wimberley_drr``,
of 262.602 x 187.92 um in its two-lane grade, with a keep-out at its north-east corner. One instance
sits on each die. The front end feeds it from the west, the local die's
receiver takes its output on the south, and the die-to-die adapter at the die
edge connects on the east. This page gives what the top must provide and what
it must not do. What the ports carry is specified in :doc:`interface`, and
:doc:`plan` derives the sizes and margins.

The block comes in three grades from one RTL, which a die top takes one at
a time, since all keep the module name ``wimberley_drr``. The Grades section
gives what differs, from the record runs of release 1.2 (layouts of commit
49b5f7e, ``runs/018_closure.rst``). The tables after it describe the
two-lane grade as the closure run of release 1.0 (commit c478ab6) measured
it. Its outline, pins, straps, modes, resets and chains are unchanged since,
and where a figure moved, the Grades section gives the new one. The README
gives the sign-off status: the four-lane grade is not signed off, as its
throughput goal is open.

Grades
------

==============================  ========================  ========================  ========================
Item                            ``wimberley_drr``         ``wimberley_drr_lanes3``  ``wimberley_drr_lanes4``
==============================  ========================  ========================  ========================
Lanes, throughput (workload)    2, one chunk per 12.0     3, one chunk per 8.40     4, one chunk per 8.23
                                cycles                    cycles                    cycles
Early launch, shared walk       no                        yes                       yes
read
Outline                         262.602 x 187.920 um,     268.758 x 192.240 um,     273.132 x 195.480 um,
                                49,348 um2                51,666 um2                53,392 um2
Core                            260.442 x 185.760 um      266.598 x 190.080 um      270.972 x 193.320 um
Keep-out                        from (196.398, 124.605)   from (200.988, 127.575)   from (204.282, 129.735)
                                to the north-east corner  to the north-east corner  to the north-east corner
LEF                             one macro                 the same name, its own    the same name, its own
                                ``wimberley_drr`` of the  outline, pins placed by   outline, pins placed by
                                outline above             the same script           the same script
Mean arrival at the port        262.8 / 203.8 / 172.5 ps  266.3 / 204.8 / 172.0 ps  267.4 / 207.0 / 174.7 ps
registers, core_clk SS/TT/FF
Mean arrival, scan_clk          368.8 / 284.9 / 240.0 ps  444.3 / 328.6 / 266.3 ps  387.1 / 300.2 / 253.4 ps
SS/TT/FF
Shift slack, hold SS/TT/FF      +28.5 / +18.6 / +10.5 ps  +25.4 / +16.7 / +10.6 ps  +28.3 / +19.5 / +10.9 ps
Liberty area, leakage at SS     49,348 um2, 1.75 mW       51,666 um2, 1.89 mW       53,392 um2, 1.88 mW
Power on the workload, TT       118.9 mW                  123.4 mW                  124.1 mW
IR drop (worst rail)            1.29%, 9.02 mV            1.57%, 10.97 mV           1.84%, 12.90 mV
Scan chains                     31 of 530 to 531 flops,   31 of 574 flops, d2d      31 of 598 to 599 flops,
                                d2d chain of 367          chain of 367              d2d chain of 367
==============================  ========================  ========================  ========================

Each grade's M7 straps keep the pitch of 10.8 um and stop below its own
keep-out; its feed points for the IR analysis are in
``signoff/GRADE.sources.toml``. The port timing of the views changed with
release 1.2: loc_ready and loc_token now reach only a select, so their setup
in the Liberty views is the block's own, with no raise beyond 0.01 ps of
rounding (``runs/018_closure.rst``).

Clocks
------

==========  ==========  ==================  ======  ==========================  =====
Clock       Pin         Source              Period  Uncertainty, setup / hold   Mode
==========  ==========  ==================  ======  ==========================  =====
core_clk    north, M5   die PLL             1.0 ns  30 / 10 ps                  func
d2d_clk     east, M4    adapter word clock  0.8 ns  25 / 10 ps                  func
scan_clk    south, M5   tester              10 ns   30 / 10 ps                  shift
==========  ==========  ==================  ======  ==========================  =====

core_clk and d2d_clk are asynchronous. The block assumes nothing about their
phase or whether they share a source. Every path between them ends in a
two-stage synchronizer or is a FIFO word read behind a synchronized pointer,
and the constraints bound each one with set_max_delay of 800 ps
(-ignore_clock_latency) and no hold check. The top's own timing must keep these
bounds. Clock groups or false paths in their place would leave the FIFO words
untimed. The uncertainties are what the block was timed with, so a source
with more jitter at the pin needs the block timed again.

Each functional clock passes a clock mux at the root of its tree, which
selects scan_clk while scan_mode is high (see Scan). The trees start at the
mux, which is placed next to its clock pin. The core_clk mux drives only the
root buffer of the register tree and one root buffer for the macro branches
of the skew schedule. The muxes are plain AND-OR gates without glitch
protection, so scan_mode must change only while core_clk, d2d_clk and
scan_clk are all held low.

core_clk insertion, as the target defines it, is the late arrival at the
latest register or macro clock pin, counted from the core_clk port at SS with
the 5% derate. The clock check (``make check-clock``) of the closure run gives
324.0 ps over 16,402 register and macro clock pins, against the target of
350 ps, and 252.6 ps at TT and 218.0 ps at FF. The clock arrival in the table
below is sign-off's figure, the mean arrival at the port registers, so it is
smaller than the insertion.

Port budgets count from the mean clock arrival at the block's port registers,
not from the clock pin. The top must clock the neighbours' port registers at
that arrival, or take the difference out of its own share of the budget. The
Liberty views carry the insertion inside their arcs.

Mean clock arrival at the port registers, from the pin, and the spread of the
port registers around that mean:

==========  ============================  ======================================
Clock       Mean arrival SS / TT / FF     Port registers from the mean SS / TT / FF
==========  ============================  ======================================
core_clk    286.0 / 222.9 / 189.8 ps      9.8 / 13.3 / 15.8 ps (1,103 registers)
d2d_clk     284.9 / 215.4 / 177.4 ps      1.7 / 1.6 / 1.7 ps (268 registers)
scan_clk    329.2 / 243.7 / 199.1 ps      38.3 / 28.4 / 21.7 ps (560 registers)
==========  ============================  ======================================

Resets
------

Both resets are asynchronous and active low. Each pin enters a two-stage
synchronizer in each clock domain, so both sides of every crossing see either
reset.

=============  ======  ==================================================
Reset          Domain  Minimum low time
=============  ======  ==================================================
core_rst_n     core    8 rising edges of core_clk and 8 of d2d_clk
d2d_rst_n      d2d     8 rising edges of core_clk and 8 of d2d_clk
=============  ======  ==================================================

At the nominal clocks the minimum is 8 ns. Both functional clocks must run
throughout every reset, because a clock that stops during the reset can leave
the synchronous reset unseen. At power-up, and after scan, both pins must be
low together for the minimum time, since the crossing's pointers start from a
known value only when both sides are reset at once. Otherwise either pin may
fall or rise at any time, without regard to either clock, and the two may be
released in either order.

After core_rst_n rises, the block writes zeros into the state and the four
shadows, which takes 256 core_clk cycles plus the synchronizers. cmd_ready
stays low until that is done and the link state has settled. d2d_link_up rises
some cycles after both domains are out of reset and the state is cleared.

No port offers or accepts a transfer while the logic behind it is in reset.
cmd_ready and loc_valid are forced low by core_rst_n, and d2d_valid by
d2d_rst_n, through gates after the last register, so they fall before any
clock edge. The delay from the pin at SS, from the sign-off timing of the
closure run (commit c478ab6):

===========================  =========
Path                         Delay, SS
===========================  =========
core_rst_n to cmd_ready      157 ps
core_rst_n to loc_valid      161 ps
d2d_rst_n to d2d_valid       127 ps
===========================  =========

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - What the block does
     - What the neighbours must do
   * - core_rst_n alone
     - Every chunk in flight is dropped and sequence numbers restart at 0. The
       state, the shadows, the configuration and the retire window are
       cleared. The d2d side drops every flit not yet sent and lowers
       d2d_link_up.
     - The front end and the local receiver are reset with it. The adapter
       discards what it holds, and every die clears its state to zeros.
   * - d2d_rst_n alone
     - d2d_link_up falls. Flits not yet sent are lost, remote credits return to
       zero and remote tokens are ignored until the link is up again. Every
       remote queue is emptied with the rest of any chunk being written to it,
       and every chunk counts as retired by the remote dies. If d2d_link_up
       had been high for more than one core_clk cycle since the last core
       reset, the remote shadows become invalid and the first chunk for each
       remote die after the link comes up carries the full state; after a
       shorter spell either kind of header may follow (:doc:`interface`,
       Resets). While the link is down, chunks go to the local die alone, and
       local traffic goes on throughout.
     - The adapter discards what it holds. The remote dies finish or discard
       every chunk from before the fall and send no token for it.
   * - Both
     - As core_rst_n alone.
     - As core_rst_n alone.

Requirements on the neighbours
------------------------------

The block's reset and link behaviour relies on these rules, which the top
must make the neighbours keep.

- The front end and the local die's receiver are reset whenever core_rst_n
  falls, and leave reset no earlier than the block (:doc:`design_review`,
  R2-6). cmd_ready and loc_valid fall with core_rst_n before any clock edge,
  so a transfer in the cycle of the fall may be seen by only part of the
  neighbour's logic, and the neighbour's own reset clears that disagreement.
- The adapter discards every flit and every partial chunk that it holds
  whenever d2d_link_up falls, whatever the cause, and announces its buffer
  space as credit pulses only after d2d_link_up rises. It holds at most 64
  flits per destination die.
- Once d2d_link_up falls, no remote die sends a token for a chunk it received
  before the fall. Before credits are announced after the rise, each remote
  die has finished or discarded every such chunk.
- Each die clears its copy of the state to zeros after that discard, and
  whenever the block's core reset is applied, before credits are announced.
- Each die returns the token of every chunk that it holds whole while a later
  chunk is still arriving. While the retire window is full the block holds
  back the rest of that later chunk until the oldest chunk retires.

Port timing
-----------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's port registers. An input may settle as late as its maximum
input delay after that edge and may change at the edge itself. An output
settles by the period less its maximum output delay and holds its old value
until after the edge. The slack is what the block leaves unused of its own
part, at the worst bit of the group, so it is the margin behind each of these
guarantees.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 16 24 14

   * - Ports
     - Dir
     - Clock
     - Budget max / min
     - Block side
     - Slack, setup SS / hold FF
   * - cmd_valid, cmd_data
     - in
     - core_clk
     - 400 / 0 ps
     - skid buffer and parser registers
     - +127.6 / +12.9 ps
   * - cmd_ready
     - out
     - core_clk
     - 400 / 0 ps
     - register, forced low by core_rst_n
     - +346.0 / +88.0 ps
   * - loc_ready, loc_token
     - in
     - core_clk
     - 450 / 0 ps
     - issue and retire logic
     - +80.0 / +16.9 ps
   * - loc_valid, loc_data
     - out
     - core_clk
     - 450 / 0 ps
     - registers, loc_valid forced low by core_rst_n
     - +221.0 / +77.3 ps
   * - d2d_credit, d2d_token
     - in
     - d2d_clk
     - 440 / 0 ps
     - one register per bit, behind an AND with the link state
     - +135.1 / +16.1 ps
   * - d2d_link_up, d2d_valid, d2d_dest, d2d_data
     - out
     - d2d_clk
     - 440 / 0 ps
     - registers, d2d_valid forced low by d2d_rst_n
     - +154.9 / +49.7 ps
   * - core_rst_n, d2d_rst_n
     - in
     - none
     - every path within 800 ps, no hold check
     - synchronizers and the three gated outputs
     - +189.4 / none
   * - die_id
     - in
     - static
     - every path within 800 ps, no hold check
     - registers of both domains
     - +269.4 / none
   * - scan_in
     - in
     - none in func
     - every path within 800 ps, no hold check
     - first flop of each chain
     - +536.4 / none
   * - scan_out
     - out
     - core_clk and d2d_clk
     - 400 / 0 ps against each
     - last flop of each chain, through a buffer
     - +215.6 / +41.8 ps

The slacks are from the func mode. No port path passes through an SRAM
macro. Each input is timed as driven by a BUFx4_ASAP7_75t_R and each output
as loaded with 8 fF. The top's own timing with the block's views uses its
real drivers and loads.

die_id is tied to the die's number and may change only while core_rst_n is
low. In functional operation scan_mode and scan_en are held at 0, and
scan_out carries no data. Shift-mode budgets are given under Scan.

Floorplan and pins
------------------

Coordinates are in um from the block's south-west corner (``6_final.def`` of
the closure run, commit c478ab6).

==========  ==============================================================
Item        Extent
==========  ==============================================================
Outline     262.602 x 187.92, 49,348 um2
Core        1.08 inside the outline, 260.442 x 185.76
Keep-out    from (196.398, 124.605) to the north-east corner (262.602,
            187.92), 66.204 x 63.315
==========  ==============================================================

The keep-out is for the die's PLL and process monitor, which the top places
there. It holds nothing of the block on any layer: no cell, pin, signal wire
or supply strap. Outside the keep-out, M1 to M7 over the block belong to the
block, and the top must place no cell and route no wire on them. M8 and M9
over the whole block belong to the top's grid.

Pins stand on the die edge, 0.192 um deep and 0.024 um wide, on the kit's M4
and M5 tracks. Positions are pin centres. Pins are listed from the south end
of the west and east edges and from the west end of the south edge, and each
bus runs from bit 0 in the same direction.

======  =====  ==================================================  =======================  ======
Edge    Layer  Pins, in order                                      Span                     Pitch
======  =====  ==================================================  =======================  ======
West    M4     die_id[1:0], core_rst_n, cmd_valid, cmd_ready,      y = 12.252 to 99.612     0.336
               cmd_data[255:0]
South   M5     loc_valid, loc_ready, loc_token, loc_data[255:0]    x = 58.812 to 145.5      0.336
South   M5     scan_clk, scan_mode, scan_en, scan_in[31:0],        x = 149.244 to 234.78    1.296
               scan_out[31:0]
East    M4     d2d_clk, d2d_rst_n, d2d_link_up, d2d_valid,         y = 56.94 to 121.5       0.24
               d2d_dest[1:0], d2d_credit[3:0], d2d_token[3:0],
               d2d_data[255:0]
North   M5     core_clk, over the channel between the master and   x = 86.076
               shadow 2
======  =====  ==================================================  =======================  ======

Power
-----

The block has one supply, VDD and VSS. Its supply pins are vertical M7 straps,
which the top's horizontal M8 straps must cross and connect to.

===================  ===========================  ===========================
Strap                VDD                          VSS
===================  ===========================  ===========================
Layer and width      M7, 0.544 um                 M7, 0.544 um
Number and pitch     24, every 10.8 um            24, every 10.8 um
First and last       x = 3.348 and 251.748 um     x = 2.580 and 250.980 um
Length               y = 1.071 to 186.849 um      y = 1.071 to 186.849 um
Below the keep-out   the six from x = 197.748 um  the six from x = 196.980 um
                     stop at y = 124.533 um       stop at y = 124.533 um
===================  ===========================  ===========================

The top's M8 straps of each net must cross at a pitch of 21.6 um or less. The
block's IR drop was judged with each net fed at every crossing of its M7
straps with lines at y = 5.4 + 21.6 k um, from 5.4 to 178.2 um
(``signoff/wimberley_drr.sources.toml``, written by ``make power-sources``).
The analysis feeds both nets on the same lines, so the top's VDD and VSS
straps should stand side by side at each of them. :doc:`plan` derives the
strap pitches.

The limit is 2% of the supply per rail. The drops of the block and of the top
add, so what the block uses of the 2% is no longer available to the top's grid
from the die supply down to the crossings.

========  =======  ======  ================  ========================================
Rail      Drop     Share   Left of the 2%    Worst place
========  =======  ======  ================  ========================================
VDD       9.05 mV  1.29%   0.71%, 4.95 mV    u_tracker.u_state_shadow1, (48.5, 144.7)
VSS       8.78 mV  1.25%   0.75%, 5.22 mV    u_tracker.u_state_shadow1, (48.5, 144.7)
========  =======  ======  ================  ========================================

The drop is static, at the typical corner (0.70 V), with the power of the
bench's sustained workload (``workload``, seed 1) at TT. Each macro's own
power on the workload, from its typical view, is raised by the full-load
figure that the IR analysis assumes.

=======================  ========================  ===========================
Power                    Assumed at full load      Counted in the IR analysis
=======================  ========================  ===========================
fakeram_256x128, five    8 mW each                 10.8 to 10.9 mW each
fakeram7_64x256, five    6 mW each                 8.8 to 9.1 mW each
All macros                                         98.7 mW
Whole block                                        118.2 mW
=======================  ========================  ===========================

Scan
----

Every flop is a kit scan flop, and the flops form 32 chains, each within one
clock domain and stitched by location after placement. The SRAMs are outside
the chains. Chain *k* runs from scan_in[k] to scan_out[k]. The layout writes
the order of every chain to ``scan_chains.txt`` in its results.

==========  ========  ============  =================
Chains      Domain    Flops each    Flops in all
==========  ========  ============  =================
0 to 30     core_clk  528 or 529    16,392
31          d2d_clk   367           367
==========  ========  ============  =================

The longest chain takes 529 scan_clk cycles, 5.29 us at the shift frequency
of 100 MHz.

scan_mode and scan_en are used as follows.

- scan_mode at 1 makes both clock muxes select scan_clk, so scan_clk clocks
  every flop of both domains, and holds the synchronized resets inactive.
  It changes only while all three clocks are held low.
- scan_en at 1 makes every scan flop load its SI pin and enables every clock
  gate, so the chains shift.
- After scan, the flops hold arbitrary values, so the top applies both resets
  together for the minimum time, as at power-up, before functional use.

The ``shift`` mode holds scan_mode and scan_en at 1 by case analysis. Every
input, scan_in included, has a budget of 4,000 ps (40% of the period) and a
minimum of 0, and every output the same, against the mean scan_clk arrival.

========================  =========  =========  =========
Shift slack               SS         TT         FF
========================  =========  =========  =========
Setup                     +1,809 ps  +1,862 ps  +1,891 ps
Hold                      +27.2 ps   +16.5 ps   +5.9 ps
========================  =========  =========  =========

The worst setup path runs from core_rst_n to loc_valid. The worst hold is at
FF, from scan_in[12] into its chain's first flop. Neither scan_mode nor
scan_en is timed, since both are constant in each mode. The tester changes
scan_en only while scan_clk is low. In capture, with scan_mode at 1 and
scan_en at 0, the block works as in functional operation, with scan_clk
clocking both domains and the synchronized resets held inactive. Capture has
no timing mode of its own in sign-off. The testbench runs chunks in that state
(run ``clock_stop``), but no timing check covers it.

Estimates
---------

The SRAM macros (fakeram_256x128 and fakeram7_64x256) have a typical timing
and power view only. Sign-off reads that view at every corner, with the
macros' own delays derated by 10% either way. So every figure through a macro
is an estimate: the slack of paths into and out of the macros, the macros'
arcs in the Liberty views, the power and the IR drop.

===========================  ===========  ======
Figure through a macro       Value        Corner
===========================  ===========  ======
Setup slack into a macro     +124.7 ps    SS
Setup slack out of a macro   +241.7 ps    SS
Hold slack into a macro      +40.8 ps     FF
Hold slack out of a macro    +69.0 ps     SS
Power on the workload        118.2 mW     TT
IR drop, VDD / VSS           1.29% /      TT
                             1.25%
===========================  ===========  ======

Hand-off views
--------------

``make views`` writes the views of the routed block to ``build/GRADE/views``, and
``make check-views`` checks them. The check requires the ports to agree across
the LEF, the Liberty views, the netlists and the SPEF, reads the LEF into the
router, and holds the Liberty port setup, hold and clock-to-output at SS and
FF to within 5 ps of the block's own timing.

The model writer leaves out paths through a cell arc from one output pin to
another, which the kit's full adder has (SN timed from CON). Where an input's
worst path runs through full adders, as loc_ready's and loc_token's do into
the retire window's counters, its setup arc came out up to 11.7 ps less than
the block's own timing. The view script therefore times the block's input
checks in the router run that writes the model and raises any table that reads
less than them by the shortfall (``scripts/raise_model_checks.py``; its log
in ``build/GRADE/views/logs/raise_MODE_CORNER.log`` lists each raise). On the
release 1.1 layouts this raised those two inputs' setup by up to 11.7 ps at
SS and 6.3 ps at FF; every other raise was 0.01 ps, the rounding of the
model's two decimals
(``runs/012_views.rst``). Since release 1.2 only a select follows those two
ports, and on its layouts every raise is 0.01 ps of rounding, on cmd_data,
cmd_valid and scan_in (``runs/018_closure.rst``). The raise stays in the
view script as a guarded step that lists every table it raises.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - File
     - Contents
     - Use in the top
   * - ``wimberley_drr.gds``
     - the block's layout, macros included
     - merged into the die's GDS for DRC, LVS and tape-out
   * - ``wimberley_drr.v``
     - the routed Verilog netlist with the stitched scan chains
     - LVS of the die and test pattern generation
   * - ``wimberley_drr_sim.v``
     - the same netlist without physical-only cells (fill, taps, decaps)
     - gate-level simulation of the die
   * - ``wimberley_drr_scan_chains.txt``
     - the order of every chain, from its scan input to its scan output
     - test pattern generation
   * - ``wimberley_drr_SS.spef``, ``wimberley_drr_TT.spef``,
       ``wimberley_drr_FF.spef``
     - extracted parasitics at SS, TT and FF
     - flat timing of the die with the netlist
   * - ``wimberley_drr.lef``
     - outline, pins, the M7 supply straps and obstructions on M1 to M7
       outside the keep-out, with the keep-out free on every layer and M8
       and M9 free
     - placement, routing and the M8 grid of the die
   * - ``wimberley_drr_func_SS.lib``, ``wimberley_drr_func_TT.lib``,
       ``wimberley_drr_func_FF.lib``
     - timing models of the ``func`` mode at SS, TT and FF, with the clock
       insertion inside the arcs
     - the die's timing with the block as one cell
   * - ``wimberley_drr_shift_SS.lib``, ``wimberley_drr_shift_TT.lib``,
       ``wimberley_drr_shift_FF.lib``
     - timing models of the ``shift`` mode at SS, TT and FF, with the clock
       insertion inside the arcs
     - the die's timing in scan shift
   * - ``wimberley_drr_func.sdc``, ``wimberley_drr_shift.sdc``
     - the constraints of each mode with the port budgets resolved to their
       reference registers, and the skew schedule
     - flat timing of the die, and the check of the port budgets

The area in the Liberty views is the block's footprint (49,348 um2), and
their leakage is added from the power report. Every arc through an SRAM rests
on the macros' typical-only views, so it is an estimate (see Estimates).

Release 1.3
-----------

Release 1.3 culls a chunk whose hi_3 is not greater than 0 (see
:doc:`interface`, Bounds transform), by an ECO on each grade's release 1.2
layout. A die top sees no change at the ports: the pins, their order and
layers, the outline, the clocks and modes stay as in release 1.2. Fewer chunks
are of the all class, since a box wholly behind the eye is now sent to no die,
so fewer flits cross the links for the same stream. The ECO also places spare
cells (gates in clusters across the core and, where the chains allow, spare
scan flops on the chains), so a later fix can be made in metal alone; the
scan chain list grows by the new flops, and at four lanes every core chain
but one then holds 600 flops. The ECO'd grades' hand-off views come from
``make eco-views``. The new flops and the spare flops hang on clock leaves
that drive no clock gate, and a spare flop only where such a leaf lies within
32.4 um, so the core_clk insertion and skew stay as in release 1.2 (291.6,
301.1 and 302.5 ps at SS). Release 1.3 is commit 011ed41: its two- and
three-lane ECO'd grades passed the release bars, and the four-lane grade
fails them on its throughput goal alone, as in release 1.2. At four lanes
one cull flop takes its SI through a BUFx4, since its chain's SI net is
driven by a small buffer of the base; that net is internal and changes no
port timing.

Release 1.4
-----------

Release 1.4 keeps release 1.3's cull and adds the credit mend (see
:doc:`interface`, Issue, credits and retire order): a credit or token bit on
the adapter's pins at the d2d_clk edge where d2d_link_up rises is ignored,
since it arrived while the link was down. An adapter that holds its credit
lines high while the link is down, against the rule above that it announces
credits only after the rise, no longer gets one flit more than it announced.
Both changes are made by one ECO on each grade's release 1.2 layout, so the
pins, their order and layers, the outline, the clocks and modes stay as in
release 1.2. The port registers of d2d_credit and d2d_token now take their
pins through an AND with the link state, with new hold buffers, so those
inputs' timing arcs in the Liberty views change. Their row under Port
timing gives the two-lane grade's slacks from the record run of release 1.4
(sign-off's timing of the ECO'd layout), where release 1.0 had +125.6 /
+9.7 ps. The hand-off views come from ``make eco-views``.

