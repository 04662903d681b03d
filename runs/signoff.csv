name,figure,value
lzp_slice,bench_positions_per_cycle,4
lzp_slice,cell_area_um2,13813.8
lzp_slice,core_area_um2,35579.9
lzp_slice,die_area_um2,36450
lzp_slice,excepted_endpoints,284
lzp_slice,exceptions,34
lzp_slice,hold_slack_ns,0.005105
lzp_slice,max_delays_ns,13.611
lzp_slice,period_ns,1.111
lzp_slice,power_mw,87.2047
lzp_slice,setup_slack_ns,0.027666
lzp_slice,synth_cells,106752
lzp_slice,timed_endpoints,83559
lzp_slice,wire_length_um,564673
