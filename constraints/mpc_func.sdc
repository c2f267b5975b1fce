source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_pix -period 2439 [get_ports clk_pix]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 80 [get_clocks clk_pix]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [all_clocks]

# clock transition
# the banks' timing view characterises the clock pin only up to 227 ps; the limit is derived in the specification
set_max_transition -clock_path 150 [all_clocks]

# test controls
# functional mode: reset synchronisers in use, clock gates under their enables, scan muxes on the functional path
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports fill_tready]
set_load 10 [get_ports {pix_valid pix_data[*] pix_sof pix_eol}]
set_load 10 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 10 [get_ports {scan_out[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# fill port, clk_core
set outside [at_mean_arrival clk_core]
set fill_inputs [get_ports {fill_tvalid fill_tdata[*] fill_tuser[*] fill_tlast}]
set_input_delay {*}$outside -max 400 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 400 [get_ports fill_tready]
set_output_delay {*}$outside -min 0 [get_ports fill_tready]

# pixel port, clk_pix
set outside [at_mean_arrival clk_pix]
set pix_outputs [get_ports {pix_valid pix_data[*] pix_sof pix_eol}]
set_input_delay {*}$outside -max 1100 [get_ports pix_ready]
set_input_delay {*}$outside -min 0 [get_ports pix_ready]
set_output_delay {*}$outside -max 1100 $pix_outputs
set_output_delay {*}$outside -min 0 $pix_outputs

# register ring, clk_ring
set outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$outside -max 5000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 5000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# scan ports
# scan_in reaches only SI pins, which ignore it while scan_en is low, so it is bounded like a strap instead of taking a port budget
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# scan_in has no hold relation to any clock while scan_en is low
set_false_path -hold -from [get_ports {scan_in[*]}]

# scan_out takes the output budget of its chain's clock, so that it is constrained once the chains are stitched
set outside [at_mean_arrival clk_core]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$outside -max 400 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set outside [at_mean_arrival clk_pix]
set_output_delay {*}$outside -max 1100 [get_ports {scan_out[14]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[14]}]
set outside [at_mean_arrival clk_ring]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]
# scan_out follows the last flop of its chain and nothing outside samples it while scan_en is low
set_false_path -to [get_ports {scan_out[*]}]

# asynchronous and static inputs
# the resets assert asynchronously and are released through mpc_reset_sync, so only their skew into the synchronisers is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_pix_n rst_ring_n}]
# no hold relation to any clock: reset release is resynchronised in each domain
set_false_path -hold -from [get_ports {rst_core_n rst_pix_n rst_ring_n}]
# ring_node_id is strapped at the chip level and never changes while the ring runs
set_max_delay 10000 -ignore_clock_latency -from [get_ports {ring_node_id[*]}]
# a strap has no hold relation to the ring clock
set_false_path -hold -from [get_ports {ring_node_id[*]}]

# clock domain crossings
# gray pointers and fifo words between core and pixel domains: bounded to one core period so the synchronised pointer never runs ahead of the data
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
# configuration and counter handshakes with the ring: bounded to the faster period of each pair, well inside the two-flop request latency
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 2439 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_max_delay 2439 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ring]
# the three clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_pix clk_ring}]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks {clk_core clk_ring}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_pix}]
