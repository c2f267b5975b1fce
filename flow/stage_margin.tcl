# setup margin of a stage, from the stage-margin table
proc stage_margin {stage} {
  global flow_dir
  set file [open $flow_dir/stage_margins.csv]
  set lines [split [read $file] "\n"]
  close $file
  set header ""
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
      continue
    }
    if {[lindex $fields 0] eq $stage} {
      return [lindex $fields [lsearch -exact $header margin_ps]]
    }
  }
  error "no margin for $stage in $flow_dir/stage_margins.csv"
}
