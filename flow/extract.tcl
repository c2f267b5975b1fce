source [file join [file dirname [info script]] setup.tcl]

read_db $::env(MPC_EXTRACT_ODB)
set_design_rules

# extraction drops the router's patches, so this session never writes the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(MPC_EXTRACT_SPEF)
