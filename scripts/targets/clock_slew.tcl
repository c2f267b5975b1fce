# every corner, the typical one too
set ::env(MPC_CORNERS) "ss tt ff"
source [file join [file dirname [info script]] .. .. flow setup.tcl]

set mode $::env(MPC_TARGETS_MODE)

read_db $::env(MPC_TARGETS_ODB)
set_design_rules
read_spef -corner ss $::env(MPC_TARGETS_SPEF)
read_spef -corner tt $::env(MPC_TARGETS_SPEF)
read_spef -corner ff $::env(MPC_TARGETS_SPEF_FF)

# clock transition limits from the sdc
set clock_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_recorded
proc ::sta::set_slew_limit_clk {clock edges path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    set name [sta::get_name $clock]
    set limit [expr {$slew * 1e12}]
    if {[dict exists $::clock_limits $name]} {
      set limit [expr {min($limit, [dict get $::clock_limits $name])}]
    }
    dict set ::clock_limits $name $limit
  }
  ::sta::set_slew_limit_clk_recorded $clock $edges $path_type $min_max $slew
}
set ::clock_tree_built 1
set failed [catch read_constraints message]
rename ::sta::set_slew_limit_clk {}
rename ::sta::set_slew_limit_clk_recorded ::sta::set_slew_limit_clk
if {$failed} {
  puts "FAIL  clock_slew_$mode: $message"
  exit 1
}
set_propagated_clock [all_clocks]

# clock tree pins
proc tree_pins {clock} {
  set pins {}
  set waiting [get_property $clock sources]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting driver]
    lappend pins $driver
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set load [$connected next]
      if {![$load is_load] || [dict exists $seen $load] || ![sta::is_clock $load]} {
        continue
      }
      dict set seen $load 1
      lappend pins $load
      if {[$load is_top_level_port]} {
        continue
      }
      set outputs [[$load instance] pin_iterator]
      while {[$outputs has_next]} {
        set output [$outputs next]
        if {[$output is_driver] && [sta::is_clock $output] && ![dict exists $seen $output]} {
          dict set seen $output 1
          lappend waiting $output
        }
      }
      $outputs finish
    }
    $connected finish
  }
  return $pins
}

set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [tree_pins $clock]
  if {[llength $pins] < 2} {
    puts "FAIL  clock_slew_${mode}_$name: no clock tree found from [get_full_name [get_property $clock sources]]"
    incr failures
    continue
  }
  set figures {}
  set over 0
  foreach corner {ss tt ff} {
    set scene [sta::find_scene $corner]
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [string trim [$vertex slew_scenes_string $edge $scene max 0 3]]
          if {![string is double -strict $slew]} {
            puts "FAIL  clock_slew_${mode}_$name: no slew at [get_full_name $pin] at $corner"
            exit 1
          }
          if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
          }
          if {[dict exists $clock_limits $name] && $slew > [dict get $clock_limits $name]} {
            incr over
          }
        }
      }
    }
    lappend figures [format "%.1f ps at %s (%s)" $worst $corner $worst_pin]
  }
  set detail "[llength $pins] tree pins, worst [join $figures {, }]"
  if {![dict exists $clock_limits $name]} {
    puts "n/a   clock_slew_${mode}_$name: the constraints set no clock transition limit; $detail"
  } elseif {$over} {
    puts [format "FAIL  clock_slew_%s_%s: %d pin transitions over %.0f ps; %s" $mode $name $over [dict get $clock_limits $name] $detail]
    incr failures
  } else {
    puts [format "pass  clock_slew_%s_%s: within %.0f ps; %s" $mode $name [dict get $clock_limits $name] $detail]
  }
}

if {$failures} {
  puts "clock_slew: $failures failed in $mode"
  exit 1
}
puts "clock_slew: $mode passed"
