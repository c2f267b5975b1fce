source [file join [file dirname [info script]] .. flow setup.tcl]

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

read_db $::env(MPC_CHECK_ODB)
set_design_rules

# a globally placed database is legalised in this session only, ahead of the keep-out and legality checks
# as in the flow, cells that global placement leaves in a channel are fetched from beyond the default 100 rows
if {[info exists ::env(MPC_CHECK_LEGALISE)]} {
  detailed_placement -max_displacement $legalise_displacement
}

judge constraints [expr {![catch read_constraints message]}] [expr {[info exists message] && $message ne "" ? $message : "$sdc_file read with no warnings"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
judge aspect [expr {$aspect <= $max_aspect}] [format "die %.2f x %.2f um, aspect %.3f (at most %.2f)" $die_width $die_height $aspect $max_aspect]

set banks {}
set cell_area 0.0
set macro_area 0.0
set slvt 0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $bank_master} {
    lappend banks $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {($cell_area + $macro_area) / $core_area}]
judge utilisation [expr {$utilisation >= $target_utilisation - 0.02 && $utilisation <= 0.72}] \
  [format "%.1f%% of the core (sized for %.0f%%, routable up to 72%%)" [expr {100 * $utilisation}] [expr {100 * $target_utilisation}]]

set file [open $tech_dir/slvt_cap.txt]
set slvt_cap [string trim [read $file]]
close $file
judge slvt [expr {$slvt <= $slvt_cap * $counted}] [format "%d of %d cells are SLVT (cap %.0f%%)" $slvt $counted [expr {100 * $slvt_cap}]]

# banks
# one row on the north edge, pairs mirrored MY then R0 so that both banks' pins face the channel between them
set banks [lsort -real -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
judge bank_count [expr {[llength $banks] == 8}] "[llength $banks] $bank_master instances"
set row_y [[[lindex $banks 0] getBBox] yMin]
set problems {}
for {set index 0} {$index < [llength $banks]} {incr index} {
  set bank [lindex $banks $index]
  set box [$bank getBBox]
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  if {[$bank getOrient] ne $expected} {
    lappend problems "[$bank getName] is [$bank getOrient], not $expected"
  }
  if {[$box yMin] != $row_y} {
    lappend problems "[$bank getName] is out of the row"
  }
  if {[um [expr {[$core yMax] - [$box yMax]}]] > 1.0 || [$box yMax] > [$core yMax]} {
    lappend problems "[$bank getName] is not on the north edge of the core"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    lappend problems "[$bank getName] lies outside the core"
  }
  if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$bank getName] is [$bank getPlacementStatus], not fixed"
  }
  if {$index % 2} {
    set channel [um [expr {[$box xMin] - [[[lindex $banks [expr {$index - 1}]] getBBox] xMax]}]]
    if {abs($channel - $bank_channel) > 0.5} {
      lappend problems [format "channel before %s is %.2f um" [$bank getName] $channel]
    }
  } elseif {$index > 0 && [$box xMin] < [[[lindex $banks [expr {$index - 1}]] getBBox] xMax]} {
    lappend problems "[$bank getName] overlaps its neighbour"
  }
}
judge bank_row [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "eight banks in one row on the north edge, MY/R0 pairs around [format %.1f $bank_channel] um channels"}]

# keep-outs
# no standard cell within the halo of a bank, which also covers the channels, except in the clock pockets at their tops
set pockets {}
foreach row [$block getRows] {
  if {[string match bank_clock_pocket_* [$row getName]]} {
    lappend pockets [$row getBBox]
  }
}
judge clock_pockets [expr {[llength $pockets] == 4 * $bank_clock_pocket_rows}] \
  "[llength $pockets] pocket rows at the top of the channels, [expr {4 * $bank_clock_pocket_rows}] expected"
set intruders {}
set halo_x [expr {round([lindex $bank_row_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $bank_row_halo 1] * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set pocketed 0
  foreach pocket $pockets {
    if {[$box xMin] >= [$pocket xMin] && [$box xMax] <= [$pocket xMax] && [$box yMin] >= [$pocket yMin] && [$box yMax] <= [$pocket yMax]} {
      set pocketed 1
    }
  }
  if {$pocketed} {
    continue
  }
  foreach bank $banks {
    set keep [$bank getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend intruders [$inst getName]
      break
    }
  }
}
judge keep_out [expr {![llength $intruders]}] "[llength $intruders] cells inside a bank's keep-out [lrange $intruders 0 4]"

# pins
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set side ""
    set layer $supply_pin_layer
  } elseif {[string match fill_* $name]} {
    set side west
    set layer $side_pin_layer
  } elseif {[string match pix_* $name]} {
    set side east
    set layer $side_pin_layer
  } else {
    set side south
    set layer $south_pin_layer
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name has no pin"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set found [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] south [expr {[$box yMin] == [$die yMin]}]]
    if {$side ne "" && ![dict get $found $side]} {
      lappend problems "$name is not on the $side edge"
    }
    if {[[$box getTechLayer] getName] ne $layer} {
      lappend problems "$name is on [[$box getTechLayer] getName], not $layer"
    }
  }
}
judge pins [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "fill west and pix east on $side_pin_layer, the rest south on $south_pin_layer, supplies on $supply_pin_layer"}]

