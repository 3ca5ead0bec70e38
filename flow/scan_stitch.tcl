# SCAN CELL QUERIES
proc is_scan_master {master} {
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pass_through_pin {master_name} {
  switch -glob -- $master_name {
    sg13g2_buf_* { return A }
    sg13g2_inv_* { return A }
    sg13g2_slgcp_* { return CLK }
    sg13g2_mux2_* { return A0 }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, gates and the functional leg of the root muxes.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq ""} { return "undriven" }
    set inst [$driver getInst]
    set pin [pass_through_pin [[$inst getMaster] getName]]
    if {$pin eq ""} { return "[[$inst getMaster] getName]:[$inst getName]" }
    set net [[$inst findITerm $pin] getNet]
  }
  return "undriven"
}

# A first synchronizer stage takes its data from another clock, from a port or from a tie cell.
proc is_first_stage {inst root} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[string match sg13g2_*df* $master]} {
      set clock [$source findITerm CLK]
      return [expr {$clock ne "NULL" && [clock_root $clock] ne $root}]
    }
    return 0
  }
  return 0
}

proc port_buffer {block name} {
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set bterm [$block findBTerm $name]
  set inst [odb::dbInst_create $block $buffer_master "scan_port_buffer_[unique_name $name]"]
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

proc unique_name {text} {
  string map {[ _ ] _ . _ \\ {}} $text
}

# PORT NETS
proc scan_input_net {block name} {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set buffer [port_buffer $block $name]
  [$buffer findITerm A] connect $net
  set loads [odb::dbNet_create $block "scan_port_[unique_name $name]"]
  [$buffer findITerm X] connect $loads
  return $loads
}

proc drop_if_unloaded {net} {
  if {$net eq "NULL"} { return }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads > 0} { return }
  set driver [net_driver $net]
  if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# The RTL ties scan_out low, so the tie is cut off and the last flop of the chain drives the port buffer.
proc connect_scan_output {block name net} {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set driver [net_driver $port_net]
  if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    drop_if_unloaded $old
    return
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    $driver disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
  set buffer [port_buffer $block $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[unique_name [$inst getName]]"]
    $q connect $net
  }
  return $net
}

# scan_enable is held by case analysis in both modes, so the resizer never buffers it. The tree is built here by
# place instead, with at most eight loads on any net as the kit's Liberty requires.
proc build_enable_tree {block root_net} {
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  set band [expr {30 * $dbu}]
  set level 0
  while {[llength $loads] > 8} {
    set rows {}
    foreach load $loads {
      lappend rows [list {*}$load [expr {[lindex $load 2] / $band}]]
    }
    set ordered {}
    foreach row [lsort -integer -unique [lmap entry $rows {lindex $entry 3}]] {
      set members [lsearch -all -inline -integer -index 3 $rows $row]
      if {$row % 2} {
        lappend ordered {*}[lsort -integer -decreasing -index 1 $members]
      } else {
        lappend ordered {*}[lsort -integer -index 1 $members]
      }
    }
    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first 8} {
      set group [lrange $ordered $first [expr {$first + 7}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
      set name "scan_enable_tree_${level}_[expr {$first / 8}]"
      set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
      set net [odb::dbNet_create $block $name]
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set loads $next
    set band [expr {$band * 3}]
    incr level
  }
}

# FLOPS BY CLOCK
set block [ord::get_db_block]
set core_flops {}
set ring_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_*df* [$master getName]]} continue
  if {![is_scan_master $master]} {
    lappend plain_flops [$inst getName]
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y [is_first_stage $inst $root]]
  switch -- $root {
    clk_core { lappend core_flops $entry }
    clk_ring { lappend ring_flops $entry }
    default { utl::error FLW 901 "scan: [$inst getName] is clocked from $root" }
  }
}
if {[llength $plain_flops] > 0} {
  utl::error FLW 902 "scan: [llength $plain_flops] flops have no scan twin, e.g. [lindex $plain_flops 0]"
}

# CHAINS BY PLACE
# The core flops are cut into upright strips of equal count, one per chain. Each chain climbs the strip's west
# half and comes back down its east half, so it starts and ends near the scan pins on the south edge.
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set strip [lrange $core_flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
  lappend chains [concat $up $down]
}

# The clk_ring flops form the last chain, so no chain crosses between the two clocks.
lappend chains [lsort -integer -index 1 $ring_flops]

# A chain must not end on a first synchronizer stage, which would then drive the scan output as well as
# its second stage.
set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  if {[lindex $chain $end 3]} {
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      if {![lindex $chain $index 3]} break
    }
    if {$index < 0} { utl::error FLW 903 "scan: a chain holds only first synchronizer stages" }
    set swap [lindex $chain $index]
    lset chain $index [lindex $chain $end]
    lset chain $end $swap
  }
  lappend ordered $chain
}

# STITCHING
set enable_net [scan_input_net $block scan_enable]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $ordered]} {incr chain} {
  set previous [scan_input_net $block "scan_in\[$chain\]"]
  foreach entry [lindex $ordered $chain] {
    set inst [lindex $entry 0]
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      drop_if_unloaded $old
    }
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst]
  }
  connect_scan_output $block "scan_out\[$chain\]" $previous
  set head [[lindex $ordered $chain 0 0] getName]
  set tail [[lindex $ordered $chain end 0] getName]
  puts $report "chain $chain length [llength [lindex $ordered $chain]] first $head last $tail"
  utl::info FLW 904 "scan chain $chain: [llength [lindex $ordered $chain]] flops"
}
close $report

build_enable_tree $block $enable_net
