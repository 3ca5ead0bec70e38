source [file join [file dirname [info script]] clock_pads.tcl]

# ROUTED BALANCE
# The trees are padded at the clock-tree stage on placement parasitics, which overrate the routed wires of
# the long nets by up to half a nanosecond (run Q). Here the pads of that stage come out again, and the trees
# are padded anew on the routed parasitics at the slow corner, from the top down, so that the latest sink below
# every net arrives with the latest flop of all regional trees. A net takes pads at its driver's input for what
# its latest sink lacks after the pads above it, so that one pad serves a whole branch. Branches with SRAMs aim
# sram_lead ahead of the target, and the clk_ring tree takes the same target for the shift mode.
set sram_lead 0.10
set excess 0.03
set pad_delays {sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.29 sg13g2_buf_2 0.15}
set corner [lindex $::env(CORNERS) 0]
sta::worst_slack_cmd max

# PADS OF THE CLOCK-TREE STAGE
# Each sink's arrival without them is its arrival less the routed delays of the pads above it. All arrivals
# are read before any pad comes out, so that no net is timed with pins that its parasitics lack.
set arrivals {}
set stage_pads {}
dict for {unit root} [rebalance_roots] {
  set shifts [dict create $root 0.0]
  foreach net [balance_tree_nets $root] {
    if {$net ne $root} {
      set driver [[clock_driver $net] getInst]
      set shift [dict get $shifts [[$driver findITerm A] getNet]]
      if {[string match clock_pad_* [$driver getName]]} {
        set shift [expr {$shift + [balance_arrival [$driver findITerm X] $corner] - \
          [balance_arrival [$driver findITerm A] $corner]}]
        lappend stage_pads $driver
      }
      dict set shifts $net $shift
    }
    foreach iterm [clock_loads $net] {
      if {[clock_is_sink $iterm]} {
        dict set arrivals [$iterm getName] [expr {[balance_arrival $iterm $corner] - [dict get $shifts $net]}]
      }
    }
  }
}
clock_remove_pads $stage_pads
utl::info FLW 942 "clock rebalance: [llength $stage_pads] pads of the clock-tree stage removed"

# Latest sink below each net without those pads, and whether an SRAM is among them.
set trees {}
set latest {}
set srams {}
dict for {unit root} [rebalance_roots] {
  set nets [balance_tree_nets $root]
  dict set trees $unit $nets
  foreach net [lreverse $nets] {
    set late ""
    set sram 0
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[clock_is_sink $iterm]} {
        set arrival [dict get $arrivals [$iterm getName]]
        if {[[$inst getMaster] isBlock]} { set sram 1 }
      } elseif {[clock_is_buffer $inst] && [dict exists $latest [[$inst findITerm X] getNet]]} {
        set child [[$inst findITerm X] getNet]
        set arrival [dict get $latest $child]
        if {[dict get $srams $child]} { set sram 1 }
      } else {
        continue
      }
      if {$late eq "" || $arrival > $late} { set late $arrival }
    }
    if {$late ne ""} {
      dict set latest $net $late
      dict set srams $net $sram
    }
  }
}
set target 0
dict for {unit nets} $trees {
  foreach net $nets {
    if {$unit ne "ring" && [dict exists $latest $net] && ![dict get $srams $net]} {
      set target [expr {max($target, [dict get $latest $net])}]
    }
  }
}

set ::balance_pad_count 0
set padded 0
dict for {unit nets} $trees {
  set added [dict create [lindex $nets 0] 0.0]
  set ends {}
  foreach net [lrange $nets 1 end] {
    set driver [[clock_driver $net] getInst]
    set input [$driver findITerm A]
    set above [dict get $added [$input getNet]]
    if {![dict exists $latest $net]} {
      dict set added $net $above
      continue
    }
    set goal [expr {[dict get $srams $net] ? $target - $sram_lead : $target}]
    set pads [balance_pads [expr {$goal - [dict get $latest $net] - $above}] $pad_delays $excess]
    if {[llength $pads]} {
      # The clock-tree stage holds its pads and stray buffers dont_touch, which odb enforces on every edit.
      set held [list $driver [$input getNet]]
      set states [lmap object $held { $object isDoNotTouch }]
      foreach object $held { $object setDoNotTouch 0 }
      balance_insert rebalance [list $input] $pads
      foreach object $held state $states { $object setDoNotTouch $state }
      incr padded
    }
    set shift [expr {$above + [tcl::mathop::+ 0.0 {*}[lmap pad $pads { dict get $pad_delays $pad }]]}]
    dict set added $net $shift
    if {[llength [lsearch -all -inline -not [lmap iterm [clock_loads $net] { clock_is_sink $iterm }] 0]]} {
      lappend ends [expr {[dict get $latest $net] + $shift}]
    }
  }
  if {[llength $ends]} {
    utl::info FLW 940 [format "clock rebalance: %-14s latest sink of each leaf from %.3f to %.3f ns, as planned" \
      $unit [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends]]
  }
}
utl::info FLW 941 [format "clock rebalance: target %.3f ns at the %s corner, %d nets padded with %d cells" \
  $target $corner $padded $::balance_pad_count]
