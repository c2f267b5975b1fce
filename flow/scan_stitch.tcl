set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# the tie cell and output buffer that held a scan_out low in the netlist, once nothing reads them
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_logic $input
    }
  }
}

# up the west half of a region and down the east half, so that each chain starts and ends near the south pins
# registers on one clock net take one such pass each, since a scan link between two gated branches needs hold buffers
proc chain_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set order {}
  foreach net [lsort [dict keys $groups]] {
    set by_x [lsort -real -index 1 [dict get $groups $net]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    lappend order {*}[lmap flop [concat $up $down] {lindex $flop 0}]
  }
  return $order
}

# scan flops by clock domain, with their centres
set domains {clk_core {} clk_pix {} clk_ring {}}
foreach inst [$block getInsts] {
  if {![string match ${scan_flop}x* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
  if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
    error "scan flop [$inst getName] is clocked by '$clocks'"
  }
  set box [$inst getBBox]
  dict lappend domains $clocks [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] \
    [[[$inst findITerm CLK] getNet] getName]]
}

# fourteen core chains in vertical strips of equal count, then one chain each for pixel and ring
set chains {}
set core [lsort -real -index 1 [dict get $domains clk_core]]
set count [llength $core]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [chain_order [lrange $core $first $last]]
}
lappend chains [chain_order [dict get $domains clk_pix]]
lappend chains [chain_order [dict get $domains clk_ring]]

# stitch
# SDFH has only QN, so every flop inverts the shifted data; the bench's flush allows for it
set scan_en [port_net $block scan_en]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} {
    error "scan chain $chain has no flops"
  }
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_en
    set previous [output_net $block $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    remove_dead_logic $tied
  }
  $scan_out connect $previous
  puts "scan chain $chain: [llength $flops] flops"
}
