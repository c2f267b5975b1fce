read_db $::env(MPC_IMAGE_ODB)

# cells and banks over the die, without wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Highlight selected" visible true
# a routed database shows its signal and clock wires under the cells, without the supply straps
if {[info exists ::env(MPC_IMAGE_WIRES)] && $::env(MPC_IMAGE_WIRES)} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

# one colour for each unit
set units {u_coord* u_loader* u_xbar* g_lane* u_gather* u_fifo* u_pack* u_ring*}
for {set group 0} {$group < [llength $units]} {incr group} {
  select -type Inst -name [lindex $units $group] -highlight $group
}
gui::clear_selections

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width $::env(MPC_IMAGE_WIDTH) $::env(MPC_IMAGE)
exit
