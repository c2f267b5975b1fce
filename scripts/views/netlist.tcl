source [file join [file dirname [info script]] .. .. flow settings.tcl]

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

set netlist $::env(MPC_VIEW_NETLIST)
set spef $::env(MPC_VIEW_SPEF)
set sdc_files $::env(MPC_VIEW_SDC_FILES)
set work_dir $::env(MPC_VIEW_WORK)
set_thread_count $::env(NUM_THREADS)
source $platform_dir/liberty_suppressions.tcl
file mkdir $work_dir

# plain sdc only, so that a chip tool without the sign-off helpers reads the same constraints
set commands {
  current_design create_clock create_generated_clock group_path set_case_analysis set_clock_groups set_clock_latency
  set_clock_transition set_clock_uncertainty set_disable_timing set_driving_cell set_false_path set_input_delay
  set_input_transition set_load set_max_capacitance set_max_delay set_max_fanout set_max_transition set_min_delay
  set_multicycle_path set_output_delay set_propagated_clock set_timing_derate set_units
}
set queries {all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports list}
foreach path $sdc_files {
  set file [open $path]
  set text [read $file]
  close $file
  set foreign {}
  foreach line [split [string map {"\\\n" " "} $text] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set command [lindex [split $line] 0]
    if {$command ni $commands} {
      lappend foreign $command
    }
    regsub -all {\{[^{}]*\}} $line {} line
    foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $line] {
      if {$query ni $queries} {
        lappend foreign $query
      }
    }
  }
  set foreign [lsort -unique $foreign]
  judge plain_[file rootname [file tail $path]] [expr {![llength $foreign]}] "[llength $foreign] commands outside plain sdc [lrange $foreign 0 5]"
}

foreach vt {L R SL} {
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $library_dir/fakeram_256x128.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_verilog $netlist
link_design mpc

# parasitics
# a driver without a load has no wire to extract (the clock tree's dummy loads, the unread fill_tuser[11]), so only loaded ones count
read_spef $spef
sta::with_output_to_variable report {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
set loaded {}
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
    incr unannotated $count
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  set net [expr {$pin ne "NULL" ? [$pin net] : [sta::find_net $name]}]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
judge parasitics [expr {[regexp {Found \d+ unannotated} $report] && ![llength $loaded]}] \
  "$unannotated drivers without parasitics in [file tail $spef], [llength $loaded] of them with a load [lrange $loaded 0 4]"

# each mode read back on the netlist alone and written again, which must give the same text
# a get_* that matches nothing is only a warning in sta, so they are counted
foreach path $sdc_files {
  set mode [file rootname [file tail $path]]
  set ::view_warnings 0
  rename ::sta::sta_warn ::sta::sta_warn_counted
  proc ::sta::sta_warn {id msg} {
    incr ::view_warnings
    ::sta::sta_warn_counted $id $msg
  }
  set failed [catch {read_sdc -mode $mode $path} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_counted ::sta::sta_warn
  judge read_$mode [expr {!$failed && !$::view_warnings}] [expr {$failed ? $message : "$::view_warnings warnings reading [file tail $path] on [file tail $netlist]"}]
  if {$failed} {
    continue
  }

  set_mode $mode
  write_sdc -no_timestamp $work_dir/$mode.sdc
  set texts {}
  foreach file [list $path $work_dir/$mode.sdc] {
    set channel [open $file]
    lappend texts [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^#}]
    close $channel
  }
  set differ 0
  foreach old [lindex $texts 0] new [lindex $texts 1] {
    if {$old ne $new} {
      incr differ
    }
  }
  judge round_trip_$mode [expr {!$differ}] "$differ of [llength [lindex $texts 0]] lines differ when written again"
}

if {[llength $failures]} {
  puts "check_netlist: [llength $failures] failed: $failures"
  exit 1
}
puts "check_netlist: all passed"
