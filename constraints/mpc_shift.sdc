source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_pix -period 10000 [get_ports clk_pix]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# clock transition
# the banks' timing view characterises the clock pin only up to 227 ps; the limit is derived in the specification
set_max_transition -clock_path 150 [all_clocks]

# test controls
# test mode: reset synchronisers pass their inputs straight through and every clock gate is open
set_case_analysis 1 [get_ports scan_mode]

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

# scan chains, clk_core
set outside [at_mean_arrival clk_core]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$outside -max 2000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 2000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# scan enable, every domain
# scan_en stays free so that the shift paths and the capture edge after it are both timed
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set outside [at_mean_arrival clk_pix]
set_input_delay {*}$outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]

# scan chain, clk_pix
set outside [at_mean_arrival clk_pix]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[14]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[14]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[14]}]

# scan chain, clk_ring
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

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

# asynchronous and static inputs
# with scan_mode high the resets reach the flops through the synchroniser bypass, so only their skew is bounded
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_pix_n rst_ring_n}]
# the tester releases resets well away from any shift edge
set_false_path -hold -from [get_ports {rst_core_n rst_pix_n rst_ring_n}]
# ring_node_id is strapped at the chip level and never changes while the ring runs
set_max_delay 10000 -ignore_clock_latency -from [get_ports {ring_node_id[*]}]
# a strap has no hold relation to the ring clock
set_false_path -hold -from [get_ports {ring_node_id[*]}]

# clock domain crossings
# the shift clocks are asynchronous like the functional ones, and every chain stays in its own domain, so crossings keep a one-period bound
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_pix clk_ring}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks {clk_core clk_ring}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_pix}]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_pix clk_ring}]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks {clk_core clk_ring}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_pix}]
