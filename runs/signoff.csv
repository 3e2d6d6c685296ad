name,figure,value
wimberley_drr,bench_chunk_cycles,12.001
wimberley_drr,cell_area_um2,11271.5
wimberley_drr,core_area_um2,48379.7
wimberley_drr,die_area_um2,49348.2
wimberley_drr,excepted_endpoints,17781
wimberley_drr,exceptions,11
wimberley_drr,hold_slack_ns,0.005865
wimberley_drr,max_delays_ns,0.8
wimberley_drr,period_ns,1
wimberley_drr,power_mw,118.184
wimberley_drr,setup_slack_ns,0.080011
wimberley_drr,synth_cells,58090
wimberley_drr,timed_endpoints,55721
wimberley_drr,wire_length_um,614673
