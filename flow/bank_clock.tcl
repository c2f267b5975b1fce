proc place_new_cell {block master name x y} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_centre {iterm} {
  set dbu [[[$iterm getInst] getBlock] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# clock pins of the registers that launch into each bank's data, address and control inputs
proc launch_clock_pins {bank_pins} {
  set launch {}
  foreach iterm $bank_pins {
    set bank [[$iterm getInst] getName]
    set inputs [lsearch -all -inline -not -exact [get_pins $bank/* -filter "direction == input"] [get_pins $bank/clk]]
    set pins {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        continue
      }
      set clock_pin [get_pins -quiet [get_name [get_cells -of_objects $start]]/CLK]
      if {[llength $clock_pin]} {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
    dict set launch $bank [dict values $pins]
  }
  return $launch
}

proc clock_arrival_ps {pin corner} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrival clk_core $corner]]
}

# the advance of a bank is its clock's lead on the mean clock arrival of the registers that launch into it,
# since those set the hold of its inputs; the least over the banks counts
proc bank_advance {bank_pins corner} {
  sta::worst_slack_cmd max
  if {![info exists ::launch_pins]} {
    set ::launch_pins [launch_clock_pins $bank_pins]
  }
  set least ""
  foreach iterm $bank_pins {
    set bank [[$iterm getInst] getName]
    set total 0.0
    foreach pin [dict get $::launch_pins $bank] {
      set total [expr {$total + [clock_arrival_ps $pin $corner]}]
    }
    set launch [expr {$total / [llength [dict get $::launch_pins $bank]]}]
    set arrival [clock_arrival_ps [get_pins $bank/clk] $corner]
    if {$least eq "" || $launch - $arrival < [lindex $least 0]} {
      set least [list [expr {$launch - $arrival}] $launch $arrival $bank]
    }
  }
  return $least
}

proc report_bank_advance {} {
  foreach corner {ss ff} {
    lassign [bank_advance $::bank_pins $corner] advance registers latest bank
    puts [format "bank clock at %s: least advance %.1f ps at %s, launch registers %.1f ps mean, bank %.1f ps, register tree %.1f ps mean" \
      $corner $advance $bank $registers $latest [mean_clock_arrival clk_core $corner]]
  }
}

# bank branch from the clk_core port
set clock_net [[$block findBTerm clk_core] getNet]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

# pins of a pair face each other across its channel
set pin_xs [lsort -real [lmap iterm $bank_pins {lindex [pin_centre $iterm] 0}]]
set lowest_bank [tcl::mathfunc::min {*}[lmap iterm $bank_pins {expr {[[[$iterm getInst] getBBox] yMin] / double($dbu)}}]]
set leaf_y [expr {$lowest_bank - [lindex $bank_row_halo 1] - 2 * $bank_clock_row_step}]
set trunk_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs end]) / 2.0}]
set trunk_y [expr {$leaf_y - 2 * $bank_clock_row_step}]

# root driver by the port, repeaters up to a trunk buffer under the middle of the bank row, a leaf under each channel
set root_y [expr {$port_y + 2 * $bank_clock_row_step}]
set root [place_new_cell $block $bank_clock_buffer bank_clock_root $port_x $root_y]
[$root findITerm A] connect $clock_net
set rise [expr {abs($trunk_y - $root_y)}]
set run [expr {abs($trunk_x - $port_x)}]
set stages [expr {int(ceil(($rise + $run) / $bank_clock_repeater_distance))}]
set driver $root
for {set stage 1} {$stage <= $stages} {incr stage} {
  set along [expr {($rise + $run) * $stage / $stages}]
  if {$along <= $rise} {
    set x $port_x
    set y [expr {$root_y + ($trunk_y > $root_y ? 1 : -1) * $along}]
  } else {
    set x [expr {$port_x + ($trunk_x > $port_x ? 1 : -1) * ($along - $rise)}]
    set y $trunk_y
  }
  set name [expr {$stage == $stages ? "bank_clock_trunk" : "bank_clock_repeater_$stage"}]
  set buffer [place_new_cell $block $bank_clock_buffer $name $x $y]
  set net [odb::dbNet_create $block ${name}_in]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  [$buffer findITerm A] connect $net
  set driver $buffer
}
set trunk $driver
set trunk_net [odb::dbNet_create $block bank_clock_trunk_net]
$trunk_net setSigType CLOCK
[$trunk findITerm Y] connect $trunk_net

# the pockets at the tops of the channels open for the pin buffers
set pockets {}
foreach row [$block getRows] {
  if {[string match bank_clock_pocket_* [$row getName]]} {
    lappend pockets [$row getBBox]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach pocket $pockets {
    if {[$box xMin] < [$pocket xMax] && [$box xMax] > [$pocket xMin] && [$box yMin] < [$pocket yMax] && [$box yMax] > [$pocket yMin]} {
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}

# a leaf under each pair's channel, and a buffer beside each bank clock pin in the top pocket row
# the pin buffers keep the pins' transition inside the banks' characterised range, which one leaf over the channel's 85 um did not
set pin_buffer_width [expr {[[[ord::get_db] findMaster $bank_clock_pin_buffer] getWidth] / double($dbu)}]
set sorted_pins [lsort -real -index 0 [lmap iterm $bank_pins {list [lindex [pin_centre $iterm] 0] $iterm}]]
set pin_buffers {}
for {set pair 0} {$pair < [llength $sorted_pins] / 2} {incr pair} {
  set first [lindex $sorted_pins [expr {2 * $pair}]]
  set second [lindex $sorted_pins [expr {2 * $pair + 1}]]
  set x [expr {([lindex $first 0] + [lindex $second 0]) / 2.0}]
  set leaf [place_new_cell $block $bank_clock_buffer bank_clock_leaf_$pair $x $leaf_y]
  set leaf_net [odb::dbNet_create $block bank_clock_leaf_net_$pair]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $trunk_net
  [$leaf findITerm Y] connect $leaf_net

  set pocket_top 0
  foreach pocket $pockets {
    if {[$pocket xMin] / double($dbu) < $x && [$pocket xMax] / double($dbu) > $x && [$pocket yMax] > $pocket_top} {
      set pocket_top [$pocket yMax]
      set top_row $pocket
    }
  }
  if {!$pocket_top} {
    error "bank clock: no pocket row in the channel at x $x"
  }
  set row_y [expr {[$top_row yMin] / double($dbu)}]
  foreach side {0 1} entry [list $first $second] {
    set pin_x [expr {$side ? [$top_row xMax] / double($dbu) - $pin_buffer_width : [$top_row xMin] / double($dbu)}]
    set pin_buffer [place_new_cell $block $bank_clock_pin_buffer bank_clock_pin_${pair}_$side $pin_x $row_y]
    set pin_net [odb::dbNet_create $block bank_clock_pin_net_${pair}_$side]
    $pin_net setSigType CLOCK
    [$pin_buffer findITerm A] connect $leaf_net
    [$pin_buffer findITerm Y] connect $pin_net
    [lindex $entry 1] connect $pin_net
    lappend pin_buffers $pin_buffer
  }
}
detailed_placement -max_displacement $legalise_displacement

# later legalisation would otherwise be free to move a pin buffer away from its pin
foreach pin_buffer $pin_buffers {
  $pin_buffer setPlacementStatus FIRM
}

# the branch is as fast as its wires allow, so a short advance is made up at the registers that launch into the
# banks, one buffer on their clock pins at a time; padding the whole register tree would delay every register
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set advance [lindex [bank_advance $bank_pins ff] 0]
puts [format "bank clock: branch built, least advance at ff %.1f ps" $advance]
set bank_launch_buffer BUFx4_ASAP7_75t_L
set launch_delay 0
while {$advance < $bank_advance_min && $launch_delay < 2} {
  set nets {}
  foreach pin [lsort -unique [concat {*}[dict values $::launch_pins]]] {
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  # each buffer goes at the centre of its registers, since the tool's own choice left some 100 um from them
  set count 0
  dict for {net pins} $nets {
    set name bank_launch_delay_${launch_delay}_$count
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set centre [list [expr {[tcl::mathfunc::min {*}$xs] / 2.0 / $dbu + [tcl::mathfunc::max {*}$xs] / 2.0 / $dbu}] \
      [expr {[tcl::mathfunc::min {*}$ys] / 2.0 / $dbu + [tcl::mathfunc::max {*}$ys] / 2.0 / $dbu}]]
    insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell $bank_launch_buffer -buffer_name $name -net_name ${name}_net \
      -location $centre
    [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] setSigType CLOCK
    incr count
  }
  detailed_placement -max_displacement $legalise_displacement
  estimate_parasitics -placement
  incr launch_delay
  set advance [lindex [bank_advance $bank_pins ff] 0]
  puts [format "bank clock: %d launch register delay buffers on %d clock nets, least advance at ff %.1f ps" $launch_delay $count $advance]
}
if {$advance < $bank_advance_min} {
  report_bank_advance
  error [format "bank clock: the banks lead their launch registers by %.1f ps at ff, %.0f ps needed" $advance $bank_advance_min]
}

# each branch pad goes in at the port, ahead of the one before
set padding 0
set first $root
set previous_advance ""
while {1} {
  set step [expr {$previous_advance eq "" ? $bank_padding_step_estimate : $previous_advance - $advance}]
  if {$advance - $step < $bank_advance_min + $bank_advance_margin} {
    break
  }
  set pad [place_new_cell $block $bank_clock_padding_buffer bank_clock_pad_$padding \
    [expr {$port_x - 2.0}] [expr {$port_y + (3 + $padding) * $bank_clock_row_step}]]
  set pad_net [odb::dbNet_create $block bank_clock_pad_net_$padding]
  $pad_net setSigType CLOCK
  [$first findITerm A] disconnect
  [$first findITerm A] connect $pad_net
  [$pad findITerm A] connect $clock_net
  [$pad findITerm Y] connect $pad_net
  set first $pad
  set previous_advance $advance
  incr padding
  detailed_placement -max_displacement $legalise_displacement
  estimate_parasitics -placement
  set advance [lindex [bank_advance $bank_pins ff] 0]
  puts [format "bank clock: %d branch padding buffers, advance at ff %.1f ps" $padding $advance]
}
if {$advance < $bank_advance_min} {
  # the last pad overshot, so take it out again
  incr padding -1
  set pad_net [$block findNet bank_clock_pad_net_$padding]
  set next [expr {$padding == 0 ? $root : [$block findInst bank_clock_pad_[expr {$padding - 1}]]}]
  [$next findITerm A] disconnect
  odb::dbInst_destroy $first
  odb::dbNet_destroy $pad_net
  [$next findITerm A] connect $clock_net
  estimate_parasitics -placement
}
report_bank_advance
