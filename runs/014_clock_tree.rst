Clock tree insertion: the spread between layouts, and the clock mux
====================================================================

Release 1.1 gave the three-lane grade 341.1 ps of core_clk insertion at SS,
against 350 ps, and earlier layouts of the same outline had given 371.4 ps
(grades-3) and 337.8 ps (grades-4) for a cause that was not found
(:doc:`010_grades`). Every layout here was made with ``make layout
GRADE=...`` at eight layout threads (old commits in worktrees of their
own), and judged
by ``make check-clock`` and, where the table says so, by ``signoff run -j 4
signoff/GRADE.toml --only slack,electrical``.

clock-1: the same register tree, loaded by the macro branches
-------------------------------------------------------------

The three-lane grade was laid out again at 31b254d (the release's layout
inputs) and at c2bb23f (grades-3). The clock check repeated both figures,
341.1 ps and 371.4 ps. Grades-4 was c5fe224, whose layout inputs are those
of c2bb23f, with an uncommitted rule in the trimming after routing; it was
not rebuilt. The placed, clock-tree and globally routed DEFs of the two
layouts are the same line for line, so the two differ only in what
``flow/route_schedule.tcl`` did to the macro branches after routing. Its
log shows the register mean move in the first round of branch edits::

  31b254d  round 1: ... core_clk mean 293.5 ps   round 2: ... core_clk mean 300.1 ps
  c2bb23f  round 1: ... core_clk mean 293.5 ps   round 2: ... core_clk mean 326.8 ps

The router's timer, on the extracted SPEF of each final layout, traced the
latest register (the same flop in both) from the port. Every cell and wire
from level 3 down agrees within 0.6 ps; the 30 ps sit on the root buffer's
net and the level-2 buffer that it drives::

  31b254d  clkbuf_0__020084_  BUFx8  net clknet_0__020084_  wire 114.6 um, 6 taps  12.6 ps wire, 36.4 ps cell; level 2 31.8 ps
  c2bb23f  clkbuf_0__020084_  BUFx8  net clknet_0__020084_  wire 235.8 um, 7 taps  31.9 ps wire, 38.7 ps cell; level 2 37.6 ps

The macro branches took their taps on the register tree's trunk nets. After
routing the trimming moved late branches up the tree to the root buffer's
net, gave late branches stronger tap buffers (BUFx16f) and ripped and
rerouted the nets it touched. At c2bb23f outq3's tap moved up to the root
net, which then ran to the south band, and the master's tap became BUFx16f:
the BUFx8 root drove twice the wire, and every register came about 30 ps
later. At 31b254d the mean moved 6.6 ps when the ingress tap moved up one
level, to the level-2 net. The register insertion therefore depended on
which taps the branch edits happened to choose.

clock-2: branches on the macro root alone
-----------------------------------------

Every branch now starts on the macro root's net (the buffer beside the mux,
which already fed no branch in practice) and never on the register tree, and
the trimming after routing no longer moves taps (commit 248fa53). The
branches to the south band cross most of the die from the north edge, so
their repeaters became BUFx24 every 80 um with a BUFx16f tap. A first try
with the old repeaters (BUFx12 every 40 um) gave 326.2 ps but left ingress,
outq2 and outq3 up to 58 ps late. With the fix the register mean no longer
moves between rounds (290.9 ps in all three), and c2bb23f with the same fix
gives the same tree as the current scripts, to 0.1 ps.

clock-3: SLVT clock mux and clock gates (not kept)
--------------------------------------------------

The trace put 52 ps of the 341 ps in the clock mux, the kit's RVT AO22x2
that the wrapper names. Its SLVT twin takes 30 ps, and the 175 clock gates
in SLVT took another 10 ps off the mean arrival. Three lanes gave 298.0 ps and
passed, but at two lanes the registers now came earlier than the branch to
outq3 (252 um from the pin) can reach::

  u_outq3          planned  -80.0  achieved  -61.1 ps
  FAIL u_outq3 offset -61.1 ps, planned -80.0 within 15 ps

The gates speed up the registers alone, while the mux is on the macro
branches too, so only the mux was kept.

clock-4: SLVT clock mux, held in place
--------------------------------------

The muxes take SLVT and are set FIRM once placed by their pins (commit
b807a13): legalizing the branch cells beside it had moved the core mux by
1 um and its delay by 2 ps in clock-2. In two of the two-lane layouts,
sign-off's slack check read hold at FF below the release on port paths::

  clock-2 hold/func/FF   +8.9 ps  cmd_data[153] to u_ingress.u_skid.g_entry[1].value[153]
  clock-4 hold/shift/FF  +7.8 ps  scan_in[1] to u_ingress.event_bits[6]/SI

