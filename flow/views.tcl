source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(MPC_OUT)
set corner $::env(MPC_VIEW_CORNER)
set_thread_count $::env(NUM_THREADS)
source $platform_dir/liberty_suppressions.tcl

# one corner a session
# with both corners loaded, a timing model of the fast corner takes the slow corner's clock-to-output
set tag [string toupper $corner]
define_corners $corner
foreach vt {L R SL} {
  read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty -corner $corner $library_dir/fakeram_256x128.lib

read_db $out_dir/6_final.odb
read_spef -corner $corner $out_dir/6_final.spef

# constraints
# a get_* that matches nothing is only a warning in sta, and the written views would lose that constraint, so count them and stop
set ::clock_tree_built 1
set ::view_warnings 0
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id msg} {
  incr ::view_warnings
  ::sta::sta_warn_counted $id $msg
}
read_sdc $::env(MPC_VIEW_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_counted ::sta::sta_warn
if {$::view_warnings} {
  error "$::env(MPC_VIEW_SDC): $::view_warnings warnings while reading"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# timing model
if {[info exists ::env(MPC_VIEW_LIB)]} {
  set lib_path $::env(MPC_VIEW_LIB)
  write_timing_model -library_name mpc_$corner -cell_name mpc $lib_path
  set file [open $lib_path]
  set text [read $file]
  close $file

  # the model lists the supply ports as signal inputs, which no netlist connects, so they become pg pins
  foreach {pin type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
    set found [regsub $pattern $text "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }" text]
    if {$found != 1} {
      error "$lib_path: found $found signal pins named $pin, expected 1"
    }
  }
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "$lib_path: no nom_voltage"
  }
  regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text

  # the model's area is the sum of its cells, written without a semicolon, and is replaced by the outline
  set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
  if {![regsub {\n(\s*)area : [0-9.]+ *;?\n} $text "\n\\1area : $area;\n" text]} {
    error "$lib_path: no cell area"
  }

  set file [open $lib_path w]
  puts -nonewline $file $text
  close $file
}

# abstract
# write_abstract_lef covers every occupied layer with one rectangle, pins included, so the obstructions are drawn again
# the router treats an obstruction as wide metal, so each notch clears its pin by the wide spacing (72 nm on M4 and M5)
# a notch of one minimum spacing left the pins without an access point (DRT-0073)
if {[info exists ::env(MPC_VIEW_LEF)]} {
  set lef_path $::env(MPC_VIEW_LEF)
  write_abstract_lef -bloat_occupied_layers $lef_path.raw
  set file [open $lef_path.raw]
  set text [read $file]
  close $file
  file delete $lef_path.raw

  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # every shape on the supply pin layer must be a pin, or the chip could route over it
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_pin_layer} {
          continue
        }
        set covered 0
        foreach pin [dict get $pin_boxes $supply_pin_layer] {
          lassign $pin left bottom right top
          if {[$wire xMin] >= $left && [$wire yMin] >= $bottom && [$wire xMax] <= $right && [$wire yMax] <= $top} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          error "$net has a $supply_pin_layer shape at [$wire xMin] [$wire yMin] outside its pins"
        }
      }
    }
  }

  set obstructions "  OBS\n"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [[[ord::get_db_tech] findLayer $supply_pin_layer] getRoutingLevel]} {
      continue
    }
    set name [$layer getName]
    set clearance [$layer getSpacing [$die dx] [$die dy]]
    set notches {}
    if {[dict exists $pin_boxes $name]} {
      foreach pin [dict get $pin_boxes $name] {
        lassign $pin left bottom right top
        if {$left == [$die xMin] || $right == [$die xMax]} {
          set bottom [expr {max($bottom - $clearance, [$die yMin])}]
          set top [expr {min($top + $clearance, [$die yMax])}]
        } elseif {$bottom == [$die yMin] || $top == [$die yMax]} {
          set left [expr {max($left - $clearance, [$die xMin])}]
          set right [expr {min($right + $clearance, [$die xMax])}]
        } else {
          error "pin on $name at [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] is not on the outline"
        }
        lappend notches [list $left $bottom $right $top]
      }
    }

    # the outline less the notches, in vertical slabs between notch edges
    set edges [list [$die xMin] [$die xMax]]
    foreach notch $notches {
      lappend edges [lindex $notch 0] [lindex $notch 2]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set previous {}
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
      set left [lindex $edges $index]
      set right [lindex $edges [expr {$index + 1}]]
      set spans {}
      foreach notch $notches {
        if {[lindex $notch 0] <= $left && [lindex $notch 2] >= $right} {
          lappend spans [list [lindex $notch 1] [lindex $notch 3]]
        }
      }
      set free {}
      set bottom [$die yMin]
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $bottom} {
          lappend free [list $bottom $low]
        }
        set bottom [expr {max($bottom, $high)}]
      }
      if {$bottom < [$die yMax]} {
        lappend free [list $bottom [$die yMax]]
      }
      # slabs with the same free spans are merged
      if {$free eq $previous && [llength $rects]} {
        lset rects end 1 $right
      } else {
        lappend rects [list $left $right $free]
      }
      set previous $free
    }
    append obstructions "    LAYER $name ;\n"
    foreach rect $rects {
      lassign $rect left right free
      foreach span $free {
        append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {double($left) / $dbu}] [expr {double([lindex $span 0]) / $dbu}] \
          [expr {double($right) / $dbu}] [expr {double([lindex $span 1]) / $dbu}]]
      }
    }
  }
  append obstructions "  END\n"

  if {![regsub {\n  OBS\n.*?\n  END\n(END mpc\n)} $text "\n$obstructions\\1" text]} {
    error "$lef_path: no obstruction section in the written abstract"
  }
  # the outline, rows and pin tracks are symmetric about the vertical axis only, so MY is the one mirror offered
  if {![regsub {(\n  SIZE [^\n]*\n)} $text "\\1  SYMMETRY Y ;\n" text]} {
    error "$lef_path: no SIZE in the written abstract"
  }
  set file [open $lef_path w]
  puts -nonewline $file $text
  close $file
}

# the written constraints name the reference registers that the port budgets count from, so they need no sign-off helpers
if {[info exists ::env(MPC_VIEW_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(MPC_VIEW_SDC_OUT)
}
