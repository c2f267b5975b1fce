source [file join [file dirname [info script]] wire_delay.tcl]

set table_path $::env(MPC_RC_TABLE)
set net_count $::env(MPC_RC_NETS)

load_routed
read_extracted

set tech [ord::get_db_tech]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [split $signal_layers -] bottom top
set layers {}
set vias {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set level [$layer getRoutingLevel]
  if {$level >= [[$tech findLayer $bottom] getRoutingLevel] && $level <= [[$tech findLayer $top] getRoutingLevel]} {
    lappend layers [$layer getNumber] $name
  } elseif {[$layer getType] eq "CUT" && [regexp {^V(\d+)$} $name -> cut] &&
            $cut >= [string range $bottom 1 end] && $cut < [string range $top 1 end]} {
    lappend vias [$layer getNumber] [$layer getResistance]
  }
}
set layer_count [expr {[llength $layers] / 2}]

set nets [timed_nets]
set worst [worst_nets $nets $net_count]
puts [format "rc_fit: %d nets, the %d with the most wire delay from %.1f to %.2f ps" \
  [llength $nets] [llength $worst] [lindex $worst 0 3] [lindex $worst end 3]]

# extracted wire rc
set scene [sta::cmd_scene]
set extracted {}
foreach item $nets {
  lassign $item net db_net driver
  lappend extracted [list [rsz::sum_parasitic_network_resist $net] [expr {[$net wire_capacitance $scene max] * 1e15}]]
}

# samples against the global routes
# the estimate adds the kit's via resistance itself, so it is taken off the extracted figure
load_global_routes
set samples {}
foreach item $nets values $extracted {
  lassign $values resistance capacitance
  set lengths [grt::route_layer_lengths [lindex $item 1]]
  set row [lmap {number name} $layers {expr {double([lindex $lengths $number]) / $dbu}}]
  if {[tcl::mathop::+ {*}$row] == 0 || $capacitance == 0} {
    continue
  }
  foreach {number ohms} $vias {
    set resistance [expr {$resistance - $ohms * [lindex $lengths $number]}]
  }
  lappend samples [list $row $resistance $capacitance]
}
puts "rc_fit: [llength $samples] nets with a global route"

# least squares through the origin
# a layer that fits to zero or below is left out and keeps the platform's value
proc fit_layers {samples column count} {
  set active {}
  for {set i 0} {$i < $count} {incr i} {
    if {[llength [lsearch -all -inline -not -real [lmap sample $samples {lindex $sample 0 $i}] 0.0]]} {
      lappend active $i
    }
  }
  while {[llength $active]} {
    set size [llength $active]
    set rows [lrepeat $size [lrepeat [expr {$size + 1}] 0.0]]
    foreach sample $samples {
      set y [lindex $sample $column]
      set x [lmap i $active {lindex $sample 0 $i}]
      for {set a 0} {$a < $size} {incr a} {
        set xa [lindex $x $a]
        if {$xa == 0} {
          continue
        }
        for {set b 0} {$b < $size} {incr b} {
          lset rows $a $b [expr {[lindex $rows $a $b] + $xa * [lindex $x $b]}]
        }
        lset rows $a $size [expr {[lindex $rows $a $size] + $xa * $y}]
      }
    }

    for {set c 0} {$c < $size} {incr c} {
      set pivot $c
      for {set r [expr {$c + 1}]} {$r < $size} {incr r} {
        if {abs([lindex $rows $r $c]) > abs([lindex $rows $pivot $c])} {
          set pivot $r
        }
      }
      set swap [lindex $rows $c]
      lset rows $c [lindex $rows $pivot]
      lset rows $pivot $swap
      for {set r 0} {$r < $size} {incr r} {
        if {$r != $c} {
          set factor [expr {[lindex $rows $r $c] / [lindex $rows $c $c]}]
          for {set k $c} {$k <= $size} {incr k} {
            lset rows $r $k [expr {[lindex $rows $r $k] - $factor * [lindex $rows $c $k]}]
          }
        }
      }
    }

    set values {}
    foreach i $active row $rows {
      dict set values $i [expr {[lindex $row $size] / [lindex $row [lsearch $active $i]]}]
    }
    set lowest [lindex [lsort -real -stride 2 -index 1 $values] 0]
    if {[dict get $values $lowest] > 0} {
      return $values
    }
    set active [lsearch -all -inline -not -exact $active $lowest]
  }
  return {}
}

