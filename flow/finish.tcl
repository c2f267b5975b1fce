source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/5_4_eco.odb
set_design_rules
set ::clock_tree_built 1
read_constraints

# final views ahead of extraction, which drops the router's patches
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# extraction
# the kit ships one rule set, so both corners read the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef -corner ss $out_dir/6_final.spef
read_spef -corner ff $out_dir/6_final.spef

report_clock_slack $out_dir/6_final.rpt
report_design_area
