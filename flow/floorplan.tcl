source [file join [file dirname [info script]] setup.tcl]

read_kit_lefs
read_verilog $::env(MPC_NETLIST)
link_design mpc
read_constraints
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the synthesised area
set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $bank_master} {
    lappend banks $inst
    set bank_area $area
    set bank_width [expr {double([$master getWidth]) / $dbu}]
    set bank_height [expr {double([$master getHeight]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $banks] != 8} {
  error "expected eight $bank_master banks, found [llength $banks]"
}
set macro_area [expr {8 * $bank_area}]
set core_area [expr {($cell_area + $macro_area) / $target_utilisation}]

set row_height 0.27
set site_width 0.054
set pair_width [expr {2 * $bank_width + $bank_channel}]
set core_width [expr {max(sqrt($core_area), 4 * ($pair_width + $pair_gap))}]
set core_height [expr {$core_area / $core_width}]
if {$core_width / $core_height > $max_aspect} {
  set core_height [expr {$core_width / $max_aspect}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, banks %.0f um2, core at %.0f%% %.3f x %.2f um" \
  $cell_area $macro_area [expr {100 * $target_utilisation}] $core_width $core_height]

# the outline was fixed at RTL freeze from the frozen RTL's synthesis, so later RTL changes keep it
set core_width [expr {$frozen_core_sites * $site_width}]
set core_height [expr {$frozen_core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: frozen core %.3f x %.2f um at %.1f%%, die %.3f x %.2f um" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_design_rules

# bank row on the north edge
# pairs sit in equal slots; the left bank of a pair is mirrored so both banks' pins face the channel between them
set bank_names [lsort -dictionary [lmap bank $banks {$bank getName}]]
set slot_width [expr {$core_width / 4}]
set bank_y [expr {$core_margin + $core_height - $bank_height}]
set bank_y [expr {floor($bank_y / $row_height) * $row_height}]
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_x [expr {$core_margin + $pair * $slot_width + ($slot_width - $pair_width) / 2}]
  set pair_x [expr {round($pair_x / $site_width) * $site_width}]
  place_macro -macro_name [lindex $bank_names [expr {2 * $pair}]] -location [list $pair_x $bank_y] -orientation MY
  place_macro -macro_name [lindex $bank_names [expr {2 * $pair + 1}]] -location [list [expr {$pair_x + $bank_width + $bank_channel}] $bank_y] -orientation R0
}

# rows and taps
# the horizontal keep-out is half the channel, so the channels and the gaps between pairs carry no rows
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
cut_rows -halo_width_x [lindex $bank_row_halo 0] -halo_width_y [lindex $bank_row_halo 1]

# clock pockets
# a short stack of rows at the top of each channel, where the bank clock pins are, held under a blockage until the clock tree stage
set site_master [[lindex [$block getRows] 0] getSite]
set site_dbu [$site_master getWidth]
set row_dbu [$site_master getHeight]
set gap_dbu [expr {round($bank_clock_pocket_gap * $dbu)}]
for {set pair 0} {$pair < 4} {incr pair} {
  set left [[$block findInst [lindex $bank_names [expr {2 * $pair}]]] getBBox]
  set right [[$block findInst [lindex $bank_names [expr {2 * $pair + 1}]]] getBBox]
  set core_x [[$block getCoreArea] xMin]
  set x_low [expr {$core_x + int(ceil(double([$left xMax] + $gap_dbu - $core_x) / $site_dbu)) * $site_dbu}]
  set sites [expr {([$right xMin] - $gap_dbu - $x_low) / $site_dbu}]
  set core_y [[$block getCoreArea] yMin]
  set y_top [expr {$core_y + ([$left yMax] - $core_y) / $row_dbu * $row_dbu}]
  for {set index 1} {$index <= $bank_clock_pocket_rows} {incr index} {
    set y [expr {$y_top - $index * $row_dbu}]
    odb::dbRow_create $block bank_clock_pocket_${pair}_$index $site_master $x_low $y [dict get $row_orients $y] HORIZONTAL $sites $site_dbu
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# the blockage leaves the pockets' end caps out, since a fixed cell under a blockage fails the placement check
set cap_dbu [[[ord::get_db] findMaster $tap_cell] getWidth]
for {set pair 0} {$pair < 4} {incr pair} {
  set boxes [lmap row [$block getRows] {expr {[string match bank_clock_pocket_${pair}_* [$row getName]] ? [$row getBBox] : [continue]}}]
  odb::dbBlockage_create $block [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMin}]] + $cap_dbu}] \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMax}]] - $cap_dbu}] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
}
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# pins
# fill pins west, pixel pins east, the rest south; side pins stop short of the bank row, whose obstructions cover M1 to M4
set band_bottom [expr {$bank_y - [lindex $bank_row_halo 1]}]
set south_ports {}
foreach port [get_ports *] {
  if {![string match fill_* [get_name $port]] && ![string match pix_* [get_name $port]]} {
    lappend south_ports $port
  }
}
set_io_pin_constraint -pin_names [get_ports fill_*] -region left:0-$band_bottom
set_io_pin_constraint -pin_names [get_ports pix_*] -region right:0-$band_bottom
set_io_pin_constraint -pin_names $south_ports -region bottom:*
place_pins -hor_layers $side_pin_layer -ver_layers $south_pin_layer -corner_avoidance 2 -min_distance 0.1

write_db $out_dir/2_floorplan.odb
report_design_area
