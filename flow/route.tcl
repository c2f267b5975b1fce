source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/5_2_global_route.odb
set_design_rules

detailed_route -output_drc $out_dir/5_3_route_drc.rpt \
  -droute_end_iter $route_iterations -verbose 1

# the kit's technology LEF has no antenna rules and no diode cell, so this check finds nothing to repair
check_antennas -report_file $out_dir/5_3_antenna.rpt
set file [open $out_dir/5_3_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
# violations left here are judged by sign-off's routing check and taken up by the eco stage
puts "detailed routing: $violations violations left"

# the routed database is saved ahead of fill, so that a failed fill costs no routing
write_db $out_dir/5_3_route_unfilled.odb

# fill every row
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $out_dir/5_3_route.odb
