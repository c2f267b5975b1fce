read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# the first bank turned to face away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank $inst
    break
  }
}
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

# one standard cell off the supply
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# scan chain 3 cut after its first flop
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

# one clock pocket row gone
foreach row [$block getRows] {
  if {[string match bank_clock_pocket_* [$row getName]]} {
    odb::dbRow_destroy $row
    break
  }
}

write_db $::env(BROKEN_ODB)
