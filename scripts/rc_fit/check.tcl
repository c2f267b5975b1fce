source [file join [file dirname [info script]] wire_delay.tcl]

set table_path $::env(MPC_RC_TABLE)
set net_count $::env(MPC_RC_NETS)
set median_limit $::env(MPC_RC_MEDIAN_PCT)
set p95_limit $::env(MPC_RC_P95_PCT)

# inputs, ahead of the long database read
foreach path [list $table_path $::env(MPC_RC_ODB) $::env(MPC_RC_SPEF)] {
  if {$path ne "" && ![file readable $path]} {
    error "rc_fit: cannot read $path"
  }
}

load_routed
read_extracted
set worst [worst_nets [timed_nets] $net_count]

set failures 0
if {[llength $worst] < $net_count || [lindex $worst end 3] <= 0} {
  puts "FAIL  nets: [llength $worst] nets with extracted wire delay, $net_count needed"
  incr failures
} else {
  puts [format "pass  nets: the %d nets with the most extracted wire delay, %.1f to %.2f ps at ss" \
    $net_count [lindex $worst 0 3] [lindex $worst end 3]]
}

# wire capacitance in fF, to tell a capacitance miss from a resistance or topology miss
set scene [sta::cmd_scene]
proc wire_caps {worst} {
  lmap item $worst {expr {[[lindex $item 0] wire_capacitance $::scene max] * 1e15}}
}
set caps [dict create extracted [wire_caps $worst]]

load_global_routes
source $table_path

set estimated {}
foreach {source flag} {global_route -global_routing placement -placement} {
  estimate_parasitics $flag
  set ratios [delay_ratios $worst]
  set unreached [unreached_nets $worst]
  if {[llength $unreached]} {
    puts [format "FAIL  %s_loads: %d of the %d nets have a load that the estimate does not reach, such as %s" \
      $source [llength $unreached] $net_count [join [lmap net [lrange $unreached 0 4] {get_full_name $net}] ", "]]
    incr failures
  } else {
    puts [format "pass  %s_loads: the estimate reaches every load of the %d nets" $source $net_count]
  }
  dict set estimated $source $ratios
  dict set caps $source [wire_caps $worst]
  set errors [lmap ratio $ratios {expr {100.0 * abs($ratio - 1)}}]
  set bias [expr {100.0 * ([percentile $ratios 0.5] - 1)}]
  foreach name {median p95} fraction {0.5 0.95} limit [list $median_limit $p95_limit] {
    set figure [percentile $errors $fraction]
    # the requirement binds the global-route estimate; the placement estimate, one wire value for every layer, is reported
    set verdict [expr {$figure <= $limit ? "pass" : "FAIL"}]
    if {$source ne "global_route"} {
      set verdict note
    } elseif {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%-4s  %s_%s: %.2f%% delay error (at most %.0f%%), median bias %+.1f%%" $verdict $source $name $figure $limit $bias]
  }

  # misses beyond the limit either way
  set high 0
  set low 0
  foreach ratio $ratios {
    if {$ratio > 1 + $p95_limit / 100.0} {
      incr high
    } elseif {$ratio < 1 - $p95_limit / 100.0} {
      incr low
    }
  }
  puts [format "      %s: %d nets estimated more than %.0f%% high, %d more than %.0f%% low" $source $high $p95_limit $low $p95_limit]
}

set report [open $::env(MPC_RC_WORK)/nets.csv w]
puts $report "net,type,fanout,extracted_ps,global_route_ps,placement_ps,extracted_ff,global_route_ff,placement_ff"
foreach item $worst global [dict get $estimated global_route] placement [dict get $estimated placement] \
    extracted_cap [dict get $caps extracted] global_cap [dict get $caps global_route] placement_cap [dict get $caps placement] {
  lassign $item net db_net driver delay
  puts $report [format "%s,%s,%d,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f" [get_full_name $net] [$db_net getSigType] [llength [sta::net_load_pins $net]] \
    $delay [expr {$global * $delay}] [expr {$placement * $delay}] $extracted_cap $global_cap $placement_cap]
}
close $report

if {$failures} {
  puts "rc_fit: $failures failed"
  exit 1
}
puts "rc_fit: all passed"
