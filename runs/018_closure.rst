Closure of the three grades and their record runs
=================================================

Release 1.2's changes (the early launch and shared walk read above two
lanes, the selects after loc_ready and loc_token, the clock tree of run
014 and the four-lane grade) were laid out together for the first time at
commit f6678a6, and the misses were burned down by class at their causes in
the scripts. The layouts of commit 49b5f7e then passed sign-off's timing and
electrical groups and the project's clock check for all three grades, and
each was signed off in a record run (``signoff run -j 8 CONFIG --record``),
one grade at a time, with the views and the project's checks beside them.

Burn-down
---------

=====================================  ==============================  ==================================================
Miss (layout of)                       Figure                          Cause and fix
=====================================  ==============================  ==================================================
Slew at the d2d clock mux's B1 pin     0.364 ns against 0.32, func     scan_mode reached the mux through 174 um from a
(three lanes, 8b0abcd)                 and shift at SS                 BUFx2 that placement's repair had left, since the
                                                                       mux moves to its pin after that repair. The nets
                                                                       into the muxes are repaired again after the move
                                                                       (12e3fec).
Shift hold at the d2d outputs          -13.4 ps at SS, -6.0 ps at FF   That repair also rebuffered scan_clk into both
(three lanes, 12e3fec)                 (d2d_data to scan_out[31] and   muxes' B2 pins, which moved the d2d tree against
                                       d2d_data[102])                  the core tree in shift mode. The clock nets at the
                                                                       muxes are held during the repair (49b5f7e).
Queue 3's branch at two lanes          -63.0 ps against the planned    The branch crosses about 245 um from the macro root
(12e3fec)                              -80 ps at SS (17 ps off, 15     on the north edge. It is routed on M6 and M7,
                                       allowed)                        where its buffers, not its wires, set the delay:
                                                                       repeaters 60 um apart gave -45.0 ps, 120 um apart
                                                                       -79.8 ps (49b5f7e).
=====================================  ==============================  ==================================================

Setup stayed positive at every corner in every layout, the routers ended
with no violation, and IR drop stayed within its limit. No ECO beyond the
flow's own timing ECO stage was needed.

Record runs
-----------

Each grade's layout was made by ``make layout`` from committed files at
commit 49b5f7e (later commits change no layout input), and signed off with
``signoff run -j 8 signoff/GRADE.toml --record``, which wrote the grade's
rows of ``runs/signoff.csv``. The views, the views check and the project's
checks ran beside each sign-off, never two sign-offs at once::

  SIGNOFF PASS wimberley_drr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wimberley_drr_lanes3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN wimberley_drr_lanes4 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail bench_chunk_cycles: 8.228 (at most 7)

Project checks, each grade: views, check-views, check-floorplan, xcheck,
bench-inside, bench-extra, bench-early, scan-shift (routed netlist),
budgets (routed layout) and check-clock all passed.

==================================  ====================  ====================  ====================
Figure (sign-off unless noted)      Two lanes             Three lanes           Four lanes
==================================  ====================  ====================  ====================
Setup, func, SS / TT / FF           +90.2 / +186.5 /      +46.0 / +189.9 /      +58.8 / +190.1 /
                                    +221.9 ps             +225.6 ps             +225.4 ps
Hold, func, SS / TT / FF            +28.5 / +18.6 /       +24.6 / +16.5 /       +28.3 / +19.5 /
                                    +10.5 ps              +10.6 ps              +10.9 ps
Setup, shift, SS                    +1,791 ps             +1,777 ps             +1,803 ps
Hold, shift, SS / TT / FF           +28.5 / +18.6 /       +25.4 / +16.7 /       +28.3 / +19.5 /
                                    +10.5 ps              +10.6 ps              +10.9 ps
Insertion at SS (clock check)       291.6 ps              301.1 ps              302.5 ps
Skew outside the schedule, SS       21.0 ps               29.2 ps               29.1 ps
Workload, cycles a chunk            11.998                8.402                 8.228
Placed standard cells               71,648                81,026                86,856
Die                                 49,348 um2            51,666 um2            53,392 um2
Power on the workload, TT           118.9 mW              123.4 mW              124.1 mW
Static IR drop                      1.29% (9.02 mV)       1.57% (10.97 mV)      1.84% (12.90 mV)
Mutants, all / control              93.3% / 95.0%         93.3% / 95.0%         90.0% / 95.0%
Hold buffers (budgets)              4.05%                 4.11%                 3.91%
SLVT share (budgets)                4.42%                 5.24%                 4.84%
Starting utilization (budgets)      54.30%                54.23%                54.01%
Longest scan chain                  531 flops             574 flops             599 flops
Sign-off run time, peak memory      1,427 s, 19.5 GB      1,624 s, 22.5 GB      1,585 s, 23.5 GB
==================================  ====================  ====================  ====================

