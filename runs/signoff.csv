name,figure,value
tsavorite_rge,bench_msps,45.0011
tsavorite_rge,cell_area_um2,777377
tsavorite_rge,core_area_um2,5.05288e+06
tsavorite_rge,die_area_um2,5.11519e+06
tsavorite_rge,excepted_endpoints,4476
tsavorite_rge,exceptions,26
tsavorite_rge,hold_slack_ns,0.075248
tsavorite_rge,max_delays_ns,84.333
tsavorite_rge,period_ns,13.333
tsavorite_rge,power_mw,83.0658
tsavorite_rge,setup_slack_ns,2.02746
tsavorite_rge,synth_cells,71308
tsavorite_rge,timed_endpoints,60018
tsavorite_rge,wire_length_um,3.88911e+06
