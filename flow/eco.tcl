source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/hold_cells.tcl

# the stage runs in rounds: each reads a routed database and its extraction, repairs, routes what changed and writes
# the next database; a round finds what the one before it left on the wires that it routed
# (flow_h's single round left hold -7.1 ps and 7 slew pins on nets that it had judged on estimates and then routed)
set eco_in $out_dir/$::env(MPC_ECO_IN)
set eco_spef $out_dir/$::env(MPC_ECO_SPEF)
set eco_out $out_dir/$::env(MPC_ECO_OUT)
set eco_tag $out_dir/$::env(MPC_ECO_TAG)
# names of the cells that a round adds by hand start with the round's name, eco or eco_2
set eco_prefix [string map {5_4_ {}} $::env(MPC_ECO_TAG)]

read_db $eco_in
set_design_rules
load_fitted_rc
set ::clock_tree_built 1
read_flow_constraints

# timing on extracted parasitics
read_spef -corner ss $eco_spef
read_spef -corner ff $eco_spef
# a net that repair changes loses its extracted parasitics; with no source of estimates set, the resizer gave such a net
# no wire at all (EST-0027, since repair_timing takes the routed source only while every net is routed), and flow_g's ECO
# so judged fill_tuser[2] into u_loader/fill_tready at +11.0 ps that its final views read at -49.4 ps, with 46.8 ps of wire
# delay on a net whose pins repair had swapped; with placement as the source, repair estimates the nets that it changes
# and keeps the extracted parasitics of the rest (estimate_parasitics would replace those, and stopped repair with EST-0104)
est::set_parasitics_src placement
report_clock_slack ${eco_tag}_before.rpt

# sign-off takes the port budgets' reference pin at each corner on its own, nearest that corner's mean clock arrival, while
# this session, with both corners loaded, counts from one pin at both; on flow_g's final views the inputs of clk_core counted
# from a register 10.2 ps after the mean at FF, so sign-off read fill_tdata[194] into u_loader/stage_data[194] at -2.0 ps
# where these views read +7.5 ps; registers fed from input ports are repaired by their own clock's lead over the mean at FF
# on top (flow_j took clk_pix's 13.1 ps for every port, and a hold buffer on fill_tuser[5] cost its setup paths 35 ps)
set reference_leads [dict create]
foreach clock_name [lsort -unique [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 0}]] {
  lassign [::clock_arrival::measure $clock_name] name pins means
  foreach key [array names ::clock_arrival::chosen $clock_name,*] {
    set pin_times [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
    set lead [sta::time_sta_ui [expr {[dict get $pin_times $clock_name ff] - [dict get $means ff]}]]
    puts [format "eco: %s counts from %s, %.1f ps after the mean at FF" $clock_name [lindex [split $key ,] 1] $lead]
    if {![dict exists $reference_leads $clock_name] || $lead > [dict get $reference_leads $clock_name]} {
      dict set reference_leads $clock_name $lead
    }
  }
}
set port_hold_margin [expr {$hold_margin + max(0.0, [tcl::mathfunc::max 0.0 {*}[dict values $reference_leads]])}]

# endpoints fed from input ports below their clock's hold margin, each with that margin
proc port_hold_ends {} {
  global hold_margin reference_leads port_hold_margin
  set ends [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $port_hold_margin] {
    set start_clock [get_property $path startpoint_clock]
    set clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "" : [get_name $start_clock]}]
    set margin [expr {$hold_margin + max(0.0, [dict exists $reference_leads $clock] ? [dict get $reference_leads $clock] : 0.0)}]
    if {[get_property $path slack] < $margin} {
      dict set ends [get_full_name [get_property $path endpoint]] [list [get_property $path endpoint] $margin]
    }
  }
  return [dict values $ends]
}

# sign-off holds every register's clock pin to 60 ps of slew at the typical corner, which this flow doesn't load; at SS
# the pins read 6% above their typical figures on flow_h (77.8 ps against 73.4), so the flow holds them to 50 ps at SS;
# flow_h's clock tree stage hung two registers on leaf buffers 74 um and 89 um away, and no other register read above 40 ps
set clock_pin_slew_limit 50.0
set clock_pin_buffer BUFx4_ASAP7_75t_L
# get_property gives slew in the user's unit, ps
proc slow_clock_pins {limit} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/CLK]
    if {$pin ne "NULL" && [get_property $pin slew_max] > $limit} {
      lappend pins $iterm
    }
  }
  return $pins
}

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set port_count [llength [port_hold_ends]]
set slew_count [sta::max_slew_violation_count]
set clock_pins [slow_clock_pins $clock_pin_slew_limit]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d endpoints fed from input ports below their clock's hold margin, %d pins over\
  their slew limit, %d register clock pins above %.0f ps before repair" [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack] \
  $port_count $slew_count [llength $clock_pins] $clock_pin_slew_limit]