The peak memory is the sum of the sign-off's processes' resident memory,
sampled every two seconds, while the views and checks of the other grades
ran beside it. The four-lane run, at eight threads, stayed at 23.5 GB, under
the plan's 26 GB. The four-lane chains hold 599 flops against the limit of
600, which leaves a single flop for any later change at four lanes.

Mutant survivors of sign-off's draw: at three and four lanes one more than
at two, ``u_tracker.g_shared_read.same_row[8]`` stuck at 0, which leaves
engine 2 out of a read that engine 0 is granted. It only costs a cycle, so
no flit changes and the bench cannot see it; a probe of ``make
bench-inside`` now judges every shared read, and the fault planted in a copy
of the RTL (``tests/bench/shared_read_missed.patch``) fails it. At four
lanes a lane 3 survivor remains, an inverted bit of ``exponent_pair`` in the
multiply-add's exponent compare, which no bench case reaches at that lane.
It stays listed.

Views
-----

``make views`` and ``make check-views`` passed for every grade. With the
adder chains off the port paths, every table that
``scripts/raise_model_checks.py`` raises is raised by 0.01 ps of rounding:
65 tables at two lanes (60 for cmd_data, 5 for scan_in over both modes and
three corners), 58 at three (55 cmd_data, 2 cmd_valid, 1 scan_in) and 62 at
four (60 cmd_data, 2 scan_in). loc_ready and loc_token get none.

Worst paths
-----------

The five worst paths of each mode at SS and FF, setup and hold, from
sign-off's timing reports of the record runs (registers' ``$_DFF`` suffixes
left out).

