source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/5_3_route.odb
set_design_rules
set ::clock_tree_built 1
read_flow_constraints

# timing on extracted parasitics
read_spef -corner ss $out_dir/5_4_eco_before.spef
read_spef -corner ff $out_dir/5_4_eco_before.spef
report_clock_slack $out_dir/5_4_eco_before.rpt

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "eco: setup %.1f ps, hold %.1f ps before repair" [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack]]
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "eco: nothing to repair"
  file copy -force $out_dir/5_3_route.odb $out_dir/5_4_eco.odb
  exit
}

# repair in place, then route only what changed
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_iterations $eco_setup_iterations -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement -max_displacement $legalise_displacement
global_route -end_incremental -congestion_report_file $out_dir/5_4_congestion.rpt
detailed_route -output_drc $out_dir/5_4_eco_drc.rpt \
  -droute_end_iter $route_iterations -verbose 1

set file [open $out_dir/5_4_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco: $violations routing violations left"

filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $out_dir/5_4_eco.odb