# routing layers
set tech [[ord::get_db] getTech]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
judge routing_layers [expr {"$bottom-$top" eq $signal_layers && $top eq "M7"}] "signals on $bottom to $top"

# scan chains
# traced from each scan_in through SI and QN to scan_out
proc clock_of {inst} {
  return [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
}
# a library lookup per sink took six minutes over the chains, so the answer is kept per master
set buffer_masters {}
proc is_buffer {inst} {
  global buffer_masters
  set master [[$inst getMaster] getName]
  if {![dict exists $buffer_masters $master]} {
    set cell [get_lib_cells -quiet */$master]
    dict set buffer_masters $master [expr {[llength $cell] && ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])}]
  }
  return [dict get $buffer_masters $master]
}

# the SI pins and ports that a net reaches, through repair buffers
proc scan_sinks {net} {
  set pins {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend pins $iterm
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [scan_sinks [$output getNet]] more_pins more_ports
          lappend pins {*}$more_pins
          lappend ports {*}$more_ports
        }
      }
    }
  }
  return [list $pins $ports]
}

set chained {}
set lengths {}
set problems {}
for {set chain 0} {$chain < $core_chains + 2} {incr chain} {
  set expected [expr {$chain < $core_chains ? "clk_core" : ($chain == $core_chains ? "clk_pix" : "clk_ring")}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ports {}
  while {$net ne "NULL"} {
    lassign [scan_sinks $net] pins ports
    if {[llength $pins] != 1} {
      if {[llength $pins] > 1} {
        lappend problems "chain $chain forks into [llength $pins] SI pins"
      }
      break
    }
    set next [[lindex $pins 0] getInst]
    if {[dict exists $chained [$next getName]]} {
      lappend problems "chain $chain loops back to [$next getName]"
      break
    }
    dict set chained [$next getName] $chain
    incr length
    if {[clock_of $next] ne $expected} {
      lappend problems "chain $chain holds [$next getName] on [clock_of $next]"
    }
    set net [[$next findITerm QN] getNet]
  }
  if {"scan_out\[$chain\]" ni $ports} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
judge chain_balance [expr {$spread <= 1}] "core chains of $core_lengths flops (spread $spread), pixel [lindex $lengths end-1], ring [lindex $lengths end]"
judge chain_domains [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "16 chains, each on its own clock, scan_in to scan_out"}]

# every flop not on a chain resets asynchronously or is a synchroniser stage
set loose {}
set unchained 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst findITerm CLK] eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  if {[dict exists $chained [$inst getName]]} {
    continue
  }
  incr unchained
  if {[string match ${scan_flop}x* [$master getName]]} {
    lappend loose [$inst getName]
  }
}
judge chain_coverage [expr {![llength $loose]}] "[dict size $chained] flops on chains, $unchained left off (asynchronous reset or synchroniser), [llength $loose] scan flops off every chain [lrange $loose 0 4]"

# scan enable tree
set enabled 0
set waiting [list [[$block findBTerm scan_en] getNet]]
while {[llength $waiting]} {
  set waiting [lassign $waiting net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [dict exists $chained [$inst getName]]} {
      incr enabled
    } elseif {![$iterm isOutputSignal] && [is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      }
    }
  }
}
judge scan_enable [expr {$enabled == [dict size $chained]}] "$enabled of [dict size $chained] chained flops take SE from scan_en"

# chain ends on a synchroniser's first stage
set problems {}
dict for {name chain} $chained {
  set inst [$block findInst $name]
  set source ""
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [$driver findITerm CLK] ne "NULL" && [[$driver getMaster] isSequential]} {
        set source $driver
      }
    }
  }
  if {$source ne "" && [clock_of $source] ne [clock_of $inst]} {
    lappend problems "$name is fed from [clock_of $source]"
  }
}
judge chain_ends [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "no synchroniser first stage on a chain"}]

# timing set-up
# unclocked registers, unconstrained endpoints, combinational loops and stray generated clocks
set findings {}
foreach {kind flags} {no_clock {0 0 0 1 0 0 0} unconstrained_endpoints {0 0 0 0 1 0 0} loops {0 0 0 0 0 1 0} generated_clocks {0 0 0 0 0 0 1}} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach item [lrange $finding 1 end] {
      # scan_out is false-pathed in the func mode; the shift mode times it and the SI pins
      if {$kind eq "unconstrained_endpoints" && ([string match scan_out* $item] || [string match */SI $item])} {
        continue
      }
      lappend findings "$kind $item"
    }
  }
}
judge check_setup [expr {![llength $findings]}] "[llength $findings] findings [lrange $findings 0 4]"

# supplies
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge supply_pins [expr {![llength $open]}] "[llength $open] supply pins unconnected [lrange $open 0 4]"
foreach net {VDD VSS} {
  judge grid_$net [expr {![catch {check_power_grid -net $net} message]}] [expr {[string is integer -strict $message] ? "every shape connected" : $message}]
}

# legality
judge placement [expr {![catch {check_placement -verbose} message]}] [expr {$message eq "" ? "legal" : $message}]

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failed: $failures"
  exit 1
}
puts "check_floorplan: all passed"
