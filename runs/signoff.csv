name,figure,value
mpc,bench_pixels_per_kcycle,832
mpc,cell_area_um2,27143.1
mpc,core_area_um2,61648.9
mpc,die_area_um2,63812.8
mpc,excepted_endpoints,98388
mpc,exceptions,29
mpc,hold_slack_ns,0.004812
mpc,max_delays_ns,13.439
mpc,period_ns,1
mpc,power_mw,136.733
mpc,setup_slack_ns,0.000776
mpc,synth_cells,185923
mpc,timed_endpoints,118446
mpc,wire_length_um,1.29297e+06
