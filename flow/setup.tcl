set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set out_dir $::env(MPC_OUT)
set tech_dir $::env(TECH_DIR)
set sdc_file $::env(MPC_SDC)
set_thread_count $::env(NUM_THREADS)

set file [open $tech_dir/clock_cells.txt]
set clock_buffers [lsearch -all -inline [split [string trim [read $file]] "\n"] BUF*]
close $file

source $platform_dir/liberty_suppressions.tcl

# timing views
# slow corner for setup, slow and fast for hold; the banks ship one typical view, used at every corner
# a check may ask for the typical corner as well
set flow_corners [expr {[info exists ::env(MPC_CORNERS)] ? $::env(MPC_CORNERS) : {ss ff}}]
define_corners {*}$flow_corners
foreach vt {L R SL} {
  foreach corner $flow_corners {
    set tag [string toupper $corner]
    read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
}
foreach corner $flow_corners {
  read_liberty -corner $corner $library_dir/fakeram_256x128.lib
}

proc read_kit_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
}

# a get_* that matches nothing is only a warning in sta, so count them and stop
proc read_constraints {} {
  global sdc_file
  set ::unmatched_constraints 0
  rename ::sta::sta_warn ::sta::sta_warn_counted
  proc ::sta::sta_warn {id msg} {
    incr ::unmatched_constraints
    ::sta::sta_warn_counted $id $msg
  }
  set failed [catch {read_sdc $sdc_file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_counted ::sta::sta_warn
  if {$failed} {
    error "reading $sdc_file: $message"
  }
  if {$::unmatched_constraints} {
    error "$sdc_file: $::unmatched_constraints warnings while reading, such as patterns that match nothing"
  }
}

# the flow leaves scan_en free, so that shift paths get hold repair along with the functional ones
# without an input delay its own paths would stay untimed, and flow_f's shift mode missed hold by 54.4 ps at SS from scan_en to SE pins
# scan_in gets the shift mode's hold budget as well, from the clock's mean arrival as in that mode's constraints
# the functional constraints bound scan_in by a maximum delay only, and that exception leaves its hold paths unchecked, so it is lifted here
proc read_flow_constraints {} {
  read_constraints
  unset_case_analysis [get_ports scan_en]
  set scan_clocks [dict create clk_core {} clk_pix {scan_in[14]} clk_ring {scan_in[15]}]
  for {set chain 0} {$chain < 14} {incr chain} {
    dict lappend scan_clocks clk_core "scan_in\[$chain\]"
  }
  dict for {clock ports} $scan_clocks {
    unset_path_exceptions -from [get_ports $ports]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $ports]
  }
  # scan_en gets the shift mode's hold budget against every clock, as in that mode's constraints, and no setup budget,
  # since the functional clock periods are shorter than the shift mode's 2000 ps input delay
  foreach clock {clk_core clk_pix clk_ring} {
    set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports scan_en]
  }
}

proc set_design_rules {} {
  global platform_dir tech_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  # the platform gives the mesh layers no resistance, which stops the drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set file [open $tech_dir/dont_use.txt]
  foreach pattern [split [string trim [read $file]] "\n"] {
    set_dont_use [get_lib_cells -quiet $pattern]
  }
  close $file
}

# fitted layer rc for the estimates before routing
# the table replaces the platform's layer and wire values that setRC.tcl gives, clock wires included
proc load_fitted_rc {} {
  global flow_dir
  source $flow_dir/rc_fit.tcl
}

# worst and total negative slack of each clock, and the worst paths, into one report
proc report_clock_slack {path} {
  set file [open $path w]
  puts $file [format "%-10s %-6s %10s %12s %10s" clock check wns_ps tns_ps failing]
  foreach check {max min} {
    foreach clock {clk_core clk_pix clk_ring} {
      set wns ""
      set tns 0.0
      set failing 0
      foreach end [find_timing_paths -path_delay $check -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $end slack]
        if {$wns eq "" || $slack < $wns} {
          set wns $slack
        }
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr failing
        }
      }
      if {$wns eq ""} {
        set wns nan
      }
      puts $file [format "%-10s %-6s %10s %12.1f %10d" $clock [expr {$check eq "max" ? "setup" : "hold"}] $wns $tns $failing]
      puts [format "%s %s: wns %s ps, tns %.1f ps, %d failing endpoints" $clock [expr {$check eq "max" ? "setup" : "hold"}] $wns $tns $failing]
    }
  }
  close $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $path
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $path
}