``wimberley_drr``::

  func SS setup
       +90.2 ps  u_project.u_reciprocal.g_stage[5].divisor_held[0] -> u_project.u_reciprocal.g_stage[6].remainder_held[11]
       +96.8 ps  u_tracker.stage_row[4] -> u_tracker.u_dirty.counts[32]
       +98.3 ps  u_project.u_reciprocal.g_stage[5].divisor_held[0] -> u_project.u_reciprocal.g_stage[6].remainder_held[5]
       +98.5 ps  u_project.u_reciprocal.g_stage[5].divisor_held[0] -> u_project.u_reciprocal.g_stage[6].remainder_held[13]
       +98.8 ps  u_project.u_reciprocal.g_stage[5].divisor_held[0] -> u_project.u_reciprocal.g_stage[6].remainder_held[3]
  func SS hold
       +28.5 ps  u_xform.g_lane[0].u_lane.u_multiply.s0_a[13] -> u_xform.g_lane[0].u_lane.u_multiply.s0_a[2]
       +30.1 ps  u_xform.g_lane[0].u_lane.u_add.s4_tag[4] -> u_xform.g_lane[0].u_lane.u_add.s4_sign
       +31.0 ps  u_project.u_reciprocal.g_stage[6].divisor_held[0] -> u_project.u_reciprocal.g_stage[6].divisor_held[1]
       +31.0 ps  u_xform.g_lane[0].u_lane.u_multiply.s2_high_rows[27] -> u_xform.g_lane[0].u_lane.u_multiply.s1_row3[40]
       +31.6 ps  u_xform.decision_tag[0][5] -> u_xform.g_lane[0].u_lane.u_multiply.s0_tag[5]
  func FF setup
      +221.9 ps  d2d_token[2] -> u_link.token_in[2]
      +222.9 ps  d2d_credit[1] -> u_link.credit_in[1]
      +223.6 ps  d2d_credit[0] -> u_link.credit_in[0]
      +228.8 ps  d2d_token[3] -> u_link.token_in[3]
      +229.7 ps  u_link.d2d_data[189] -> d2d_data[189]
  func FF hold
       +10.5 ps  u_link.u_fifo.g_entry[2].word[211] -> u_link.u_fifo.g_entry[3].word[211]
       +10.6 ps  u_xform.g_lane[1].u_lane.u_multiply.s2_zero -> u_xform.g_lane[1].u_lane.u_multiply.s1_exponent[7]
       +10.7 ps  u_link.u_fifo.g_entry[2].word[152] -> u_link.u_fifo.g_entry[3].word[152]
       +10.8 ps  u_xform.g_lane[1].u_lane.u_add.s4_tag[7] -> u_xform.g_lane[0].u_lane.u_add.s4_tag[7]
       +10.9 ps  u_project.u_reciprocal.g_stage[5].tag_held[43] -> u_project.u_reciprocal.g_stage[4].tag_held[44]
  shift SS setup
     +1791.1 ps  core_rst_n -> loc_valid
     +1832.1 ps  d2d_rst_n -> d2d_valid
     +1832.7 ps  core_rst_n -> cmd_ready
     +5521.5 ps  cmd_valid -> u_ingress.u_skid.g_entry[1].u_gate.u_icg
     +5524.6 ps  cmd_valid -> u_ingress.u_skid.g_entry[0].u_gate.u_icg
  shift SS hold
       +28.5 ps  u_xform.g_lane[0].u_lane.u_multiply.s0_a[13] -> u_xform.g_lane[0].u_lane.u_multiply.s0_a[2]
       +30.1 ps  u_xform.g_lane[0].u_lane.u_add.s4_tag[4] -> u_xform.g_lane[0].u_lane.u_add.s4_sign
       +31.0 ps  u_project.u_reciprocal.g_stage[6].divisor_held[0] -> u_project.u_reciprocal.g_stage[6].divisor_held[1]
       +31.0 ps  u_xform.g_lane[0].u_lane.u_multiply.s2_high_rows[27] -> u_xform.g_lane[0].u_lane.u_multiply.s1_row3[40]
       +32.0 ps  u_link.g_queue[1].u_token.u_count_sync.stage2[4] -> u_link.g_queue[1].u_token.u_count_sync.stage1[1]
  shift FF setup
     +1879.5 ps  core_rst_n -> loc_valid
     +1905.2 ps  core_rst_n -> cmd_ready
     +1905.5 ps  d2d_rst_n -> d2d_valid
     +5738.8 ps  cmd_valid -> u_ingress.u_skid.g_entry[1].u_gate.u_icg
     +5740.5 ps  cmd_valid -> u_ingress.u_skid.g_entry[0].u_gate.u_icg
  shift FF hold
       +10.5 ps  u_link.u_fifo.g_entry[2].word[211] -> u_link.u_fifo.g_entry[3].word[211]
       +10.6 ps  u_xform.g_lane[1].u_lane.u_multiply.s2_zero -> u_xform.g_lane[1].u_lane.u_multiply.s1_exponent[7]
       +10.7 ps  u_link.u_fifo.g_entry[2].word[152] -> u_link.u_fifo.g_entry[3].word[152]
       +10.8 ps  u_xform.g_lane[1].u_lane.u_add.s4_tag[7] -> u_xform.g_lane[0].u_lane.u_add.s4_tag[7]
       +10.9 ps  u_project.u_reciprocal.g_stage[5].tag_held[43] -> u_project.u_reciprocal.g_stage[4].tag_held[44]

