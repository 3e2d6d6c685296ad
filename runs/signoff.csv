name,figure,value
wimberley_drr,bench_chunk_cycles,11.998
wimberley_drr,cell_area_um2,11451.2
wimberley_drr,core_area_um2,48379.7
wimberley_drr,die_area_um2,49348.2
wimberley_drr,excepted_endpoints,17830
wimberley_drr,exceptions,11
wimberley_drr,hold_slack_ns,0.010511
wimberley_drr,max_delays_ns,0.8
wimberley_drr,period_ns,1
wimberley_drr,power_mw,118.909
wimberley_drr,setup_slack_ns,0.090177
wimberley_drr,synth_cells,59124
wimberley_drr,timed_endpoints,55868
wimberley_drr,wire_length_um,623654
wimberley_drr-eco1,bench_chunk_cycles,11.998
wimberley_drr-eco1,cell_area_um2,11526.4
wimberley_drr-eco1,core_area_um2,48379.7
wimberley_drr-eco1,die_area_um2,49348.2
wimberley_drr-eco1,excepted_endpoints,17847
wimberley_drr-eco1,exceptions,11
wimberley_drr-eco1,hold_slack_ns,0.010505
wimberley_drr-eco1,max_delays_ns,0.8
wimberley_drr-eco1,period_ns,1
wimberley_drr-eco1,power_mw,118.982
wimberley_drr-eco1,setup_slack_ns,0.090213
wimberley_drr-eco1,synth_cells,59124
wimberley_drr-eco1,timed_endpoints,55983
wimberley_drr-eco1,wire_length_um,625171
wimberley_drr_lanes3,bench_chunk_cycles,8.402
wimberley_drr_lanes3,cell_area_um2,12806.7
wimberley_drr_lanes3,core_area_um2,50674.9
wimberley_drr_lanes3,die_area_um2,51666
wimberley_drr_lanes3,excepted_endpoints,19183
wimberley_drr_lanes3,exceptions,11
wimberley_drr_lanes3,hold_slack_ns,0.010638
wimberley_drr_lanes3,max_delays_ns,0.8
wimberley_drr_lanes3,period_ns,1
wimberley_drr_lanes3,power_mw,123.411
wimberley_drr_lanes3,setup_slack_ns,0.04605
wimberley_drr_lanes3,synth_cells,67107
wimberley_drr_lanes3,timed_endpoints,59949
wimberley_drr_lanes3,wire_length_um,687014
wimberley_drr_lanes3-eco1,bench_chunk_cycles,8.402
wimberley_drr_lanes3-eco1,cell_area_um2,12891
wimberley_drr_lanes3-eco1,core_area_um2,50674.9
wimberley_drr_lanes3-eco1,die_area_um2,51666
wimberley_drr_lanes3-eco1,excepted_endpoints,19200
wimberley_drr_lanes3-eco1,exceptions,11
wimberley_drr_lanes3-eco1,hold_slack_ns,0.010632
wimberley_drr_lanes3-eco1,max_delays_ns,0.8
wimberley_drr_lanes3-eco1,period_ns,1
wimberley_drr_lanes3-eco1,power_mw,123.504
wimberley_drr_lanes3-eco1,setup_slack_ns,0.045949
wimberley_drr_lanes3-eco1,synth_cells,67131
wimberley_drr_lanes3-eco1,timed_endpoints,60070
wimberley_drr_lanes3-eco1,wire_length_um,688594
wimberley_drr_lanes4,bench_chunk_cycles,8.228
wimberley_drr_lanes4,cell_area_um2,13628.5
wimberley_drr_lanes4,core_area_um2,52384.3
wimberley_drr_lanes4,die_area_um2,53391.8
wimberley_drr_lanes4,excepted_endpoints,19957
wimberley_drr_lanes4,exceptions,11
wimberley_drr_lanes4,hold_slack_ns,0.010906
wimberley_drr_lanes4,max_delays_ns,0.8
wimberley_drr_lanes4,period_ns,1
wimberley_drr_lanes4,power_mw,124.053
wimberley_drr_lanes4,setup_slack_ns,0.058794
wimberley_drr_lanes4,synth_cells,72563
wimberley_drr_lanes4,timed_endpoints,62293
wimberley_drr_lanes4,wire_length_um,733502
wimberley_drr_lanes4-eco1,bench_chunk_cycles,8.228
wimberley_drr_lanes4-eco1,cell_area_um2,13701
wimberley_drr_lanes4-eco1,core_area_um2,52384.3
wimberley_drr_lanes4-eco1,die_area_um2,53391.8
wimberley_drr_lanes4-eco1,excepted_endpoints,19974
wimberley_drr_lanes4-eco1,exceptions,11
wimberley_drr_lanes4-eco1,hold_slack_ns,0.010905
wimberley_drr_lanes4-eco1,max_delays_ns,0.8
wimberley_drr_lanes4-eco1,period_ns,1
wimberley_drr_lanes4-eco1,power_mw,124.112
wimberley_drr_lanes4-eco1,setup_slack_ns,0.057169
wimberley_drr_lanes4-eco1,synth_cells,72830
wimberley_drr_lanes4-eco1,timed_endpoints,62372
wimberley_drr_lanes4-eco1,wire_length_um,735971
