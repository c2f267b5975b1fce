name,figure,value
mpc,bench_pixels_per_kcycle,859
mpc,cell_area_um2,27602.8
mpc,core_area_um2,61648.9
mpc,die_area_um2,63812.8
mpc,excepted_endpoints,99348
mpc,exceptions,29
mpc,hold_slack_ns,0.003735
mpc,max_delays_ns,13.439
mpc,period_ns,1
mpc,power_mw,136.53
mpc,setup_slack_ns,0.016228
mpc,synth_cells,188033
mpc,timed_endpoints,119562
mpc,wire_length_um,1.28304e+06