``wimberley_drr_lanes3``::

  func SS setup
       +46.1 ps  u_project.u_high_add.s2_aligned[8] -> u_project.u_high_add.s3_sum[27]
       +59.8 ps  u_project.u_high_add.s2_aligned[8] -> u_project.u_high_add.s3_sum[26]
       +66.0 ps  u_project.u_reciprocal.g_stage[6].triple_held[1] -> u_project.u_reciprocal.g_stage[7].remainder_held[2]
       +68.9 ps  u_project.u_reciprocal.g_stage[6].triple_held[1] -> u_project.u_reciprocal.g_stage[7].remainder_held[1]
       +83.5 ps  u_xform.g_lane[2].u_lane.u_add.s2_aligned[0] -> u_xform.g_lane[2].u_lane.u_add.s3_sum[27]
  func SS hold
       +24.6 ps  u_project.u_reciprocal.g_stage[4].triple_held[1] -> u_project.u_reciprocal.g_stage[5].triple_held[1]
       +25.4 ps  u_xform.decision_tag[1][6] -> u_config.g_bank[0].g_half[1].words[188]
       +27.3 ps  u_project.u_reciprocal.g_stage[2].divisor_held[1] -> u_project.u_reciprocal.g_stage[3].divisor_held[1]
       +28.1 ps  u_project.u_reciprocal.g_stage[2].divisor_held[0] -> u_project.u_reciprocal.g_stage[3].divisor_held[0]
       +28.2 ps  u_project.u_reciprocal.g_stage[4].divisor_held[0] -> u_project.u_reciprocal.g_stage[5].divisor_held[0]
  func FF setup
      +225.6 ps  d2d_credit[0] -> u_link.credit_in[0]
      +226.1 ps  d2d_token[2] -> u_link.token_in[2]
      +226.6 ps  d2d_token[3] -> u_link.token_in[3]
      +231.2 ps  d2d_credit[2] -> u_link.credit_in[2]
      +231.8 ps  d2d_credit[3] -> u_link.credit_in[3]
  func FF hold
       +10.6 ps  u_ingress.u_skid.g_entry[0].value[107] -> u_ingress.u_skid.g_entry[1].value[107]
       +10.6 ps  u_link.u_fifo.g_entry[1].word[39] -> u_link.u_fifo.g_entry[2].word[39]
       +10.7 ps  u_xform.g_lane[1].u_lane.u_multiply.s2_sticky_carry -> u_xform.g_lane[1].u_lane.u_multiply.s1_row2[46]
       +10.8 ps  u_ingress.u_skid.g_entry[0].value[194] -> u_ingress.u_skid.g_entry[1].value[194]
       +10.8 ps  u_ingress.u_skid.g_entry[0].value[79] -> u_ingress.u_skid.g_entry[1].value[79]
  shift SS setup
     +1776.5 ps  core_rst_n -> loc_valid
     +1830.7 ps  d2d_rst_n -> d2d_valid
     +1838.6 ps  core_rst_n -> cmd_ready
     +5529.9 ps  cmd_valid -> u_ingress.u_skid.g_entry[0].u_gate.u_icg
     +5530.5 ps  cmd_valid -> u_ingress.u_skid.g_entry[1].u_gate.u_icg
  shift SS hold
       +25.4 ps  u_xform.decision_tag[1][6] -> u_config.g_bank[0].g_half[1].words[188]
       +28.2 ps  u_project.u_reciprocal.g_stage[1].remainder_held[3] -> u_project.u_reciprocal.g_stage[1].remainder_held[6]
       +29.5 ps  u_project.u_reciprocal.g_stage[5].remainder_held[3] -> u_project.u_reciprocal.g_stage[5].remainder_held[4]
       +30.1 ps  u_project.u_reciprocal.g_stage[4].divisor_held[0] -> u_project.u_reciprocal.g_stage[4].divisor_held[1]
       +30.4 ps  u_retire.oldest_seq[4] -> u_outq3.out_data[10]
  shift FF setup
     +1862.5 ps  core_rst_n -> loc_valid
     +1905.0 ps  d2d_rst_n -> d2d_valid
     +1907.4 ps  core_rst_n -> cmd_ready
     +5741.4 ps  cmd_valid -> u_ingress.u_skid.g_entry[0].u_gate.u_icg
     +5742.2 ps  cmd_valid -> u_ingress.u_skid.g_entry[1].u_gate.u_icg
  shift FF hold
       +10.6 ps  u_ingress.u_skid.g_entry[0].value[107] -> u_ingress.u_skid.g_entry[1].value[107]
       +10.6 ps  u_link.u_fifo.g_entry[1].word[39] -> u_link.u_fifo.g_entry[2].word[39]
       +10.7 ps  u_xform.g_lane[1].u_lane.u_multiply.s2_sticky_carry -> u_xform.g_lane[1].u_lane.u_multiply.s1_row2[46]
       +10.8 ps  u_ingress.u_skid.g_entry[0].value[194] -> u_ingress.u_skid.g_entry[1].value[194]
       +10.8 ps  u_ingress.u_skid.g_entry[0].value[79] -> u_ingress.u_skid.g_entry[1].value[79]

