source [file join [file dirname [info script]] .. .. flow setup.tcl]

set failures {}
proc judge {name passed detail} {
  global failures
  if {$passed} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    lappend failures $name
  }
}

read_db $::env(MPC_TARGETS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# utilisation
proc utilisation {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {$area / (double([$core dx]) * [$core dy])}]
}

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(MPC_TARGETS_FLOORPLAN_ODB)
set start [utilisation [[$floorplan getChip] getBlock]]
set final [utilisation $block]
set tolerance $::env(MPC_UTILISATION_TOLERANCE)
judge utilisation [expr {abs($start - $target_utilisation) <= $tolerance / 100.0}] \
  [format "%.1f%% at the floorplan (target %.0f%%, within %.1f points), %.1f%% final" \
    [expr {100 * $start}] [expr {100 * $target_utilisation}] $tolerance [expr {100 * $final}]]

# routing layers
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layer_names {}
set levels {}
set above {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"} {
    set level [expr {[[$layer getLowerLayer] getRoutingLevel] + 0.5}]
  }
  dict set layer_names [$layer getNumber] [$layer getName]
  dict set levels [$layer getNumber] $level
  if {$level > $top_level} {
    dict set above [$layer getName] 1
  }
}

proc box_layers {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getName]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set routed 0
set highest 0
set offenders {}
set supply_layers {}
foreach net [$block getNets] {
  set used {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend used {*}[box_layers $box]
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach name $used {
      if {[dict exists $above $name]} {
        dict set supply_layers $name 1
      }
    }
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
    set number 0
    foreach length [drt::route_layer_lengths [$net getWire]] {
      if {$length > 0} {
        lappend used [dict get $layer_names $number]
        set highest [expr {max($highest, [dict get $levels $number])}]
      }
      incr number
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend used [[$box getTechLayer] getName]
      }
    }
  }
  set high [lsort -unique [lmap name $used {expr {[dict exists $above $name] ? $name : [continue]}}]]
  if {[llength $high]} {
    lappend offenders "[$net getName] on [join $high /]"
  }
}

if {!$routed} {
  judge routing_layers 0 "no signal net carries a routed wire"
} else {
  set highest_name [[$tech findRoutingLayer [expr {int($highest)}]] getName]
  judge routing_layers [expr {![llength $offenders]}] \
    [format "%d routed signal and clock nets, highest layer %s (at most %s), %d with wires, vias or pins above it%s; supply wires on %s" \
      $routed $highest_name $top_layer [llength $offenders] [expr {[llength $offenders] ? " ([join [lrange $offenders 0 4] {; }])" : ""}] \
      [expr {[dict size $supply_layers] ? [join [lsort [dict keys $supply_layers]] " and "] : "no layer above it"}]]
}

# hold buffers at the bank inputs
# hold repair names its buffers hold*; the others on these chains come from synthesis and electrical repair
proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  judge hold_buffers 0 "[llength $banks] $bank_master instances, expected 8"
} else {
  set row_bottom [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]]
  set row_west [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] xMin}]]
  set row_east [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] xMax}]]
  set band_bottom [expr {$row_bottom - round($::env(MPC_HOLD_BAND_UM) * $dbu)}]
  set budget $::env(MPC_HOLD_BUFFERS_PER_BANK)

  set total 0
  set chained 0
  set outside {}
  set counts {}
  foreach bank $banks {
    set found {}
    foreach iterm [$bank getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
          break
        }
        dict set found [$driver getName] $driver
        set net "NULL"
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            set net [$input getNet]
          }
        }
      }
    }
    set hold 0
    dict for {name inst} $found {
      if {![string match hold* $name]} {
        incr chained
        continue
      }
      incr hold
      lassign [$inst getLocation] x y
      if {$y < $band_bottom || $y > $row_bottom || $x < $row_west || $x > $row_east} {
        lappend outside $name
      }
    }
    incr total $hold
    lappend counts [list [$bank getName] $hold]
  }
  set worst [lindex [lsort -integer -decreasing -index 1 $counts] 0]
  judge hold_buffers [expr {[lindex $worst 1] <= $budget && ![llength $outside]}] \
    [format "%d hold buffers at the bank inputs, worst %s with %d (at most %d a bank), %d outside the %.0f um band under the banks%s; %d other buffers on those inputs" \
      $total [lindex $worst 0] [lindex $worst 1] $budget [llength $outside] $::env(MPC_HOLD_BAND_UM) \
      [expr {[llength $outside] ? " ([join [lrange $outside 0 4] {, }])" : ""}] $chained]
}

# bank clock pin buffers
# each bank clock pin is driven by a buffer of its own within a few micrometres
set far {}
set distances {}
foreach bank $banks {
  set clock_pin [$bank findITerm clk]
  set net [$clock_pin getNet]
  set drivers [expr {$net eq "NULL" ? {} : [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]}]
  set sinks [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - [llength $drivers]}]
  if {[llength $drivers] != 1 || ![is_buffer [lindex $drivers 0]] || $sinks != 1} {
    lappend far "[$bank getName]/clk ([llength $drivers] drivers, $sinks sinks)"
    continue
  }
  set pin_box [$clock_pin getBBox]
  set driver_box [[lindex $drivers 0] getBBox]
  set distance [expr {(abs(([$pin_box xMin] + [$pin_box xMax]) - ([$driver_box xMin] + [$driver_box xMax])) \
    + abs(([$pin_box yMin] + [$pin_box yMax]) - ([$driver_box yMin] + [$driver_box yMax]))) / 2.0 / $dbu}]
  lappend distances $distance
  if {$distance > $::env(MPC_PIN_BUFFER_UM)} {
    lappend far [format "%s/clk %.1f um from %s" [$bank getName] $distance [[lindex $drivers 0] getName]]
  }
}
judge bank_clock_buffers [expr {[llength $banks] == 8 && ![llength $far]}] \
  [expr {[llength $far] ? "[llength $far] bank clock pins without a buffer of their own within $::env(MPC_PIN_BUFFER_UM) um: [join [lrange $far 0 3] {; }]" : \
    [format "every bank clock pin driven by its own buffer, at most %.1f um away (limit %s um)" [tcl::mathfunc::max {*}$distances] $::env(MPC_PIN_BUFFER_UM)]}]

if {[llength $failures]} {
  puts "targets: [llength $failures] failed: $failures"
  exit 1
}
puts "targets: all passed"
