source [file join [file dirname [info script]] clock_pads.tcl]

# TRIM OF THE RE-BALANCE
# The re-balance of the first round counts each pad at a fixed delay. A pad at the far end of a long tree net
# takes the slow edge there: in run AA clock_pad_rebalance_8, an sg13g2_buf_2 300 um from its driver on a
# 474 fF net, saw 0.59 ns of input slew and took 0.33 ns in place of 0.15, and the acquisition tree's latest
# flop arrived at 2.753 ns against the target of 2.336 ns. On the fresh extraction of the first round, each
# re-balance pad whose branch arrives more than trim_window past the target comes out, if every leaf net of the
# branch, without the pad's measured delay, still has its latest sink within trim_window of the target. The target is the latest flop below no
# re-balance pad, which the re-balance left unpadded by construction. trim_window is half of the within-tree
# split of the skew limit (clocking note, section Arrivals).
set trim_window 0.075
set corner [lindex $::env(CORNERS) 0]
sta::worst_slack_cmd max

set trees [rebalance_roots]
set target ""
set latest {}
set floors {}
set padded {}
dict for {unit root} $trees {
  set nets [balance_tree_nets $root]
  # Nets below a re-balance pad, parents first.
  foreach net [lrange $nets 1 end] {
    set driver [[clock_driver $net] getInst]
    if {[dict exists $padded [[$driver findITerm A] getNet]] || [string match clock_pad_rebalance_* [$driver getName]]} {
      dict set padded $net 1
    }
  }
  # Latest sink below each net, and the earliest of the latest sinks of the leaf nets below it.
  foreach net [lreverse $nets] {
    set late ""
    set leaf ""
    set floor ""
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[clock_is_sink $iterm]} {
        set arrival [balance_arrival $iterm $corner]
        if {$unit ne "ring" && ![dict exists $padded $net] && ![[$inst getMaster] isBlock] &&
            ($target eq "" || $arrival > $target)} {
          set target $arrival
        }
        if {$leaf eq "" || $arrival > $leaf} { set leaf $arrival }
      } elseif {[clock_is_buffer $inst] && [dict exists $latest [[$inst findITerm X] getNet]]} {
        set child [[$inst findITerm X] getNet]
        set arrival [dict get $latest $child]
        if {$floor eq "" || [dict get $floors $child] < $floor} { set floor [dict get $floors $child] }
      } else {
        continue
      }
      if {$late eq "" || $arrival > $late} { set late $arrival }
    }
    if {$leaf ne "" && ($floor eq "" || $leaf < $floor)} { set floor $leaf }
    if {$late ne ""} {
      dict set latest $net $late
      dict set floors $net $floor
    }
  }
}
if {$target eq ""} {
  utl::error FLW 944 "clock trim: no flop below no re-balance pad"
}

set trimmed {}
set trimmed_delays {}
dict for {unit root} $trees {
  set nets [balance_tree_nets $root]
  set removed [dict create $root 0.0]
  foreach net [lrange $nets 1 end] {
    set driver [[clock_driver $net] getInst]
    set above [dict get $removed [[$driver findITerm A] getNet]]
    if {[string match clock_pad_rebalance_* [$driver getName]] && [dict exists $latest $net]} {
      set delay [expr {[balance_arrival [$driver findITerm X] $corner] - [balance_arrival [$driver findITerm A] $corner]}]
      set late [expr {[dict get $latest $net] - $above}]
      set floor [expr {[dict get $floors $net] - $above}]
      if {$late > $target + $trim_window && $floor - $delay >= $target - $trim_window} {
        utl::info FLW 945 [format "clock trim: %s (%s, %.3f ns) out, branch's leaves from %.3f-%.3f to %.3f-%.3f ns" \
          [$driver getName] [[$driver getMaster] getName] $delay $floor $late [expr {$floor - $delay}] \
          [expr {$late - $delay}]]
        lappend trimmed $driver
        dict set trimmed_delays [$driver getName] $delay
        set above [expr {$above + $delay}]
      }
    }
    dict set removed $net $above
  }
}

