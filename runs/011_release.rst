Release 1.1
===========

Commit 7bd275c was cloned into a folder beside the locked limits, with
``build/`` linked to an empty folder, and built with ``make signoff THREADS=8
SIGNOFF_ARGS="--release --record"``. The make run laid out both grades side
by side from committed files, wrote each grade's views and ran the project's
checks. The sign-off command itself refused the two flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so on the same build each grade was signed off twice more, ``signoff run
signoff/GRADE.toml --record`` (which wrote ``runs/signoff.csv``) and then
``signoff run signoff/GRADE.toml --release``. The two record runs overlapped
by half an hour, as did the two release runs; memory in use stayed under 30 GB.

Verdicts
--------

::

  wimberley_drr        --record:   SIGNOFF PASS wimberley_drr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  wimberley_drr        --release:  SIGNOFF PASS wimberley_drr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  wimberley_drr_lanes3 --record:   SIGNOFF PASS wimberley_drr_lanes3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  wimberley_drr_lanes3 --release:  SIGNOFF PASS wimberley_drr_lanes3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project checks of the make run, for each grade::

  check-floorplan: pass
  check-clock: pass
  check-views: fail
  xcheck: pass
  bench-inside: pass
  bench-extra: pass
  scan-shift: pass
  budgets: pass

The views check failed in both grades on the same two ports::

  FAIL: func SS model: port setup of loc_ready (fall, core_clk) is 98.53 ps, the block's 109.87 ps, -11.34 ps apart
  FAIL: func SS model: port setup of loc_token (rise, core_clk) is 101.31 ps, the block's 112.98 ps, -11.67 ps apart
  FAIL: func FF model: port setup of loc_ready (fall, core_clk) is 30.83 ps, the block's 36.56 ps, -5.73 ps apart
  FAIL: func FF model: port setup of loc_token (rise, core_clk) is 33.02 ps, the block's 38.54 ps, -5.52 ps apart

(two lanes; three lanes up to 10.45 ps at SS and 6.25 ps at FF). Hold and
clock-to-output agreed within 0.7 ps at every port. The router's timer puts
the worst path from loc_ready at ``u_retire.owed[0][5]``, through a chain of
full adders, with its capture clock at 283.0 ps against a mean of about
293 ps at SS, so the model's arcs read about the capture flop's offset less
than the block. Release 1.0's views agreed within 1.03 ps. Not found: why the
model writer leaves out that offset here. The item stands in
``signoff/pending``.

Figures
-------

========================================  ===================  ====================
Figure (sign-off, release runs)           ``wimberley_drr``    ``wimberley_drr_lanes3``
========================================  ===================  ====================
Setup, func, SS / TT / FF (ps)            +61.7 / +202.0 /     +25.2 / +174.9 /
                                          +233.3               +234.7
Hold, func, SS / TT / FF (ps)             +24.6 / +16.6 /      +30.8 / +19.3 /
                                          +10.0                +10.5
Hold, shift, SS / TT / FF (ps)            +29.1 / +18.7 /      +32.0 / +19.3 /
                                          +10.2                +10.5
Mean clock arrival, core_clk, SS (ps)     292.6                300.9
IR drop                                   1.29% (9.02 mV)      1.32% (9.26 mV)
Power on the workload, TT                 118.8 mW             122.0 mW
Placed cells                              70,971               79,642
Die area                                  49,348 um2           51,666 um2
Workload                                  12.00 cycles         8.84 cycles
Mutants, all / control                    93.3% / 95%          93.3% / 95%
========================================  ===================  ====================

Five worst paths
----------------

