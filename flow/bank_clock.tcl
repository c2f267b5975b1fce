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

proc bank_advance {bank_pins corner} {
  sta::worst_slack_cmd max
  set registers [mean_clock_arrival clk_core $corner]
  set latest 0.0
  foreach iterm $bank_pins {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set latest [expr {max($latest, [sta::time_sta_ui [dict get $arrival clk_core $corner]])}]
  }
  return [list [expr {$registers - $latest}] $registers $latest]
}

proc report_bank_advance {} {
  foreach corner {ss ff} {
    lassign [bank_advance $::bank_pins $corner] advance registers latest
    puts [format "bank clock at %s: registers %.1f ps mean, latest bank %.1f ps, advance %.1f ps" $corner $registers $latest $advance]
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

set sorted_pins [lsort -real -index 0 [lmap iterm $bank_pins {list [lindex [pin_centre $iterm] 0] $iterm}]]
for {set pair 0} {$pair < [llength $sorted_pins] / 2} {incr pair} {
  set first [lindex $sorted_pins [expr {2 * $pair}]]
  set second [lindex $sorted_pins [expr {2 * $pair + 1}]]
  set x [expr {([lindex $first 0] + [lindex $second 0]) / 2.0}]
  set leaf [place_new_cell $block $bank_clock_buffer bank_clock_leaf_$pair $x $leaf_y]
  set leaf_net [odb::dbNet_create $block bank_clock_leaf_net_$pair]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $trunk_net
  [$leaf findITerm Y] connect $leaf_net
  [lindex $first 1] connect $leaf_net
  [lindex $second 1] connect $leaf_net
}
detailed_placement -max_displacement $legalise_displacement

# the branch's wires alone can leave the banks later than the registers, so the register tree is padded at its root first
# and the branch after it, both at the port, until the advance at FF is just above the specified minimum
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_padding 0
proc add_register_pad {} {
  global block bank_clock_padding_buffer port_x port_y bank_clock_row_step clock_net register_padding
  set pad [place_new_cell $block $bank_clock_padding_buffer register_clock_pad_$register_padding \
    [expr {$port_x + 2.0}] [expr {$port_y + (2 + $register_padding) * $bank_clock_row_step}]]
  set pad_net [odb::dbNet_create $block register_clock_pad_net_$register_padding]
  $pad_net setSigType CLOCK
  foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] ne "bank_clock_root"} {
      $iterm disconnect
      $iterm connect $pad_net
    }
  }
  [$pad findITerm A] connect $clock_net
  [$pad findITerm Y] connect $pad_net
  incr register_padding
}

# one pad measures the step, then the rest go in together
set advance [lindex [bank_advance $bank_pins ff] 0]
set step ""
while {$advance < $bank_advance_min} {
  set count [expr {$step eq "" ? 1 : max(1, int(ceil(($bank_advance_min - $advance) / $step)))}]
  for {set pad 0} {$pad < $count} {incr pad} {
    add_register_pad
  }
  detailed_placement -max_displacement $legalise_displacement
  estimate_parasitics -placement
  set previous_advance $advance
  set advance [lindex [bank_advance $bank_pins ff] 0]
  set step [expr {max(1.0, ($advance - $previous_advance) / $count)}]
  puts [format "bank clock: %d register tree padding buffers, advance at ff %.1f ps" $register_padding $advance]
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