# FASTER PADS
# A branch can come out late by less than any of its pads' whole delay (trial AD1: two SRAMs of the symbol buffer
# arrived at 2.67 ns on the first round's extraction, with the latest flop below no re-balance pad at 2.54 ns and
# the pads in front of them at 0.70 and 0.31 ns). Each re-balance pad that stays, on a branch that is still
# late once the pads above and below it that come out are counted, then takes the next faster master of
# swap_masters, one step at a time, as long as the branch stays late and no leaf net of it falls below
# target - swap_room. Each step is timed on the extraction, which still holds the pad's nets, since a new
# master leaves the pad's connections as they are.
# swap_room is wider than the window, because a branch can spread by more than the window itself: in run AE the
# east always-on tree below one pad reached its leaves from 2.29 to 2.70 ns, and the window kept that pad, so
# the latest flop read 2.736 ns at sign-off against the insertion limit of 2.7 ns. The insertion delay binds
# the late side; on the early side 0.30 ns below the target keeps the total skew at about 0.4 ns, within its
# limit of 0.6 ns (clocking note, section Arrivals).
set swap_room 0.30
set swap_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
# Latest sink of the branch below a net and the earliest latest sink of its leaf nets, each less the measured
# delays of the pads that come out above it (the trimmed pads stay in place until the end of this step).
proc trim_branch {net corner removed} {
  set shift 0.0
  set up [[[clock_driver $net] getInst] findITerm A]
  while {[set up_net [$up getNet]] ne "NULL" && [clock_driver $up_net] ne ""} {
    set driver [[clock_driver $up_net] getInst]
    if {[dict exists $removed [$driver getName]]} { set shift [expr {$shift + [dict get $removed [$driver getName]]}] }
    if {![clock_is_buffer $driver]} break
    set up [$driver findITerm A]
  }
  set shifts [dict create [$net getName] $shift]
  set late ""
  set floor ""
  foreach tree_net [balance_tree_nets $net] {
    set shift [dict get $shifts [$tree_net getName]]
    set leaf ""
    foreach iterm [clock_loads $tree_net] {
      set inst [$iterm getInst]
      if {[clock_is_sink $iterm]} {
        set arrival [expr {[balance_arrival $iterm $corner] - $shift}]
        if {$leaf eq "" || $arrival > $leaf} { set leaf $arrival }
      } elseif {[clock_is_buffer $inst]} {
        set below $shift
        if {[dict exists $removed [$inst getName]]} { set below [expr {$below + [dict get $removed [$inst getName]]}] }
        dict set shifts [[[$inst findITerm X] getNet] getName] $below
      }
    }
    if {$leaf eq ""} continue
    if {$late eq "" || $leaf > $late} { set late $leaf }
    if {$floor eq "" || $leaf < $floor} { set floor $leaf }
  }
  list $late $floor
}
set swapped 0
dict for {unit root} $trees {
  foreach net [lrange [balance_tree_nets $root] 1 end] {
    set pad [[clock_driver $net] getInst]
    if {![string match clock_pad_rebalance_* [$pad getName]]} continue
    if {[lsearch -exact $trimmed $pad] >= 0} continue
    sta::worst_slack_cmd max
    lassign [trim_branch $net $corner $trimmed_delays] late floor
    if {$late eq "" || $late <= $target + $trim_window} continue
    set from [[$pad getMaster] getName]
    set index [lsearch -exact $swap_masters $from]
    if {$index < 0} continue
    set held [$pad isDoNotTouch]
    $pad setDoNotTouch 0
    foreach faster [lrange $swap_masters [expr {$index + 1}] end] {
      set previous [$pad getMaster]
      $pad swapMaster [[ord::get_db] findMaster $faster]
      sta::worst_slack_cmd max
      lassign [trim_branch $net $corner $trimmed_delays] new_late new_floor
      if {$new_floor < $target - $swap_room} {
        $pad swapMaster $previous
        sta::worst_slack_cmd max
        break
      }
      utl::info FLW 948 [format "clock trim: %s from %s to %s, branch's leaves from %.3f-%.3f to %.3f-%.3f ns" \
        [$pad getName] [$previous getName] $faster $floor $late $new_floor $new_late]
      incr swapped
      set late $new_late
      set floor $new_floor
      if {$late <= $target + $trim_window} break
    }
    $pad setDoNotTouch $held
  }
}

clock_remove_pads $trimmed
utl::info FLW 946 [format "clock trim: target %.3f ns at the %s corner, %d re-balance pads out, %d faster" \
  $target $corner [llength $trimmed] $swapped]