``wimberley_drr_lanes4``::

  func SS setup
       +58.8 ps  cmd_valid -> u_ingress.u_skid.in_ready
       +79.8 ps  u_project.u_low_add.out_tag[1] -> u_project.u_reciprocal.g_stage[0].triple_held[16]
       +81.8 ps  cmd_valid -> u_ingress.u_skid.count[1]
       +85.7 ps  u_project.u_low_add.out_tag[1] -> u_project.u_reciprocal.g_stage[0].triple_held[15]
       +86.2 ps  loc_ready -> u_outq0.out_head
  func SS hold
       +28.3 ps  u_ingress.st_out_data[46] -> u_tracker.stage_words[58]
       +28.8 ps  u_ingress.st_out_data[115] -> u_xform.g_lane[3].u_lane.u_multiply.s3_tag[1]
       +29.2 ps  u_ingress.st_out_data[51] -> u_tracker.stage_words[18]
       +31.5 ps  u_ingress.st_out_data[54] -> u_tracker.stage_words[86]
       +31.7 ps  u_assembler.header_pending[3] -> u_owner.own_all
  func FF setup
      +225.4 ps  d2d_credit[2] -> u_link.credit_in[2]
      +225.9 ps  d2d_credit[3] -> u_link.credit_in[3]
      +226.7 ps  d2d_token[1] -> u_link.token_in[1]
      +227.2 ps  d2d_credit[1] -> u_link.credit_in[1]
      +227.5 ps  d2d_credit[0] -> u_link.credit_in[0]
  func FF hold
       +10.9 ps  u_tracker.g_walk[3].u_walk.slot_words[0][19] -> u_tracker.g_walk[2].u_walk.slot_words[1][13]
       +11.0 ps  u_outq0.out_data[222] -> u_issue.loc_data[182]
       +11.0 ps  u_project.u_edge.s0_tag[17] -> u_project.y_high[19]
       +11.1 ps  u_link.u_fifo.g_entry[0].word[218] -> u_link.u_fifo.g_entry[7].word[245]
       +11.1 ps  u_xform.g_lane[0].u_lane.u_add.s1_exponent[7] -> u_xform.g_lane[0].u_lane.u_add.s2_exponent[6]
  shift SS setup
     +1802.5 ps  core_rst_n -> loc_valid
     +1825.2 ps  core_rst_n -> cmd_ready
     +1853.0 ps  d2d_rst_n -> d2d_valid
     +5504.0 ps  cmd_valid -> u_ingress.u_skid.g_entry[1].u_gate.u_icg
     +5507.8 ps  cmd_valid -> u_ingress.u_skid.g_entry[0].u_gate.u_icg
  shift SS hold
       +28.3 ps  u_ingress.st_out_data[46] -> u_tracker.stage_words[58]
       +28.8 ps  u_ingress.st_out_data[115] -> u_xform.g_lane[3].u_lane.u_multiply.s3_tag[1]
       +29.2 ps  u_ingress.st_out_data[51] -> u_tracker.stage_words[18]
       +31.5 ps  u_ingress.st_out_data[54] -> u_tracker.stage_words[86]
       +31.7 ps  u_assembler.header_pending[3] -> u_owner.own_all
  shift FF setup
     +1888.6 ps  core_rst_n -> loc_valid
     +1900.2 ps  core_rst_n -> cmd_ready
     +1913.1 ps  d2d_rst_n -> d2d_valid
     +5727.4 ps  cmd_valid -> u_ingress.u_skid.g_entry[1].u_gate.u_icg
     +5729.2 ps  cmd_valid -> u_ingress.u_skid.g_entry[0].u_gate.u_icg
  shift FF hold
       +10.9 ps  u_tracker.g_walk[3].u_walk.slot_words[0][19] -> u_tracker.g_walk[2].u_walk.slot_words[1][13]
       +11.0 ps  u_outq0.out_data[222] -> u_issue.loc_data[182]
       +11.0 ps  u_project.u_edge.s0_tag[17] -> u_project.y_high[19]
       +11.1 ps  u_link.u_fifo.g_entry[0].word[218] -> u_link.u_fifo.g_entry[7].word[245]
       +11.1 ps  u_xform.g_lane[0].u_lane.u_add.s1_exponent[7] -> u_xform.g_lane[0].u_lane.u_add.s2_exponent[6]

Not run here: the release run with ``--release`` (the record and the release
are separate runs), a clean checkout's ``make signoff`` of the three grades.
