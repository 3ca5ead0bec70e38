# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ECO_FROM)
load_design $stage.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Each corner reads the extracted network at the sign-off's capacitance scale.
proc read_extraction {stage} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stage}_$corner.spef
  }
}
read_extraction $stage

puts "ECO before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# The third and fourth rounds are left out once setup and hold are met on the fresh extraction, which reads
# as the sign-off does in the functional mode.
if {$::env(ECO_CLOCK) in {skew none} && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  utl::info FLW 961 "ECO: setup and hold met on the extraction of $stage, round left out"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
  exit
}

# The second round starts from a filled database.
if {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_fill_*"]]} {
  remove_fillers
}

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

# Signal nets of every instance that is new, gone, moved or resized since the snapshot, or with added_only,
# of every instance that is new or gone.
proc changed_nets {before after {added_only 0}} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      foreach net_name [lindex [dict get $before $name] end] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed $net_name $net
        }
      }
    }
  }
  foreach name [dict keys $after] {
    if {[dict exists $before $name] && ($added_only || [dict get $before $name] eq [dict get $after $name])} {
      continue
    }
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  return $changed
}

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
# The first round pads the trees anew on the routed parasitics, and the second trims the pads that came out
# late on the first round's extraction. The third pads the leaves of registers that miss setup where they
# have room (useful skew), and the fourth leaves the clocks alone.
switch $::env(ECO_CLOCK) {
  rebalance { source [file join [file dirname [info script]] clock_rebalance.tcl] }
  trim { source [file join [file dirname [info script]] clock_trim.tcl] }
  skew { source [file join [file dirname [info script]] clock_skew.tcl] }
  none {}
  default { utl::error FLW 947 "ECO: unknown clock step '$::env(ECO_CLOCK)'" }
}

# PARASITICS OF THE REPAIRS
# The repairs re-estimate each net that they change. With the extraction alone they had no estimate to take
# and fell back on the library's wire-load model (EST-0027), which gives such a net almost no wire: on run
# AB's final layout a setup repair at a 0.15 ns margin then read +0.038 ns, and -0.070 ns with a placement
# estimate, from the same -0.225 ns of the sign-off. So every net is estimated from the placement here, the
# extraction is read again over it, and the nets of the pads that the clock step added or removed keep the
# estimate, since their extracted networks no longer match their pins. The estimate also clears the state that the filler removal
# and the clock step leave, in which the repairs stop with EST-0104 (trial AB4).
# The timer computes the estimate only when it is next asked for timing, and an estimate computed after the
# extraction has been read overwrites it (trial AB5: -0.087 ns read as +0.158 ns), so timing is asked for
# before the extraction is read again, and again once the pads' nets are estimated.
estimate_parasitics -placement
sta::worst_slack_cmd max
read_extraction $stage
set clock_changed [changed_nets $before [instance_state] 1]
dict for {name net} $clock_changed {
  set sta_net [get_nets -quiet $name]
  if {[llength $sta_net] != 1} {
    utl::error FLW 966 "ECO: the timer finds no net $name to estimate"
  }
  est::estimate_parasitic_net $sta_net
}
sta::worst_slack_cmd max
utl::info FLW 965 "ECO: [dict size $clock_changed] nets of the clock step's pads take the placement estimate"
puts "ECO after the clock step"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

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