if {$setup_slack >= 0 && $hold_slack >= 0 && $port_count == 0 && $slew_count == 0 && [llength $clock_pins] == 0} {
  puts "eco: nothing to repair"
  file copy -force $eco_in $eco_out
  exit
}

# each signal net's pins, with their cells' masters and places, so that the nets that repair touches are known
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# repair in place, then route only what changed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
set signatures_before [net_signatures $block]
set places_before [cell_places $block]
global_route -start_incremental

# a register whose clock pin is slow gets a buffer of its own halfway along the wire from its leaf buffer, ahead of the
# timing repairs, so that they see its new clock
set clock_buffered 0
foreach iterm $clock_pins {
  set inst [$iterm getInst]
  set driver NULL
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  lassign [$inst getLocation] x y
  if {$driver ne "NULL"} {
    lassign [$driver getLocation] driver_x driver_y
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
  }
  set name ${eco_prefix}_clock_pin_$clock_buffered
  insert_buffer -buffer_cell $clock_pin_buffer -load_pins [sta::find_pin [$inst getName]/CLK] -buffer_name $name \
    -net_name ${name}_clk -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  [[$inst findITerm CLK] getNet] setSigType CLOCK
  incr clock_buffered
}
foreach iterm $clock_pins {
  puts [format "eco: %s clock pin %.1f ps after its own buffer" [[$iterm getInst] getName] \
    [get_property [sta::find_pin [[$iterm getInst] getName]/CLK] slew_max]]
}

# sign-off read 10 pins up to 4.3 ps over the 320 ps slew limit on flow_g's final views after a plain repair, and 2 pins up
# to 6.2 ps over after one 5% inside it, so the ECO repairs to 10% inside it
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100 -max_iterations $eco_setup_iterations -skip_last_gasp

# setup misses that repair leaves are met by a later capture clock where the capturing register's own paths have slack to give
# (fill_tuser[2] into u_loader/fill_tready, a register clocked about 70 ps ahead of the one the port budget counts from);
# on flow_f's final views three buffers took that path from -52.5 to +13.7 ps, and hold repair then mended the -52.1 ps that they cost its hold
set skew_buffer BUFx4_ASAP7_75t_L
set skew_step 30
# the margin covers what a placement estimate misses on the nets that the buffer and repair change
set skew_margin 15
set skew_buffers_max 4
# a buffer costs the register's short paths about its delay at FF in hold; before each one, hold repair at the register's data
# pins, keeping setup, makes that room, and where it can't the register keeps the clock that it has (at eb94037 four buffers
# cost those paths 41.9 ps of hold, and hold repair after them gave back only 24 ps)
set skew_hold_cost 20
set skew_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
  lappend skew_ends [get_full_name [get_property $path endpoint]]
}
set skewed 0
foreach end_name $skew_ends {
  set cell_name [string range $end_name 0 [expr {[string last / $end_name] - 1}]]
  set inst [$block findInst $cell_name]
  # registers only, since a later clock on a clock gate would move every register behind it
  if {$inst eq "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [sta::find_pin $cell_name/CLK]
  set end_pin [sta::find_pin $end_name]
  set launch_pins {}
  set data_pins {}
  set hold_pins {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      lappend launch_pins [sta::find_pin $cell_name/$pin_name]
    } elseif {[$iterm isInputSignal] && $pin_name ne "CLK"} {
      lappend data_pins [sta::find_pin $cell_name/$pin_name]
      # the asynchronous set and reset pins have removal checks, which hold repair doesn't serve
      if {$pin_name in {D SI SE}} {
        lappend hold_pins [sta::find_pin $cell_name/$pin_name]
      }
    }
  }
  set count 0
  while {$count < $skew_buffers_max} {
    set capture_slack [get_property $end_pin slack_max]
    set launch_slack [tcl::mathfunc::min {*}[lmap pin $launch_pins {get_property $pin slack_max}]]
    # each buffer takes about skew_step ps from the register's launches
    if {$capture_slack >= $skew_margin || $launch_slack < $skew_step + $skew_margin} {
      break
    }
    set room [expr {$hold_margin + $skew_hold_cost}]
    with_hold_cells {
      foreach pin $hold_pins {
        if {[get_property $pin slack_min] < $room} {
          rsz::repair_hold_pin $pin 0.0 [sta::time_ui_sta $room] 0 0.2 10000
        }
      }
    }
    set hold_slack [tcl::mathfunc::min {*}[lmap pin $hold_pins {get_property $pin slack_min}]]
    if {$hold_slack < $room} {
      puts [format "eco: %s keeps its clock, hold slack %.1f ps after repair, %.1f ps needed for another buffer" $cell_name $hold_slack $room]
      break
    }
    set name ${eco_prefix}_skew_${skewed}_$count
    set location [$inst getLocation]
    insert_buffer -buffer_cell $skew_buffer -load_pins $clock_pin -buffer_name $name -net_name ${name}_clk \
      -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    incr count
  }
  if {$count} {
    incr skewed
    puts [format "eco: %s clocked later through %d buffers, setup slack %.1f ps, launch %.1f ps, hold %.1f ps" $cell_name $count \
      [get_property $end_pin slack_max] \
      [tcl::mathfunc::min {*}[lmap pin $launch_pins {get_property $pin slack_max}]] \
      [tcl::mathfunc::min {*}[lmap pin $data_pins {get_property $pin slack_min}]]]
  }
}