The timing ECO read both ends above its margins. Sign-off times one corner
at a time and takes the register nearest that corner's mean as the port
delays' reference, where the ECO, with both corners loaded, takes one near
both means. Ends fed from a data input port now get a 16 ps margin in both
modes in ``flow/eco_timing.tcl`` (commit fc7f045), which only reruns the
finish stage and leaves the clock tree as it was (clock-4b). The clock
check of clock-4b at SS::

  wimberley_drr         core_clk: 15280 registers outside the schedule, mean arrival 261.3 ps, skew 22.7 ps
  wimberley_drr         core_clk insertion 293.4 ps at u_ingress.u_table.g_entry[4].entry_tag[5]$_DFF_P_/CLK
  wimberley_drr_lanes3  core_clk: 16614 registers outside the schedule, mean arrival 276.2 ps, skew 29.1 ps
  wimberley_drr_lanes3  core_clk insertion 311.8 ps at u_project.u_reciprocal.g_stage[0].tag_held[9]$_DFF_P_/CLK

Figures
-------

Clock figures are from the clock check at SS (the worst group at any
corner); slack figures are sign-off's. Release 1.1 is :doc:`013_release`.

=============================  ==========  ==========  ==========  ==========  ==========
Three lanes                    release     clock-1     clock-2     clock-3     clock-4b
=============================  ==========  ==========  ==========  ==========  ==========
Insertion, SS                  341.1 ps    371.4 ps    328.6 ps    298.0 ps    311.8 ps
Mean arrival, SS               300.2 ps    328.9 ps    291.0 ps    265.8 ps    276.2 ps
Tail (insertion less mean)     40.9 ps     42.5 ps     37.6 ps     32.2 ps     35.6 ps
Skew outside the schedule, SS  34.3 ps     34.9 ps     30.2 ps     26.9 ps     29.1 ps
Worst group off plan           10.4 ps     26.2 ps     10.4 ps     10.5 ps     12.8 ps
                               (FF)        (FF, fail)  (FF)        (SS)        (SS)
Setup, func SS                 +25.2 ps    +21.4 ps    +25.0 ps    +36.5 ps    +18.7 ps
Hold, func FF                  +10.5 ps    +10.5 ps    +11.0 ps    +10.6 ps    +10.6 ps
Hold, shift FF                 +10.5 ps    +10.5 ps    +11.0 ps    +10.6 ps    +10.6 ps
Electrical                     pass        pass        pass        pass        pass
=============================  ==========  ==========  ==========  ==========  ==========

=============================  ==========  ==========  ==========  ==========  ==========
Two lanes                      release     clock-2     clock-3     clock-4     clock-4b
=============================  ==========  ==========  ==========  ==========  ==========
Insertion, SS                  324.8 ps    319.0 ps    284.5 ps    293.4 ps    293.4 ps
Mean arrival, SS               291.3 ps    286.5 ps    254.5 ps    261.3 ps    261.3 ps
Tail (insertion less mean)     33.5 ps     32.5 ps     30.0 ps     32.1 ps     32.1 ps
Skew outside the schedule, SS  19.8 ps     19.7 ps     21.2 ps     22.7 ps     22.7 ps
Worst group off plan           10.5 ps     9.8 ps      18.9 ps     10.5 ps     10.5 ps
                               (SS)        (SS)        (SS, fail)  (TT)        (TT)
Setup, func SS                 +61.7 ps    +66.9 ps    not run     +37.1 ps    +37.1 ps
Hold, func FF                  +10.0 ps    +8.9 ps     not run     +10.9 ps    +10.9 ps
Hold, shift FF                 +10.2 ps    +10.2 ps    not run     +7.8 ps     +11.0 ps
Electrical                     pass        pass        not run     pass        pass
=============================  ==========  ==========  ==========  ==========  ==========

The clock-1 column is the c2bb23f layout; its rebuild of 31b254d repeated
the release column's clock figures exactly. Its sign-off figures are
grades-3's, not rerun.
c2bb23f with the clock-2 fix (its own trimming without the moves up the
tree) gave 328.6 ps, mean 291.0 ps, skew 30.2 ps and every group within
9.8 ps, as the current scripts do. The segment budget of the clock-4
trees is in the plan, Skew schedule, Insertion budget.

Not run and open
----------------

Not run: the whole sign-off, the views, the floorplan, budget and scan
checks, and CI on any of these layouts; the two-lane sign-off of clock-3;
grades-4's own uncommitted rule. The four-lane figure in the plan is an
estimate from the three-lane segments, not a layout. Setup at SS fell when
the mux changed, since the tree builder then built a different tree: from
+61.7 to +37.1 ps at two lanes, on the same adder in the lanes, and from
+25.2 to +18.7 ps at three, now on loc_ready into ``u_issue.loc_data[31]``.
Both still pass, and no cause beyond the new tree was traced. The worst schedule
groups sit closer to their 15 ps than in release 1.1: shadow0 at three
lanes comes 12.8 ps late at SS and on plan at FF, since one chain stage
(about 19 ps at SS) is too coarse to meet both, and outq3 at two lanes comes
10.3 ps late, since its branch starts at the mux on the north edge, 252 um
away. A register tree faster still than clock-4's needs faster far branches
first, as clock-3 showed.
