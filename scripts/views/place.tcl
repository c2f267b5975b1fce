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

set lef_path $::env(MPC_VIEW_LEF)
set_thread_count $::env(NUM_THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# warnings while linking are counted
set ::link_warnings 0
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id msg} {
  incr ::link_warnings
  ::sta::sta_warn_counted $id $msg
}
set failed [catch {
  read_lef $lef_path
  read_verilog [file join [file dirname [info script]] mpc_pair.v]
  link_design mpc_pair
} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_counted ::sta::sta_warn
judge link [expr {!$failed && !$::link_warnings}] [expr {$failed ? $message : "$::link_warnings warnings linking the pair to $lef_path"}]
if {$failed} {
  puts "check_place: stopped at the link"
  exit 1
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# a pin that the abstract lacks is dropped from the link without a word, so every connection is counted
set dangling {}
foreach bterm [$block getBTerms] {
  if {![llength [[$bterm getNet] getITerms]]} {
    lappend dangling [$bterm getName]
  }
}
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge connections [expr {![llength $dangling] && ![llength $open]}] \
  "[llength $dangling] ports of the pair reach no block pin [lrange $dangling 0 4], [llength $open] block pins unconnected [lrange $open 0 4]"

set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster mpc]
set width [$master getWidth]
set height [$master getHeight]

# empty die
# both blocks sit on the common grid of the site and the pin layers' tracks, the right one mirrored as the other eye
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $site] ne "NULL"} {
    set site_master [$library findSite $site]
  }
}
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]
set south_pitch [[$tech findLayer $south_pin_layer] getPitch]
set side_pitch [[$tech findLayer $side_pin_layer] getPitch]
set x_step [expr {$site_width * $south_pitch / [gcd $site_width $south_pitch]}]
set y_step [expr {$row_height * $side_pitch / [gcd $row_height $side_pitch]}]
set margin [expr {5 * $y_step}]
set channel [expr {int(ceil(double($width + 20 * $dbu) / $x_step)) * $x_step}]
set die_width [expr {2 * $margin + $channel + $width}]
set die_height [expr {2 * $margin + $height}]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
initialize_floorplan -site $site -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$die_width - $margin}]] [um [expr {$die_height - $margin}]]]
source $platform_dir/openRoad/make_tracks.tcl

# place_macro aligns the pins of each instance with the tracks, and stops if it can't
set failed [catch {
  place_macro -macro_name u_left -location [list [um $margin] [um $margin]] -orientation R0
  place_macro -macro_name u_right -location [list [um [expr {$margin + $channel}]] [um $margin]] -orientation MY
} message]
judge macros [expr {!$failed}] [expr {$failed ? $message : "u_left R0 and u_right MY placed"}]
if {$failed} {
  puts "check_place: [llength $failures] failed: $failures"
  exit 1
}
foreach name {u_left u_right} {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts "check_place: $name [$inst getOrient] at [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]"
}
place_pins -hor_layers $side_pin_layer -ver_layers $south_pin_layer

judge placement [expr {![catch {check_placement -verbose} message]}] [expr {$message eq "" ? "legal" : $message}]

# pins of each instance on the outline and on the chip's tracks
set sides {}
foreach name {u_left u_right} {
  set inst [$block findInst $name]
  set outline [$inst getBBox]
  set off_edge {}
  set off_track {}
  set counts {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend layers [[$geometry getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict incr counts "[join $layers /] supply"
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMin] == [$outline xMin]} {
      set side west
    } elseif {[$box xMax] == [$outline xMax]} {
      set side east
    } elseif {[$box yMin] == [$outline yMin]} {
      set side south
    } elseif {[$box yMax] == [$outline yMax]} {
      set side north
    } else {
      lappend off_edge [$mterm getName]
      continue
    }
    dict incr counts "[join $layers /] $side"
    dict set sides $name [$mterm getName] $side
    if {[llength $layers] != 1} {
      lappend off_track [$mterm getName]
      continue
    }
    set layer [$tech findLayer $layers]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      lappend off_track [$mterm getName]
    }
  }
  set summary [join [lmap {key count} [lsort -stride 2 -index 0 $counts] {format "%d %s" $count $key}] ", "]
  judge pins_$name [expr {![llength $off_edge] && ![llength $off_track]}] \
    "$summary; [llength $off_edge] off the outline [lrange $off_edge 0 4], [llength $off_track] off the tracks [lrange $off_track 0 4]"
}

# a mirrored eye swaps west and east and nothing else
set swapped 0
set unchanged 0
dict for {pin side} [dict get $sides u_left] {
  set mirrored [dict get $sides u_right $pin]
  if {[dict get {west east east west south south north north} $side] eq $mirrored} {
    incr swapped
  } else {
    incr unchanged
  }
}
judge mirror [expr {$unchanged == 0}] "$swapped pins on the mirrored side of u_right, $unchanged elsewhere"

# access from outside the block
# the pair's constant node numbers are linked as supply nets, which the router refuses; at the chip they come from tie cells
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![$net isSpecial]} {
    $net setSigType SIGNAL
  }
}
judge pin_access [expr {![catch {pin_access} message]}] [expr {$message eq "" ? "every pin of both instances has an access point" : $message}]

if {[llength $failures]} {
  puts "check_place: [llength $failures] failed: $failures"
  exit 1
}
puts "check_place: all passed"
