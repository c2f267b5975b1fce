source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/stage_margin.tcl

read_db $out_dir/4_1_global_place.odb
set block [ord::get_db_block]
set_design_rules
load_fitted_rc
read_constraints

# every port meets a buffer
# buffer_ports skips inputs under case analysis, so the test controls are freed for it
unset_case_analysis [get_ports {scan_mode scan_en}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# electrical repair
# repair_design leaves nets under case analysis alone, so scan_mode is freed for it; flow_f kept one buffer driving every clock-gate SE pin (2.5 ns slew)
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
detailed_placement -max_displacement $legalise_displacement
optimize_mirroring

# setup repair at ss, to the stage's margin
# hold waits for the clock tree
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set_clock_latency -$bank_advance_ss_plan [get_pins [$inst getName]/clk]
  }
}
estimate_parasitics -placement
repair_timing -setup -setup_margin [stage_margin place] -repair_tns 20 -max_iterations $setup_repair_iterations -skip_last_gasp
detailed_placement -max_displacement $legalise_displacement
check_placement -verbose

estimate_parasitics -placement
report_clock_slack $out_dir/4_place.rpt
report_design_area
global_connect
write_db $out_dir/4_place.odb
