name,figure,value
lzp_slice,bench_positions_per_cycle,4
lzp_slice,cell_area_um2,9986.56
lzp_slice,core_area_um2,26458.6
lzp_slice,die_area_um2,27209.8
lzp_slice,excepted_endpoints,146
lzp_slice,exceptions,22
lzp_slice,hold_slack_ns,0.010588
lzp_slice,max_delays_ns,13.611
lzp_slice,period_ns,1.111
lzp_slice,power_mw,76.3698
lzp_slice,setup_slack_ns,0.018469
lzp_slice,synth_cells,74733
lzp_slice,timed_endpoints,59699
lzp_slice,wire_length_um,422107
