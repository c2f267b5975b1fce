read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# hold buffer far from the band
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set pin [$inst findITerm {wd_in[0]}]
    break
  }
}
set data [$pin getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold_broken]
$buffer setLocation [expr {[$core xMin] + 10 * $dbu}] [$core yMin]
$buffer setPlacementStatus PLACED
set delayed [odb::dbNet_create $block hold_broken_net]
$pin disconnect
$pin connect $delayed
[$buffer findITerm A] connect $data
[$buffer findITerm Y] connect $delayed

# signal wire on M8
set wire [odb::dbWire_create $delayed]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr {[$core xMin] + 10 * $dbu}] [$core yMin]
$encoder addPoint [expr {[$core xMin] + 30 * $dbu}] [$core yMin]
$encoder end

# a bank clock pin moved onto its neighbour's pin buffer
set clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend clock_pins [$inst findITerm clk]
  }
}
set shared [[lindex $clock_pins 1] getNet]
[lindex $clock_pins 0] disconnect
[lindex $clock_pins 0] connect $shared

write_db $::env(BROKEN_ODB)
