source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/stage_margin.tcl
source $flow_dir/hold_cells.tcl

read_db $out_dir/4_place.odb
set_design_rules
read_flow_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the platform estimates clock wires at 51 ohm/um, nearly three times the layers that the tree is routed on, so the
# fitted table's clock values stand in
load_fitted_rc

# bank clock pins leave the register tree
# they get their own early branch once the tree is built
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set pin [$inst findITerm clk]
    lappend bank_pins $pin
    $pin disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable -repair_clock_nets -apply_ndr none
detailed_placement -max_displacement $legalise_displacement

# the tree builder left leaves up to 126 um from their parents on flow_k, whose transition the fitted clock wire values put
# at 300 ps against the 150 ps limit, so every longer clock wire gets repeaters before the bank branch goes in
# (at 60 um a leaf input behind a clock gate still read 156.7 ps at SS)
set clock_wire_length 50
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_length
detailed_placement -max_displacement $legalise_displacement

source $flow_dir/bank_clock.tcl

# port budgets count from the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_bank_advance

repair_design
repair_timing -setup -setup_margin [stage_margin cts] -repair_tns 20 -max_iterations $setup_repair_iterations -skip_last_gasp

# hold repair keeps setup: allowed to break it, flow_f's put a buffer on the fill_tuser[2] port net that left a 40 ps setup miss at sign-off
# hold is repaired here to the margin that global route repairs to, since there each buffer costs about ten times as much
# (flow_k: 4,644 endpoints in 3 minutes here, then 3,613 more between 5 and 10 ps in 39 minutes at global route)
set cts_hold_margin 10
with_hold_cells {
  repair_timing -hold -hold_margin $cts_hold_margin
}
detailed_placement -max_displacement $legalise_displacement

# hold buffers on shared paths cost setup, so setup gets a second bounded pass
estimate_parasitics -placement
repair_timing -setup -setup_margin [stage_margin cts] -repair_tns 20 -max_iterations $setup_repair_iterations -skip_last_gasp
restore_hold_cells
detailed_placement -max_displacement $legalise_displacement
check_placement -verbose

estimate_parasitics -placement
report_bank_advance
puts "clock tree: [sta::max_slew_violation_count] pins over their transition limit at the end of the stage"
report_clock_slack $out_dir/5_1_cts.rpt
report_design_area
global_connect
write_db $out_dir/5_1_cts.odb
