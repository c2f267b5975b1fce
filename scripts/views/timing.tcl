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

set corner $::env(MPC_VIEW_CORNER)
set lib_path $::env(MPC_VIEW_LIB)
set lef_path $::env(MPC_VIEW_LEF)
set script_dir [file dirname [info script]]
set_thread_count $::env(NUM_THREADS)
source $platform_dir/liberty_suppressions.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_liberty $library_dir/asap7sc7p5t_INVBUF_LVT_[string toupper $corner]_nldm_220122.lib.gz

# unmatched pins, ports and patterns are only warnings in sta, so count them and stop
set ::view_warnings 0
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id msg} {
  incr ::view_warnings
  ::sta::sta_warn_counted $id $msg
}
set failed [catch {
  read_lef $lef_path
  read_liberty $lib_path
  read_verilog $script_dir/mpc_pair.v
  link_design mpc_pair
} message]
judge link [expr {!$failed && !$::view_warnings}] [expr {$failed ? $message : "$::view_warnings warnings linking the pair to [file tail $lib_path] and [file tail $lef_path]"}]
if {$failed} {
  puts "check_timing: stopped at the link"
  exit 1
}
set ::view_warnings 0
set failed [catch {read_sdc $script_dir/mpc_pair.sdc} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_counted ::sta::sta_warn
judge constraints [expr {!$failed && !$::view_warnings}] [expr {$failed ? $message : "$::view_warnings warnings reading mpc_pair.sdc"}]

# the model and the abstract must name the same pins, and every port of the pair must reach one of them
# a mismatch is only a warning of the linker, and a pin that either view lacks is left out of the link
set cell [get_lib_cells -quiet */mpc]
judge model [expr {[llength $cell] == 1}] "[llength $cell] liberty cells named mpc"
if {[llength $cell] != 1} {
  puts "check_timing: stopped without a model"
  exit 1
}
set master [[ord::get_db] findMaster mpc]
set lef_only {}
foreach mterm [$master getMTerms] {
  if {[$cell find_liberty_port [$mterm getName]] eq "NULL"} {
    lappend lef_only [$mterm getName]
  }
}
set lib_only {}
foreach port [get_lib_pins -of_objects $cell] {
  if {![$port is_bus] && [$master findMTerm [get_name $port]] eq "NULL"} {
    lappend lib_only [get_name $port]
  }
}
set dangling {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![llength [[$bterm getNet] getITerms]]} {
    lappend dangling [$bterm getName]
  }
}
judge pins [expr {![llength $lef_only] && ![llength $lib_only] && ![llength $dangling]}] \
  "[llength $lef_only] abstract pins missing from the model [lrange $lef_only 0 3], [llength $lib_only] model pins missing from the abstract [lrange $lib_only 0 3], [llength $dangling] ports of the pair reach no block pin [lrange $dangling 0 3]"

sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
}
set report [string trim $report]
judge unconstrained [expr {$report eq ""}] [expr {$report eq "" ? "no unclocked, unconstrained or undelayed objects" : [lrange [split $report "\n"] 0 5]}]

# worst slack through every data port of the pair and through the ring between the eyes
# the model leaves some ports without a check, as the block's constraints do: fill_tuser[11] is reserved and never read,
# and the resets and scan inputs have no hold relation in the functional mode
set untimed {max {_fill_tuser\[11\]$} min {_fill_tuser\[11\]$|^rst_|_scan_in\[}}
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(clk_|scan_en$|scan_mode$)} $name]} {
    continue
  }
  regsub {\[[0-9]+\]$} $name {[*]} group
  dict lappend groups $group $port
}
dict set groups {u_right/ring_in_*} [get_pins {u_right/ring_in_valid u_right/ring_in_data[*]}]
set infinite {}
dict for {group objects} $groups {
  set worst {}
  foreach check {max min} {
    set slack ""
    foreach object $objects {
      set value [get_property $object slack_$check]
      if {![string is double -strict $value] || abs($value) > 1e9} {
        if {![regexp [dict get $untimed $check] [get_full_name $object]]} {
          lappend infinite "$check [get_full_name $object]"
        }
        continue
      }
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
    lappend worst [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
  }
  puts [format "check_timing: %-24s setup %9s ps  hold %9s ps  (%d)" $group {*}$worst [llength $objects]]
}
judge port_slack [expr {![llength $infinite]}] "[llength $infinite] port paths without a finite slack [lrange $infinite 0 5]"

report_checks -path_delay max -through [get_pins u_left/fill_tready] -format full_clock -digits 1
report_checks -path_delay max -through [get_pins u_right/ring_in_valid] -format full_clock -digits 1

if {[llength $failures]} {
  puts "check_timing: [llength $failures] failed at $corner: $failures"
  exit 1
}
puts "check_timing: all passed at $corner"