set layer_ohms [fit_layers $samples 1 $layer_count]
set layer_ff [fit_layers $samples 2 $layer_count]

# steiner tree fit
estimate_parasitics -placement
set per_um [dict create signal [expr {[est::wire_signal_capacitance $scene] * 1e9}] clock [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
set sums [dict create signal {0.0 0.0 0.0} clock {0.0 0.0 0.0}]
foreach item $nets values $extracted {
  lassign $item net db_net driver
  lassign $values resistance capacitance
  set kind [expr {[$db_net getSigType] eq "CLOCK" || [sta::is_clock $driver] ? "clock" : "signal"}]
  set length [expr {[$net wire_capacitance $scene max] * 1e15 / [dict get $per_um $kind]}]
  lassign [dict get $sums $kind] squares ohms farads
  dict set sums $kind [list [expr {$squares + $length * $length}] [expr {$ohms + $length * $resistance}] [expr {$farads + $length * $capacitance}]]
}
set wire {}
dict for {kind values} $sums {
  lassign $values squares ohms farads
  if {$squares == 0} {
    error "rc_fit: no $kind net has a steiner tree"
  }
  dict set wire $kind [list [expr {$ohms / $squares}] [expr {$farads / $squares}]]
}

# table in kohm and fF per um
proc apply_table {scale_layers scale_wire} {
  global layers layer_ohms layer_ff wire
  set lines {}
  set index 0
  foreach {number name} $layers {
    set values {}
    if {[dict exists $layer_ohms $index]} {
      lappend values -resistance [format %.5e [expr {[dict get $layer_ohms $index] * $scale_layers / 1000}]]
    }
    if {[dict exists $layer_ff $index]} {
      lappend values -capacitance [format %.5e [dict get $layer_ff $index]]
    }
    if {[llength $values]} {
      lappend lines "set_layer_rc -layer $name $values"
    }
    incr index
  }
  dict for {kind values} $wire {
    lassign $values ohms farads
    lappend lines [format "set_wire_rc -%s -resistance %.5e -capacitance %.5e" $kind [expr {$ohms * $scale_wire / 1000}] $farads]
  }
  foreach line $lines {
    eval $line
  }
  return $lines
}

# wire delay calibration
# the least-squares fit weighs every net alike; a common scale on the resistance then centres the delay of the worst nets
# a net whose estimate misses a load would pull the centre down, so it is left out of the calibration
apply_table 1.0 1.0
estimate_parasitics -global_routing
sta::find_delays
set unreached [unreached_nets $worst]
set calibration [lmap item $worst {
  if {[lindex $item 0] in $unreached} {
    continue
  }
  set item
}]
puts "rc_fit: [llength $unreached] of the [llength $worst] nets with a load that the global-route estimate misses, left out of the calibration"
if {![llength $calibration]} {
  error "rc_fit: no net with a complete global-route estimate to calibrate on"
}

set scale_layers 1.0
set scale_wire 1.0
for {set round 1} {$round <= 6} {incr round} {
  apply_table $scale_layers $scale_wire
  estimate_parasitics -global_routing
  set layer_ratio [percentile [delay_ratios $calibration] 0.5]
  estimate_parasitics -placement
  set wire_ratio [percentile [delay_ratios $calibration] 0.5]
  puts [format "rc_fit: round %d, median estimate over extracted %.3f from global routes, %.3f from steiner trees" $round $layer_ratio $wire_ratio]
  if {abs($layer_ratio - 1) < 0.01 && abs($wire_ratio - 1) < 0.01} {
    break
  }
  set scale_layers [expr {$scale_layers / $layer_ratio}]
  set scale_wire [expr {$scale_wire / $wire_ratio}]
}
set lines [apply_table $scale_layers $scale_wire]

set file [open $table_path w]
puts $file "# generated by scripts/rc_fit/fit.tcl (make rc-fit-table) from the routed database and its OpenRCX parasitics; do not edit"
puts $file [format "# fitted over %d routed nets, wire resistance scaled by %.3f on the layers and %.3f on steiner trees to centre %d of the %d worst wire delays" \
  [llength $samples] $scale_layers $scale_wire [llength $calibration] $net_count]
puts $file "# sourced after the platform's setRC.tcl, which keeps the via resistance and any layer that is missing here"
puts $file [join $lines "\n"]
close $file
puts "rc_fit: wrote $table_path"
puts [join $lines "\n"]
