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
        set above [expr {$above + $delay}]
      }
    }
    dict set removed $net $above
  }
}
clock_remove_pads $trimmed
utl::info FLW 946 [format "clock trim: target %.3f ns at the %s corner, %d re-balance pads out" \
  $target $corner [llength $trimmed]]
