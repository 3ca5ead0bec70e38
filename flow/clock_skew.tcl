source [file join [file dirname [info script]] clock_pads.tcl]

# USEFUL SKEW
# A register that misses setup at its data pins on a fresh extraction may have room on the other side: the
# paths that it launches, and its own hold. Run AB's worst endpoints are lane adder registers whose leaf clock
# net arrives 0.1 ns before the lanes' (the re-balance pads the lanes' branches and not the adder's): the leaf
# of near_q[106] missed setup by 0.225 ns, with 0.268 ns of hold slack at its data pins and 1.21 ns of setup
# slack on the paths that it launches. Each leaf net whose registers miss setup gets delay pads at its loads,
# the worst leaf first, for the setup that it lacks up to the margin, and never for more than the room: the
# setup slack of the paths that its registers launch above the margin, their hold slack above the hold margin
# (a pad's delay at the fast corner taken as fast_share of its delay at the slow one), and the time to the
# latest sink of all trees, so that neither the insertion delay nor the skew grows. A leaf with an SRAM or a
# register on a port path keeps its place. Slacks are read again after each leaf, since its pads change the slack of its neighbours.
set fast_share 0.6
set skew_delays {sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.29 sg13g2_buf_2 0.15}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set corner [lindex $::env(CORNERS) 0]

proc skew_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Slacks of a leaf's registers: the worst setup and hold at their data pins, and the worst setup of the paths
# that they launch.
proc skew_leaf_slacks {sinks} {
  set data {}
  set outputs {}
  foreach iterm $sinks {
    set cell [get_cells [[$iterm getInst] getName]]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne [[$iterm getMTerm] getName]} { lappend data $pin }
    }
    lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
  list [skew_slack $data slack_max] [skew_slack $data slack_min] [skew_slack $outputs slack_max]
}

proc skew_sinks {net} {
  set sinks {}
  foreach iterm [clock_loads $net] {
    if {[clock_is_sink $iterm]} { lappend sinks $iterm }
  }
  return $sinks
}

# Registers on port paths keep their clock: sign-off holds them within 300 ps of the mean arrival (clocks
# check), and the port budgets count from that mean. They are the registers that a data input reaches and
# those that reach an output; the scan enable, the scan mode and the resets reach every register and are
# left out, as are the clocks.
set port_registers [dict create]
set held_ports {scan_clk scan_mode scan_enable rst_core_n rst_ring_n}
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] \
  "^([join $held_ports |])$"]
foreach cell [concat [get_fanout -from [get_ports $data_inputs] -endpoints_only -only_cells] \
                [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}
utl::info FLW 967 "useful skew: [dict size $port_registers] registers on port paths keep their clock"

sta::worst_slack_cmd max
set leaves {}
set latest_all 0.0
dict for {unit root} [rebalance_roots] {
  foreach net [balance_tree_nets $root] {
    set sinks [skew_sinks $net]
    if {![llength $sinks]} continue
    set late [tcl::mathfunc::max {*}[lmap iterm $sinks { balance_arrival $iterm $corner }]]
    set latest_all [expr {max($latest_all, $late)}]
    set srams [lmap iterm $sinks { expr {[[[$iterm getInst] getMaster] isBlock]} }]
    set ported [lmap iterm $sinks { dict exists $port_registers [[$iterm getInst] getName] }]
    if {$unit eq "ring" || [lsearch $srams 1] >= 0 || [lsearch $ported 1] >= 0} continue
    set setup [lindex [skew_leaf_slacks $sinks] 0]
    if {$setup < 0} { lappend leaves [list $setup $net $late] }
  }
}

# Pad numbers go on from the count of the clock pads, and the name sets them apart from the re-balance's.
set skewed 0
set ::balance_pad_count [llength [get_cells -quiet clock_pad_*]]
foreach leaf [lsort -real -index 0 $leaves] {
  lassign $leaf first net late
  set sinks [skew_sinks $net]
  lassign [skew_leaf_slacks $sinks] setup hold launch
  if {$setup >= 0} continue
  set room [expr {min($launch - $setup_margin, ($hold - $hold_margin) / $fast_share, $latest_all - $late)}]
  set pads [balance_pads [expr {min($setup_margin - $setup, $room)}] $skew_delays 0.0]
  if {![llength $pads]} {
    utl::info FLW 962 [format "useful skew: %s (setup %.3f ns) has room for %.3f ns only, left alone" \
      [$net getName] $setup $room]
    continue
  }
  set loads [clock_loads $net]
  set driver [[clock_driver $net] getInst]
  set held [list $driver $net]
  set states [lmap object $held { $object isDoNotTouch }]
  foreach object $held { $object setDoNotTouch 0 }
  balance_insert skew $loads $pads
  foreach object $held state $states { $object setDoNotTouch $state }
  set delay [tcl::mathop::+ 0.0 {*}[lmap pad $pads { dict get $skew_delays $pad }]]
  utl::info FLW 963 [format "useful skew: %s (setup %.3f, hold %.3f, launch %.3f ns) padded by %.2f ns with %s" \
    [$net getName] $setup $hold $launch $delay [join $pads {, }]]
  incr skewed
}
utl::info FLW 964 "useful skew: [llength $leaves] leaf nets missed setup, $skewed of them padded"
