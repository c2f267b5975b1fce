name,figure,value
mpc,bench_pixels_per_kcycle,841
mpc,cell_area_um2,27521.1
mpc,core_area_um2,61648.9
mpc,die_area_um2,63812.8
mpc,excepted_endpoints,99100
mpc,exceptions,29
mpc,hold_slack_ns,0.001529
mpc,max_delays_ns,13.439
mpc,period_ns,1
mpc,power_mw,136.435
mpc,setup_slack_ns,0.010951
mpc,synth_cells,187354
mpc,timed_endpoints,119252
mpc,wire_length_um,1.30604e+06
