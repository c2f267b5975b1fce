source [file join [file dirname [info script]] .. .. flow setup.tcl]

# routed design
proc load_routed {} {
  read_db $::env(MPC_RC_ODB)
  set_design_rules
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# set_layer_rc also rewrites the sheet and via resistance that OpenRCX reads from the database
# so the platform's values are restored ahead of extraction, whatever table the design rules sourced
proc read_extracted {} {
  global platform_dir
  set spef $::env(MPC_RC_SPEF)
  if {$spef eq ""} {
    set spef $::env(MPC_RC_WORK)/extracted.spef
    source $platform_dir/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  }
  read_spef -corner ss $spef
}

# the detailed router's access points move the global router's pins off the gcells that the saved guides cover,
# so the routes are loaded without them (flow_j: 406 of the 1000 worst nets had loads that the estimate missed)
proc load_global_routes {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  if {![grt::have_routes]} {
    error "rc_fit: $::env(MPC_RC_ODB) carries no global routes"
  }
}

# estimated nets with a load that their parasitics do not reach, which sta gives no elmore delay
proc unreached_nets {items} {
  set unreached {}
  foreach item $items {
    lassign $item net db_net driver
    foreach load [sta::net_load_pins $net] {
      if {[sta::find_elmore $driver $load rise max] <= 0} {
        lappend unreached $net
        break
      }
    }
  }
  return $unreached
}

# nets with one driver and a load
proc timed_nets {} {
  set nets {}
  foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] == 1 && [llength [sta::net_load_pins $net]]} {
      lappend nets [list $net $db_net [lindex $drivers 0]]
    }
  }
  return $nets
}

# worst wire delay at ss, ps
proc wire_delay {driver} {
  set late [expr {2 * [lsearch -exact [sta::scenes] ss] + 1}]
  set worst 0.0
  foreach vertex [$driver vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        foreach arc [$edge timing_arcs] {
          set worst [expr {max($worst, [lindex [$edge arc_delays $arc] $late])}]
        }
      }
    }
    $edges finish
  }
  return [expr {$worst * 1e12}]
}

proc wire_delays {nets} {
  sta::find_delays
  set delays {}
  foreach item $nets {
    lappend delays [wire_delay [lindex $item 2]]
  }
  return $delays
}

# worst wire delays first
proc worst_nets {nets count} {
  set ranked {}
  foreach item $nets delay [wire_delays $nets] {
    lappend ranked [list {*}$item $delay]
  }
  return [lrange [lsort -real -decreasing -index 3 $ranked] 0 [expr {$count - 1}]]
}

# estimate over extraction
proc delay_ratios {worst} {
  set ratios {}
  foreach item $worst delay [wire_delays $worst] {
    lappend ratios [expr {$delay / [lindex $item 3]}]
  }
  return $ratios
}

proc percentile {values fraction} {
  set ordered [lsort -real $values]
  set index [expr {max(0, int(ceil($fraction * [llength $ordered])) - 1)}]
  return [lindex $ordered $index]
}
