source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(MPC_SOURCES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bumps of each rail every bump_pitch along its top straps, the two rails offset by half a pitch
set file [open $::env(MPC_SOURCES) w]
puts $file "# feed points of the supply grid for the static drop check, written by scripts/power_sources.tcl (make sources)"
puts $file "\[power\]"
set offset 0.0
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_pin_layer} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {[$box yMin] / double($dbu)}]
      set top [expr {[$box yMax] / double($dbu)}]
      for {set y [expr {$bottom + $bump_pitch / 4.0 + $offset}]} {$y < $top} {set y [expr {$y + $bump_pitch}]} {
        lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer $x $y]
      }
    }
  }
  if {![llength $points]} {
    error "no $supply_pin_layer straps on $net"
  }
  puts $file "sources.$net = \[[join $points {, }]\]"
  set offset [expr {$bump_pitch / 2.0}]
}
close $file