# SRAM PIN CELLS
# The floorplan puts the register that captures each SRAM output, and the cell that drives each SRAM input, in
# the rows in front of the pin, which are full. The capture registers' outputs run far to the read
# multiplexers (up to 2.2 ns of slew as sg13g2_sdfrbpq_1 on run Z's routed database). The design repair sized
# them up to sg13g2_sdfrbpq_2 and the legaliser moved them up to 215 um, so that the SRAM outputs drove up to
# 343 fF against 64 fF (run Z). Set back to their former size after the move, they drove up to 339 fF
# themselves (trial Z2). Each capture register within 40 um of its pin whose output slews over 1.0 ns gets an
# sg13g2_buf_4 at its output, and a cell within 40 um of a pin that is moved is set back at a tighter bound
# below. Holding these cells dont_touch instead stopped the design repair with RSZ-3006 wherever it buffered a
# net into them.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set pin_cells [dict create]
set capture_registers [dict create]
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock] || [string match sg13g2_antenna* [[$cell getMaster] getName]]} continue
      lassign [box_centre [$cell getBBox]] cell_x cell_y
      if {abs($cell_x - $pin_x) + abs($cell_y - $pin_y) > 40 * $dbu} continue
      dict set pin_cells [$cell getName] 1
      if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[$cell getMaster] getName]]} {
        dict set capture_registers [$cell getName] $cell
      }
    }
  }
}
set capture_buffers 0
dict for {name cell} $capture_registers {
  set output [get_pins -quiet -of_objects [get_cells [$cell getName]] -filter "direction == output"]
  if {[llength $output] != 1 || [get_property $output slew_max] <= 1.0} continue
  set net [get_full_name [get_nets -of_objects $output]]
  lassign [$cell getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name capture_buffer -net_name capture_net
  incr capture_buffers
}
utl::info FLW 960 "ECO: [dict size $pin_cells] cells beside SRAM pins, $capture_buffers capture register outputs buffered"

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

# CLOCK PORT BUFFERS
# scan_clk enters through the buffer that the flow's input buffering gives every input. In run Z it stayed an
# sg13g2_buf_1 on the wire to the core mux, 315 fF against the 300 fF limit with 1.98 ns of slew at the slow
# corner, and the design repair holds that net, because the mux is dont_touch. A buffer of sizes 1 to 4 that a
# clock port drives, outside the trunk, is set to sg13g2_buf_8.
set port_buffers 0
foreach port {clk_core clk_ring scan_clk} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 958 "ECO: no net on the clock port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] || ![regexp {^sg13g2_buf_[124]$} [[$inst getMaster] getName]]} continue
    utl::info FLW 959 "ECO: [$inst getName] on $port set from [[$inst getMaster] getName] to sg13g2_buf_8"
    replace_cell [$inst getName] sg13g2_buf_8
    incr port_buffers
  }
}

# WEAK DRIVERS ON LONG WIRES
# Some single-load nets of cells that have no larger size (sg13g2_o21ai_1) run round an SRAM, and the design
# repair leaves them at up to 3.2 ns of slew (run W). Each net still over 1.25 ns gets an sg13g2_buf_8 at its
# driver. The limit is set in this session only.
set_max_transition 1.25 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set weak_nets [dict create]
foreach line [split $slew_report "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set name [get_full_name $net]
  set db_net [[ord::get_db_block] findNet $name]
  if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net isSpecial] || [$db_net getSigType] eq "CLOCK"} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set driver [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $drivers]]]
  if {$driver eq "NULL" || [string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  dict set weak_nets $name [$driver getLocation]
}
set weak_buffers 0
dict for {name location} $weak_nets {
  lassign $location x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net $name -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name weak_driver_buffer_$weak_buffers -net_name weak_driver_net_$weak_buffers
  incr weak_buffers
}
utl::info FLW 951 "ECO: $weak_buffers nets over 1.25 ns of slew buffered at their drivers"

# WEAK DRIVERS ON FAILING PATHS
# A cell of the smallest size with no larger master can sit on a failing path under 1.25 ns of slew: run Y's
# worst path lost 0.67 ns at an sg13g2_a221oi_1 on 46 fF (0.97 ns of slew), which no step above touched. Each
# driver on a setup path under the round's margin whose output slews over 0.4 ns, other than a buffer, an
# inverter or a flop, gets an sg13g2_buf_4 at its output. As a third round on run Y's database a bar of 0.6 ns
# took setup from -0.142 to -0.112 ns (TNS -2.57 to -0.68 ns) with three buffers (trial Y4). Run AB's worst
# path ends in an sg13g2_xnor2_1 that slews 0.50 ns on 37 fF and takes 0.45 ns, under that bar.
set path_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 \
                    -slack_max $::env(ECO_SETUP_MARGIN)] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_(buf|inv|dlygate|.*df|dl)} $master] || [string match RM_* $master]} continue
    if {[get_property $pin slew_max] < 0.4} continue
    set name [get_full_name [get_nets -of_objects $pin]]
    set db_net [[ord::get_db_block] findNet $name]
    if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net isSpecial]} continue
    dict set path_nets $name [[sta::sta_to_db_inst $cell] getLocation]
  }
}
set path_buffers 0
dict for {name location} $path_nets {
  lassign $location x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net $name -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name path_driver_buffer -net_name path_driver_net
  incr path_buffers
}
utl::info FLW 957 "ECO: $path_buffers drivers over 0.4 ns of slew on setup paths under the margin buffered"
# The later rounds repair setup to a margin. Before the placement estimate above, the ECO's own timing read
# better than the sign-off's on the final layout: +0.004 against -0.086 ns in run AA, +0.001 against -0.197 ns
# in trial Z4, +0.150 against -0.225 ns in run AB, because the nets that the repair changed were timed by the
# wire-load model. On a fresh extraction it reads as the sign-off does (-0.024 ns in both in trial AA1, and
# -0.225 ns in both on run AB's final layout).
# The repair leaves buffers in: with the placement estimate, its buffer removal stopped the first round of
# run AD with GRT-0703 (no routing segment at a pin) in the incremental global route, and the same round
# without that move repaired through (trial AD1).
repair_timing -setup -sequence "sizeup,swap,clone" -setup_margin $::env(ECO_SETUP_MARGIN) \
  -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
