source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(MPC_OUT)
set corner $::env(MPC_VIEW_CORNER)
set_thread_count $::env(NUM_THREADS)
source $platform_dir/liberty_suppressions.tcl

# one corner a session
# with both corners loaded, a timing model of the fast corner takes the slow corner's clock-to-output
set tag [string toupper $corner]
define_corners $corner
foreach vt {L R SL} {
  read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty -corner $corner $library_dir/fakeram_256x128.lib

read_db $out_dir/6_final.odb
read_spef -corner $corner $out_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(MPC_VIEW_SDC)

if {[info exists ::env(MPC_VIEW_LIB)]} {
  write_timing_model -library_name mpc_$corner -cell_name mpc $::env(MPC_VIEW_LIB)
}
if {[info exists ::env(MPC_VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(MPC_VIEW_LEF)
}
# the written constraints name the reference registers that the port budgets count from, so they need no sign-off helpers
if {[info exists ::env(MPC_VIEW_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(MPC_VIEW_SDC_OUT)
}
