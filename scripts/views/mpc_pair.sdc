# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_pix -period 2439 [get_ports clk_pix]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_groups -asynchronous -group clk_core -group clk_pix -group clk_ring

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 80 [get_clocks clk_pix]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {left_fill_tready right_fill_tready}]
set_load 10 [get_ports {*_pix_valid *_pix_data[*] *_pix_sof *_pix_eol ring_out_valid ring_out_data[*] *_scan_out[*]}]

# fill ports, clk_core
set fill_inputs [get_ports {*_fill_tvalid *_fill_tdata[*] *_fill_tuser[*] *_fill_tlast}]
set_input_delay -clock clk_core -max 400 $fill_inputs
set_input_delay -clock clk_core -min 0 $fill_inputs
set_output_delay -clock clk_core -max 400 [get_ports *_fill_tready]
set_output_delay -clock clk_core -min 0 [get_ports *_fill_tready]

# pixel ports, clk_pix
set pix_outputs [get_ports {*_pix_valid *_pix_data[*] *_pix_sof *_pix_eol}]
set_input_delay -clock clk_pix -max 1100 [get_ports *_pix_ready]
set_input_delay -clock clk_pix -min 0 [get_ports *_pix_ready]
set_output_delay -clock clk_pix -max 1100 $pix_outputs
set_output_delay -clock clk_pix -min 0 $pix_outputs

# register ring, clk_ring
# the ring passes from the left eye to the right one inside the pair
set_input_delay -clock clk_ring -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay -clock clk_ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay -clock clk_ring -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay -clock clk_ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# resets, released at any clock
foreach clock {clk_core clk_pix clk_ring} {
  set_input_delay -clock $clock 0 -add_delay [get_ports {rst_core_n rst_pix_n rst_ring_n}]
}

# scan chains by clock
set core_chains {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_chains "left_scan_in\[$chain\]" "right_scan_in\[$chain\]"
}
set_input_delay -clock clk_core 0 [get_ports $core_chains]
set_input_delay -clock clk_pix 0 [get_ports {left_scan_in[14] right_scan_in[14]}]
set_input_delay -clock clk_ring 0 [get_ports {left_scan_in[15] right_scan_in[15]}]
set_output_delay -clock clk_core 0 [get_ports [string map {_in _out} $core_chains]]
set_output_delay -clock clk_pix 0 [get_ports {left_scan_out[14] right_scan_out[14]}]
set_output_delay -clock clk_ring 0 [get_ports {left_scan_out[15] right_scan_out[15]}]