The five worst setup and hold paths of each mode at SS and FF, from the
release runs' reports (``build/signoff/GRADE/timing/MODE/CORNER/``), start
and end points only::

  wimberley_drr func SS setup (15 paths in the report):
       +61.7 ps  u_xform.g_lane[1].u_lane.u_add.s2_subtract$_DFF_P_ -> u_xform.g_lane[1].u_lane.u_add.s3_sum[26]$_DFF_P_
       +70.3 ps  u_xform.g_lane[0].u_lane.u_add.s2_large[0]$_DFF_P_ -> u_xform.g_lane[0].u_lane.u_add.s3_sum[27]$_DFF_P_
       +82.3 ps  loc_ready -> u_retire.owed[0][5]$_DFF_P_
       +89.5 ps  u_xform.g_lane[1].u_lane.u_add.s2_subtract$_DFF_P_ -> u_xform.g_lane[1].u_lane.u_add.s3_sum[27]$_DFF_P_
       +89.6 ps  u_xform.g_lane[1].u_lane.u_multiply.s0_a[12]$_DFF_P_ -> u_xform.g_lane[1].u_lane.u_multiply.s1_row0[34]$_DFF_P_
  wimberley_drr func SS hold (10 paths in the report):
       +24.6 ps  u_project.u_reciprocal.g_stage[3].divisor_held[2]$_DFF_P_ -> u_project.u_reciprocal.g_stage[4].divisor_held[2]$_DFF_P_
       +29.1 ps  u_project.u_reciprocal.g_stage[6].remainder_held[3]$_DFF_P_ -> u_project.u_reciprocal.g_stage[6].remainder_held[8]$_DFF_P_
       +29.2 ps  u_project.u_reciprocal.g_stage[1].divisor_held[1]$_DFF_P_ -> u_project.u_reciprocal.g_stage[2].divisor_held[1]$_DFF_P_
       +31.8 ps  u_tracker.stage_row[0]$_DFF_P_ -> u_tracker.stage_row[1]$_DFF_P_
       +32.2 ps  u_link.g_queue[2].u_credit.u_count_sync.stage2[4]$_DFF_P_ -> u_link.g_queue[2].u_credit.returned[0]$_DFF_P_
  wimberley_drr func FF setup (15 paths in the report):
      +233.3 ps  d2d_token[3] -> u_link.token_in[3]$_DFF_P_
      +235.8 ps  d2d_credit[2] -> u_link.credit_in[2]$_DFF_P_
      +236.0 ps  d2d_token[2] -> u_link.token_in[2]$_DFF_P_
      +236.2 ps  d2d_credit[0] -> u_link.credit_in[0]$_DFF_P_
      +236.2 ps  d2d_token[1] -> u_link.token_in[1]$_DFF_P_
  wimberley_drr func FF hold (10 paths in the report):
       +10.0 ps  cmd_data[4] -> u_ingress.u_skid.g_entry[1].value[4]$_DFF_P_
       +10.7 ps  u_outq0.out_data[254]$_DFFE_PP_ -> u_ingress.dr_out_data[113]$_DFF_P_
       +10.8 ps  u_project.u_reciprocal.g_stage[3].divisor_held[2]$_DFF_P_ -> u_project.u_reciprocal.g_stage[4].divisor_held[2]$_DFF_P_
       +10.9 ps  u_outq0.out_data[240]$_DFFE_PP_ -> u_ingress.dr_out_data[112]$_DFF_P_
       +11.0 ps  u_link.u_fifo.g_entry[0].word[129]$_DFF_P_ -> u_link.u_fifo.g_entry[6].word[84]$_DFF_P_
  wimberley_drr shift SS setup (5 paths in the report):
     +1806.8 ps  core_rst_n -> loc_valid
     +1830.5 ps  d2d_rst_n -> d2d_valid
     +1841.8 ps  core_rst_n -> cmd_ready
     +5579.1 ps  cmd_valid -> u_ingress.u_skid.g_entry[1].u_gate.u_icg
     +5582.9 ps  cmd_valid -> u_ingress.u_skid.g_entry[0].u_gate.u_icg
  wimberley_drr shift SS hold (5 paths in the report):
       +29.1 ps  u_project.u_reciprocal.g_stage[6].remainder_held[3]$_DFF_P_ -> u_project.u_reciprocal.g_stage[6].remainder_held[8]$_DFF_P_
       +31.8 ps  u_tracker.stage_row[0]$_DFF_P_ -> u_tracker.stage_row[1]$_DFF_P_
       +32.2 ps  u_link.g_queue[2].u_credit.u_count_sync.stage2[4]$_DFF_P_ -> u_link.g_queue[2].u_credit.returned[0]$_DFF_P_
       +32.5 ps  u_link.d2d_data[245]$_DFFE_PP_ -> u_link.d2d_data[204]$_DFFE_PP_
       +32.5 ps  u_tracker.g_walk[1].u_walk.u_search.group_any_q[7]$_DFF_P_ -> u_tracker.g_walk[1].u_walk.u_search.group_first_q[3][2]$_DFF_P_
  wimberley_drr shift FF setup (5 paths in the report):
     +1888.7 ps  core_rst_n -> loc_valid
     +1904.7 ps  d2d_rst_n -> d2d_valid
     +1909.2 ps  core_rst_n -> cmd_ready
     +5757.3 ps  cmd_valid -> u_ingress.u_skid.g_entry[1].u_gate.u_icg
     +5759.3 ps  cmd_valid -> u_ingress.u_skid.g_entry[0].u_gate.u_icg
  wimberley_drr shift FF hold (5 paths in the report):
       +10.2 ps  scan_in[30] -> u_link.u_fifo.g_entry[1].word[52]$_DFF_P_
       +10.6 ps  scan_in[29] -> u_link.u_fifo.g_entry[1].word[142]$_DFF_P_
       +10.7 ps  u_outq0.out_data[254]$_DFFE_PP_ -> u_ingress.dr_out_data[113]$_DFF_P_
       +10.9 ps  u_outq0.out_data[240]$_DFFE_PP_ -> u_ingress.dr_out_data[112]$_DFF_P_
       +11.0 ps  u_link.u_fifo.g_entry[0].word[129]$_DFF_P_ -> u_link.u_fifo.g_entry[6].word[84]$_DFF_P_
  wimberley_drr_lanes3 func SS setup (15 paths in the report):
       +25.2 ps  loc_ready -> u_retire.owed[0][5]$_DFF_P_
       +39.1 ps  loc_ready -> u_outq0.space[2]$_DFFE_PP_
       +42.6 ps  loc_ready -> u_outq0.read_pointer[5]$_DFF_P_
       +49.8 ps  loc_ready -> u_retire.owed[0][4]$_DFF_P_
       +53.3 ps  loc_ready -> u_outq0.space[4]$_DFFE_PP_
  wimberley_drr_lanes3 func SS hold (10 paths in the report):
       +30.8 ps  u_project.u_reciprocal.g_stage[2].divisor_held[0]$_DFF_P_ -> u_project.u_reciprocal.g_stage[3].divisor_held[0]$_DFF_P_
       +31.7 ps  u_project.u_reciprocal.g_stage[6].triple_held[2]$_DFF_P_ -> u_project.u_reciprocal.g_stage[7].triple_held[2]$_DFF_P_
       +32.0 ps  u_tracker.stage_row[0]$_DFF_P_ -> u_tracker.stage_row[1]$_DFF_P_
       +32.3 ps  u_link.g_queue[2].u_token.u_count_sync.stage2[4]$_DFF_P_ -> u_outq3.head_flags[43]$_DFFE_PP_
       +32.3 ps  u_project.u_reciprocal.g_stage[2].remainder_held[0]$_DFF_P_ -> u_project.u_reciprocal.g_stage[2].divisor_held[0]$_DFF_P_
  wimberley_drr_lanes3 func FF setup (15 paths in the report):
      +234.7 ps  d2d_credit[3] -> u_link.credit_in[3]$_DFF_P_
      +234.8 ps  d2d_credit[2] -> u_link.credit_in[2]$_DFF_P_
      +235.3 ps  d2d_credit[1] -> u_link.credit_in[1]$_DFF_P_
      +235.5 ps  d2d_token[3] -> u_link.token_in[3]$_DFF_P_
      +235.7 ps  d2d_credit[0] -> u_link.credit_in[0]$_DFF_P_
  wimberley_drr_lanes3 func FF hold (10 paths in the report):
       +10.5 ps  u_xform.g_lane[0].u_lane.u_multiply.s2_tag[1]$_DFF_P_ -> u_xform.g_lane[0].u_lane.u_multiply.s1_exponent[1]$_DFF_P_
       +10.7 ps  u_link.u_fifo.g_entry[4].word[25]$_DFF_P_ -> u_link.u_fifo.g_entry[5].word[127]$_DFF_P_
       +10.7 ps  u_xform.g_lane[1].u_lane.u_multiply.out_tag[7]$_DFF_P_ -> u_xform.g_lane[2].u_lane.u_multiply.out_product[31]$_DFF_P_
       +10.9 ps  u_project.u_edge.s2_product[1]$_DFF_P_ -> u_project.u_edge.s1_row2[14]$_DFF_P_
       +11.0 ps  u_project.u_reciprocal.g_stage[4].tag_held[49]$_DFF_P_ -> u_project.u_reciprocal.g_stage[3].tag_held[11]$_DFF_P_
  wimberley_drr_lanes3 shift SS setup (5 paths in the report):
     +1835.0 ps  d2d_rst_n -> d2d_valid
     +1843.7 ps  core_rst_n -> loc_valid
     +1880.8 ps  core_rst_n -> cmd_ready
     +5575.9 ps  cmd_valid -> u_ingress.u_skid.g_entry[0].u_gate.u_icg
     +5589.9 ps  cmd_valid -> u_ingress.u_skid.g_entry[1].u_gate.u_icg
  wimberley_drr_lanes3 shift SS hold (5 paths in the report):
       +32.0 ps  u_tracker.stage_row[0]$_DFF_P_ -> u_tracker.stage_row[1]$_DFF_P_
       +32.3 ps  u_link.g_queue[2].u_token.u_count_sync.stage2[4]$_DFF_P_ -> u_outq3.head_flags[43]$_DFFE_PP_
       +32.3 ps  u_project.u_reciprocal.g_stage[2].remainder_held[0]$_DFF_P_ -> u_project.u_reciprocal.g_stage[2].divisor_held[0]$_DFF_P_
       +34.5 ps  u_xform.g_lane[1].u_lane.u_add.s3_tag[8]$_DFF_P_ -> u_xform.g_lane[0].u_lane.u_add.out_tag[15]$_DFF_P_
       +34.7 ps  u_project.u_reciprocal.g_stage[2].triple_held[1]$_DFF_P_ -> u_project.u_reciprocal.g_stage[2].divisor_held[3]$_DFF_P_
  wimberley_drr_lanes3 shift FF setup (5 paths in the report):
     +1896.9 ps  core_rst_n -> loc_valid
     +1906.9 ps  d2d_rst_n -> d2d_valid
     +1923.1 ps  core_rst_n -> cmd_ready
     +5763.2 ps  cmd_valid -> u_ingress.u_skid.g_entry[0].u_gate.u_icg
     +5768.6 ps  cmd_valid -> u_ingress.u_skid.g_entry[1].u_gate.u_icg
  wimberley_drr_lanes3 shift FF hold (5 paths in the report):
       +10.5 ps  u_xform.g_lane[0].u_lane.u_multiply.s2_tag[1]$_DFF_P_ -> u_xform.g_lane[0].u_lane.u_multiply.s1_exponent[1]$_DFF_P_
       +10.7 ps  u_link.u_fifo.g_entry[4].word[25]$_DFF_P_ -> u_link.u_fifo.g_entry[5].word[127]$_DFF_P_
       +10.7 ps  u_xform.g_lane[1].u_lane.u_multiply.out_tag[7]$_DFF_P_ -> u_xform.g_lane[2].u_lane.u_multiply.out_product[31]$_DFF_P_
       +10.9 ps  u_project.u_edge.s2_product[1]$_DFF_P_ -> u_project.u_edge.s1_row2[14]$_DFF_P_
       +11.0 ps  u_project.u_reciprocal.g_stage[4].tag_held[49]$_DFF_P_ -> u_project.u_reciprocal.g_stage[3].tag_held[11]$_DFF_P_
