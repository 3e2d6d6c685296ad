name,figure,value
wimberley_drr,bench_chunk_cycles,11.998
wimberley_drr,cell_area_um2,11512.5
wimberley_drr,core_area_um2,48379.7
wimberley_drr,die_area_um2,49348.2
wimberley_drr,excepted_endpoints,17842
wimberley_drr,exceptions,11
wimberley_drr,hold_slack_ns,0.009953
wimberley_drr,max_delays_ns,0.8
wimberley_drr,period_ns,1
wimberley_drr,power_mw,118.831
wimberley_drr,setup_slack_ns,0.061704
wimberley_drr,synth_cells,58673
wimberley_drr,timed_endpoints,55904
wimberley_drr,wire_length_um,618254
wimberley_drr_lanes3,bench_chunk_cycles,8.84
wimberley_drr_lanes3,cell_area_um2,12667
wimberley_drr_lanes3,core_area_um2,50674.9
wimberley_drr_lanes3,die_area_um2,51666
wimberley_drr_lanes3,excepted_endpoints,19176
wimberley_drr_lanes3,exceptions,11
wimberley_drr_lanes3,hold_slack_ns,0.01054
wimberley_drr_lanes3,max_delays_ns,0.8
wimberley_drr_lanes3,period_ns,1
wimberley_drr_lanes3,power_mw,121.974
wimberley_drr_lanes3,setup_slack_ns,0.025179
wimberley_drr_lanes3,synth_cells,66163
wimberley_drr_lanes3,timed_endpoints,59928
wimberley_drr_lanes3,wire_length_um,687305
