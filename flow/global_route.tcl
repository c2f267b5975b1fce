source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/stage_margin.tcl
source $flow_dir/hold_cells.tcl

read_db $out_dir/5_1_cts.odb
set_design_rules
load_fitted_rc
set ::clock_tree_built 1
read_flow_constraints

# congestion
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 30 -congestion_report_file $out_dir/5_2_congestion.rpt -verbose

# repair on routed estimates
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement -max_displacement $legalise_displacement
global_route -end_incremental -congestion_report_file $out_dir/5_2_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin [stage_margin global_route] -repair_tns 20 -max_iterations $setup_repair_iterations -skip_last_gasp

# hold buffers that cost setup took flow_e from -8.8 to -92.4 ps, so hold repair keeps setup here and setup gets a second pass
# flow_e's hold went from +3.8 ps here to -18.8 ps at FF on OpenRCX parasitics (scan SI paths whose clock branches moved up to 84 ps apart),
# which left 785 hold buffers to its ECO stage, so this stage repairs to a wider margin
# a 25 ps margin put 25,656 endpoints under it on flow_f, against 764 at 5 ps, so the ECO stage keeps the rest
# the margin is set here rather than in settings.tcl, whose every edit reruns the flow from the floorplan
set global_route_hold_margin 10
with_hold_cells {
  repair_timing -hold -hold_margin $global_route_hold_margin
}
repair_timing -setup -setup_margin [stage_margin global_route] -repair_tns 20 -max_iterations $setup_repair_iterations -skip_last_gasp
restore_hold_cells
global_route -start_incremental
detailed_placement -max_displacement $legalise_displacement
global_route -end_incremental -congestion_report_file $out_dir/5_2_congestion_timing.rpt

check_placement -verbose

estimate_parasitics -global_routing
report_clock_slack $out_dir/5_2_global_route.rpt
report_design_area
global_connect
write_db $out_dir/5_2_global_route.odb
