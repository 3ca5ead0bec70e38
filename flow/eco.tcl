# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Each corner reads the extracted network at the sign-off's capacitance scale.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner.spef
}

puts "ECO before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# SNAPSHOT
# Placement and master of every instance, so that the nets of new, moved and resized cells can be
# found and their wires rebuilt.
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}
set before [instance_state]

# WIDE CLOCK NETS
# Incremental detailed routing left 27 of the wide clock nets open where the ECO had rerouted them or added
# antenna diodes (run R), so every net with a non-default rule is routed again at the default width.
set unwidened {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    lappend unwidened $net
  }
}

# REPAIR
global_route -start_incremental
source [file join [file dirname [info script]] clock_rebalance.tcl]

# Antenna diodes of the router take a ninth load on some nets, whose fanout repair then hangs most of the
# loads on one sg13g2_buf_1. The kit's slew limit of 2.5 ns passes such a buffer on a 300 fF net (1.9 ns of
# slew, 1.5 ns of delay, run S), so the repair aims at 1.25 ns and 240 fF instead. Aimed at 0.75 ns, it
# changed 1,100 nets, and detailed routing of the ECO stalled at about 700 shorts on Metal4 and Metal5
# (run V). Nets into dont_touch cells (gates, trunk and root cells) are held, because no buffer can go in
# front of those pins.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
}
repair_design -slew_margin 50 -cap_margin 20 -verbose
foreach net $held {
  $net setDoNotTouch 0
}

# A fanout buffer of this repair takes loads spread over the whole net, whose wires do not exist yet, so it
# is placed as an sg13g2_buf_8. Sized by the estimate, it stayed an sg13g2_buf_1 on 359 fF (run V3).
set fanout_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $before [$inst getName]] || ![string match fanout* [$inst getName]]} continue
  replace_cell [$inst getName] sg13g2_buf_8
  incr fanout_buffers
}
utl::info FLW 950 "ECO: $fanout_buffers fanout buffers of the design repair set to sg13g2_buf_8"
repair_timing -setup -sequence "unbuffer,sizeup,swap,clone" -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Cells that kept their place and master are locked while the new ones are legalised. Left free, the
# legaliser made room for the re-balance pads by moving about 5,000 neighbours, whose 13,700 nets then had to be
# routed again (trial on the routed database of run N).
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
set after [instance_state]
set touched [dict create]
foreach net $unwidened {
  dict set touched [$net getName] $net
}
set block [ord::get_db_block]
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    foreach net_name [lindex [dict get $before $name] end] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net_name $net
      }
    }
  }
}
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [expr {[dict size $after] - [dict size $before]}] new instances, [dict size $touched] nets rerouted"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# ANTENNAS
# The rerouted nets broke the antenna rule on four nets of run J (ratios up to 568), so each round of
# repair is routed again until the check is clean.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 5} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Timing after the ECO is judged by the final report and sign-off on a fresh extraction.
puts "ECO after repair, estimated"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
