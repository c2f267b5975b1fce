source [file join [file dirname [info script]] .. .. flow setup.tcl]

set stage $::env(MPC_STAGE)
set endpoints_path $::env(MPC_STAGE_ENDPOINTS)

read_db $::env(MPC_STAGE_ODB)
set_design_rules

# stage parasitics and clocks, as each stage timed itself
switch $stage {
  place {
    load_fitted_rc
    read_constraints
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $bank_master} {
        set_clock_latency -$bank_advance_ss_plan [get_pins [$inst getName]/clk]
      }
    }
    estimate_parasitics -placement
  }
  cts {
    load_fitted_rc
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  global_route -
  route {
    # the routed database is timed on its global routes, as nothing has been extracted yet
    if {![grt::have_routes]} {
      error "stage_slack: $::env(MPC_STAGE_ODB) carries no global routes"
    }
    load_fitted_rc
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  final {
    read_spef -corner ss $::env(MPC_STAGE_SPEF)
    read_spef -corner ff $::env(MPC_STAGE_SPEF_FF)
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
  }
  default {
    error "stage_slack: unknown stage $stage"
  }
}

# endpoints from the final database
# without a count the list is read, so that an extracted view other than the final one can be timed on the same endpoints
if {$stage eq "final" && [info exists ::env(MPC_STAGE_ENDPOINTS_COUNT)]} {
  set count $::env(MPC_STAGE_ENDPOINTS_COUNT)
  set ranked {}
  foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ranked [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$count - 1}]]
  if {[llength $ranked] < $count} {
    error "stage_slack: only [llength $ranked] setup endpoints, $count needed"
  }
  set file [open $endpoints_path w]
  puts $file [join [lmap item $ranked {lindex $item 0}] "\n"]
  close $file
}

set file [open $endpoints_path]
set endpoints [split [string trim [read $file]] "\n"]
close $file

# path parts
# the launch is the clock's arrival at the start register, or at an input port's reference pin, so that the
# port's external delay stays in the data part; wire delay is what the report puts on load pins
proc path_parts {name pin} {
  set end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq ""} {
    error "stage_slack: no setup path to $name"
  }
  set slack [sta::time_sta_ui [$end slack]]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set setup [sta::time_sta_ui [$end margin]]
  set capture [sta::time_sta_ui [$end target_clk_delay]]
  set start [get_full_name [[lindex [get_property $end points] 0] pin]]

  sta::redirect_string_begin
  report_checks -to $pin -path_delay max -format full_clock_expanded -fields {input_pins} -digits 3
  set text [sta::redirect_string_end]

  set section launch
  set launch ""
  set previous_time ""
  set wire [dict create launch 0.0 data 0.0 capture 0.0]
  set crpr ""
  set report_slack ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(\S+\)$} $line -> delay time pin_name]} {
      if {$section eq "launch" && $pin_name eq $start} {
        set launch $previous_time
        set section data
      }
      set report_pin [sta::find_pin $pin_name]
      if {$report_pin eq "NULL"} {
        # clock buffers named after a hierarchical net carry a divider in the instance name
        set divider [string last / $pin_name]
        set instance [string map {/ \\/} [string range $pin_name 0 [expr {$divider - 1}]]]
        set report_pin [sta::find_pin "$instance[string range $pin_name $divider end]"]
      }
      if {$report_pin eq "NULL"} {
        error "stage_slack: the path report of $name names $pin_name, which is not in the netlist"
      }
      if {$section ne "done" && [$report_pin is_load]} {
        dict set wire $section [expr {[dict get $wire $section] + $delay}]
      }
      set previous_time $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+input external delay$} $line -> delay time]} {
      set launch $previous_time
      set section data
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism$} $line -> crpr]} {
      set section done
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock } $line -> delay time]} {
      set previous_time $time
    } elseif {[regexp {data arrival time$} $line] && $section eq "data"} {
      set section capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> report_slack]} {
      break
    }
  }
  if {$launch eq "" || $crpr eq "" || $report_slack eq ""} {
    error "stage_slack: unparsed setup path report for $name"
  }
  if {abs($report_slack - $slack) > 0.01} {
    error "stage_slack: the path report of $name reads $report_slack ps, the path [format %.3f $slack] ps"
  }

  return [list $slack $start $launch [dict get $wire launch] $capture [dict get $wire capture] $crpr $setup \
    [expr {$arrival - $launch}] [dict get $wire data]]
}

set columns {endpoint slack_ps startpoint launch_ps launch_wire_ps capture_ps capture_wire_ps crpr_ps setup_ps data_ps data_wire_ps}
set missing 0
set file [open $::env(MPC_STAGE_SLACK) w]
puts $file [join $columns ,]
foreach name $endpoints {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts $file [join [concat [list $name] [lrepeat [expr {[llength $columns] - 1}] missing]] ,]
    incr missing
    continue
  }
  # a pin's slack property drops the path ends found before it, so it is read first
  set slack [get_property $pin slack_max]
  lassign [path_parts $name $pin] path_slack start launch launch_wire capture capture_wire crpr setup data data_wire
  if {abs($path_slack - $slack) > 0.01} {
    error "stage_slack: $name has [format %.2f $slack] ps of slack but its worst path [format %.2f $path_slack] ps"
  }
  puts $file [format "%s,%.2f,%s,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f" $name $slack $start $launch $launch_wire $capture \
    $capture_wire $crpr $setup $data $data_wire]
}
close $file

# full paths of chosen endpoints
if {[info exists ::env(MPC_STAGE_REPORT)]} {
  set file [open $::env(MPC_STAGE_REPORT) w]
  close $file
  foreach name $::env(MPC_STAGE_REPORT_ENDPOINTS) {
    report_checks -to [sta::find_pin $name] -path_delay max -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 2 \
      >> $::env(MPC_STAGE_REPORT)
  }
}
puts "stage_slack: $stage, [llength $endpoints] endpoints, $missing missing"