# hold repair keeps setup, as at global route
with_hold_cells {
  repair_timing -hold -hold_margin $hold_margin
}

# registers fed from input ports
with_hold_cells {
  foreach end [port_hold_ends] {
    lassign $end pin margin
    rsz::repair_hold_pin $pin 0.0 [sta::time_ui_sta $margin] 0 0.2 10000
  }
}
restore_hold_cells
puts [format "eco: %d endpoints fed from input ports below their clock's hold margin after repair" [llength [port_hold_ends]]]

# only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $legalise_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# a net whose pins, cells or places changed loses its wires and is routed again
set rerouted 0
dict for {name pins} [net_signatures $block] {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}

# a cell beside a new or changed one can lose the access point that its routed pins used
# (DRT-1231 on SE pins of untouched flops stopped flow_e's first eco), so the nets of its neighbours are routed again too
# the margin is set here rather than in settings.tcl, whose every edit reruns the flow from the floorplan
set eco_neighbour_margin 0.5
set margin [expr {round($eco_neighbour_margin * $dbu)}]
set rows [dict create]
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCoreAutoPlaceable] == 0} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  set name [$inst getName]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed [list [$box yMin] [$box xMin] [$box xMax]]
  }
}
set neighbours [dict create]
foreach item $changed {
  lassign $item y x0 x1
  foreach entry [dict get $rows $y] {
    lassign $entry xa xb inst
    if {$xb >= $x0 - $margin && $xa <= $x1 + $margin} {
      dict set neighbours [$inst getName] $inst
    }
  }
}
# cells whose pins had no access point in an earlier attempt of this stage lose their nets' wires too
set access_path ${eco_tag}_access.txt
if {[file exists $access_path]} {
  set file [open $access_path]
  foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 42 "eco: cell $name of DRT-1231 not found"
    }
    dict set neighbours $name $inst
  }
  close $file
}
# clock nets keep their wires, since flow_f's ECO rerouted 120 of them and extraction then found hold misses of up to -28.8 ps
set neighbour_nets 0
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr neighbour_nets
    }
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $places_before]}] cells more, $rerouted nets to route again,\
  $neighbour_nets more on [dict size $neighbours] cells beside the [llength $changed] new or changed ones"
global_route -end_incremental -congestion_report_file ${eco_tag}_congestion.rpt

# a routed pin of an untouched cell can still lose its access point (DRT-1231) once its neighbours change
# a second detailed_route in the same session keeps the first one's violations (flow_f: 8,515, never cleared),
# so the stage names the cells and exits with status 3, and make runs it again in a new session
utl::teeFileBegin ${eco_tag}_route.log
set failed [catch {detailed_route -output_drc ${eco_tag}_drc.rpt -droute_end_iter $route_iterations -verbose 1} message]
utl::teeFileEnd
if {$failed} {
  set file [open ${eco_tag}_route.log]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  if {[llength $pins] == 0} {
    utl::error FLW 41 "eco: detailed route stopped: $message"
  }
  set file [open $access_path a]
  foreach {line pin} $pins {
    # the log names the cell as the database does, brackets escaped
    puts $file [string range $pin 0 [expr {[string last / $pin] - 1}]]
  }
  close $file
  puts "eco: DRT-1231 on [expr {[llength $pins] / 2}] pins, their cells added to $access_path for the next attempt"
  exit 3
}

set file [open ${eco_tag}_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco: $violations routing violations left"

filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $eco_out
