source [file join [file dirname [info script]] .. .. flow setup.tcl]

set stage $::env(MPC_STAGE)
set endpoints_path $::env(MPC_STAGE_ENDPOINTS)

read_db $::env(MPC_STAGE_ODB)
set_design_rules

# stage parasitics and clocks
switch $stage {
  place {
    read_constraints
    estimate_parasitics -placement
  }
  cts {
    set_wire_rc -clock -layer $clock_wire_layer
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
if {$stage eq "final"} {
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

set missing 0
set file [open $::env(MPC_STAGE_SLACK) w]
puts $file "endpoint,slack_ps"
foreach name $endpoints {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts $file "$name,missing"
    incr missing
    continue
  }
  puts $file [format "%s,%.2f" $name [get_property $pin slack_max]]
}
close $file
puts "stage_slack: $stage, [llength $endpoints] endpoints, $missing missing"
