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

# Later setup and electrical repair would resize hold buffers or swap their threshold, so they are set dont_touch,
# which the database keeps. A hold repair frees them first, since it stops with RSZ-3009 on a net whose loads are all
# dont_touch.
proc set_hold_buffers_dont_touch {value} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
}
