name,figure,value
mpc,bench_pixels_per_kcycle,832
mpc,cell_area_um2,27595.7
mpc,core_area_um2,61662.3
mpc,die_area_um2,63826.5
mpc,excepted_endpoints,98388
mpc,exceptions,29
mpc,hold_slack_ns,-0.001987
mpc,max_delays_ns,13.439
mpc,period_ns,1
mpc,power_mw,136.992
mpc,setup_slack_ns,-0.012935
mpc,synth_cells,186200
mpc,timed_endpoints,118446
mpc,wire_length_um,1.29042e+06
