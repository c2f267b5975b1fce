# hold repair takes the technology set-up's hold cells alone
# repair_timing has no option for its hold buffer, and it resizes the buffers that it inserts, so every other buffer
# that the stage may use is set dont_use around each hold repair
set file [open $tech_dir/hold_cells.txt]
set hold_cells [split [string trim [read $file]] "\n"]
close $file
if {![llength $hold_cells]} {
  utl::error FLW 50 "no hold cells in $tech_dir/hold_cells.txt"
}

set file [open $tech_dir/dont_use.txt]
set dont_use_cells {}
foreach pattern [split [string trim [read $file]] "\n"] {
  lappend dont_use_cells {*}[get_lib_cells -quiet $pattern]
}
close $file

set other_buffers {}
foreach cell [get_lib_cells *] {
  if {[get_property $cell is_buffer] && [get_name $cell] ni $hold_cells && $cell ni $dont_use_cells} {
    lappend other_buffers $cell
  }
}

proc with_hold_cells {script} {
  global other_buffers
  set_dont_use $other_buffers
  uplevel 1 $script
  unset_dont_use $other_buffers
}

# Setup and electrical repair can later resize a hold buffer or swap its threshold. Locking hold buffers stops the
# resizer with RSZ-3006 when it buffers a net that one of them loads, so each stage instead takes every hold buffer
# back to the listed cell of its threshold (LVT for SLVT) after its last repair.
proc restore_hold_cells {} {
  global hold_cells
  set db [ord::get_db]
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master in $hold_cells} {
      continue
    }
    set target [lsearch -inline $hold_cells "*_[lindex [split $master _] end]"]
    if {$target eq ""} {
      set target [lsearch -inline $hold_cells "*_L"]
    }
    if {$target eq ""} {
      set target [lindex $hold_cells 0]
    }
    $inst swapMaster [$db findMaster $target]
    incr restored
  }
  puts "hold cells: $restored hold buffers taken back to the hold list"
}
