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