puts "ECO after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# SCAN INPUTS
# The ECO times the functional mode only. In the shift mode the first flops of the chains see their clock
# 15 ps later against the port budget's reference (run W: hold -0.009 ns in func and -0.024 ns in shift, fast
# corner, scan_in[0] to u_symbol_buffer.bank_data[3][0]/SCD), so each data pin that a scan input reaches gets a
# delay cell in front of it while its functional hold slack is under the flow's margin plus 0.05 ns. The scan
# inputs have half a clk_core period of setup budget, so the cell costs no setup that matters.
set scan_hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.05}]
proc scan_input_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend loads {*}[scan_input_loads [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } elseif {![string match sg13g2_antenna* $master]} {
      lappend loads $pin
    }
  }
  return $loads
}
set scan_delays 0
set scan_pins {}
foreach port [get_ports {scan_in[*]}] {
  set port_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  lappend scan_pins {*}[scan_input_loads [get_nets [$port_net getName]]]
}
foreach pin $scan_pins {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} {
    utl::error FLW 952 "ECO: no hold slack for [get_full_name $pin] ('$slack')"
  }
  if {$slack >= $scan_hold_margin} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name scan_hold_buffer -net_name scan_hold_net]
  utl::info FLW 953 "ECO: [get_full_name $pin] hold slack [format %.3f $slack] ns, delay cell [get_full_name $buffer]"
  incr scan_delays
}
utl::info FLW 954 "ECO: $scan_delays scan-input data pins under [format %.3f $scan_hold_margin] ns of hold slack given a delay cell"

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

# RESIZED CELLS MOVED AWAY
# A resized cell that the legaliser moves away gets its former master and place back, and is legalised again
# with the rest still locked. The bound is 10 um for a cell beside an SRAM pin, whose net to the pin must stay
# short, and 50 um for any other. At 10 um for every cell the step set back 52 logic cells and registers that
# had moved 10 to 35 um and undid sizings that their paths needed, so that the worst setup path of trial Z2
# ran through a hold delay cell and a buffer that it had set back (-0.271 ns, against -0.174 ns in run Z
# without the step).
set restored 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master x y orient
  if {$master eq [[$inst getMaster] getName]} continue
  lassign [$inst getLocation] new_x new_y
  set moved [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  if {$moved <= ([dict exists $pin_cells $name] ? 10.0 : 50.0)} continue
  utl::info FLW 955 "ECO: $name moved [format %.1f $moved] um as [[$inst getMaster] getName], set back to $master"
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setOrient $orient
  $inst setLocation $x $y
  incr restored
}
if {$restored} {
  detailed_placement
}
utl::info FLW 956 "ECO: $restored resized cells that the legaliser moved away set back"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
set after [instance_state]
set touched [changed_nets $before $after]
foreach net $unwidened {
  dict set touched [$net getName] $net
}
puts "ECO: [expr {[dict size $after] - [dict size $before]}] new instances, [dict size $touched] nets rerouted"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_TO)_drc.rpt -verbose 1

# ANTENNAS
# The rerouted nets broke the antenna rule on four nets of run J (ratios up to 568), so each round of
# repair is routed again until the check is clean. The diodes' incremental global route allows congestion, as
# the ECO's own does: without it, the router flagged the guides as congested after 75 diodes on 35 nets and
# detailed routing stopped with DRT-0352 (run Z).
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 5} {
  repair_antennas -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_TO)_drc.rpt -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_TO)_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Timing after the ECO is judged by the final report and sign-off on a fresh extraction.
puts "ECO after repair, estimated"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
