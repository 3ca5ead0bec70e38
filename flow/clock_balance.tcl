source [file join [file dirname [info script]] clock_cells.tcl]

proc balance_reaches_sram {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return 1 }
  if {![clock_is_buffer $inst]} { return 0 }
  foreach sink [balance_sinks [[$inst findITerm X] getNet]] {
    if {[[[$sink getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

# Latest and mean arrival at the flops, mean arrival at the SRAMs and earliest arrival of each tree, in ns, and
# for each load of a root net (keyed by its pin's name) the latest flop, the mean SRAM arrival and the number of
# flops below it.
proc balance_load_sinks {iterm} {
  if {[clock_is_sink $iterm]} { return [list $iterm] }
  balance_sinks [[[$iterm getInst] findITerm X] getNet]
}

proc balance_measure {trees branches corner} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set found {}
  dict for {unit net} $trees {
    set flops {}
    set srams {}
    foreach branch [dict get $branches $unit] {
      set load [lindex $branch 1]
      set load_flops {}
      set load_srams {}
      foreach sink [balance_load_sinks $load] {
        set arrival [balance_arrival $sink $corner]
        if {[[[$sink getInst] getMaster] isBlock]} { lappend load_srams $arrival } else { lappend load_flops $arrival }
      }
      set key [$load getName]
      dict set found load $key count [llength $load_flops]
      if {[llength $load_flops]} { dict set found load $key latest [tcl::mathfunc::max {*}$load_flops] }
      if {[llength $load_srams]} { dict set found load $key srams [balance_mean $load_srams] }
      lappend flops {*}$load_flops
      lappend srams {*}$load_srams
    }
    dict set found $unit latest [tcl::mathfunc::max {*}$flops]
    dict set found $unit earliest [tcl::mathfunc::min {*}$flops {*}$srams]
    dict set found $unit flops [balance_mean $flops]
    if {[llength $srams]} { dict set found $unit srams [balance_mean $srams] }
  }
  return $found
}

# Mean delay of each master among the pads in place, at one corner.
proc balance_pad_delays {corner} {
  set delays {}
  foreach target $::clock_placed {
    set pad [lindex $target 0]
    if {![string match clock_pad_* [$pad getName]]} continue
    dict lappend delays [[$pad getMaster] getName] \
      [expr {[balance_arrival [$pad findITerm X] $corner] - [balance_arrival [$pad findITerm A] $corner]}]
  }
  dict map {master values} $delays { balance_mean $values }
}

# The last pad ahead of a branch's loads, if any, goes again.
proc balance_remove {loads} {
  set pad [[clock_driver [[lindex $loads 0] getNet]] getInst]
  if {![string match clock_pad_* [$pad getName]]} { return 0 }
  set source [[$pad findITerm A] getNet]
  set net [[$pad findITerm X] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  set ::clock_placed [lsearch -all -inline -not -exact -index 0 $::clock_placed $pad]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  return 1
}

# REGIONAL TREES
# A tree starts at the net that the root buffer beside its gate drives. Each load of that net is a branch of
# its own (listed below, ahead of the padding): a flop branch, or an SRAM branch where the tree builder gave the
# SRAMs buffers of their own. Branches are kept as a list of {kind load} pairs, one for each load. (A dictionary
# of branch lists built with 'dict lappend' kept only the last load of each kind, so that with four SRAM loads on
# the symbol buffer's root net one SRAM took eleven pads and arrived 2.1 ns after the other three, run AD.)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
set trees [clock_tree_roots]
set ::clock_placed {}
set ::balance_pad_count 0

# FANOUT
# Where the first branches of a tree are shorter than the buffer distance, the tree builder leaves up to 32
# loads on one net (seen at 300 um between buffers), against the kit's limit of 8. Such loads are split by
# place into groups of eight at most, each behind a buffer of its own, so that every sink below the net gains
# the same stage. At 200 um no net needs it, and the step stays as a guard.
set split 0
foreach net [dict values $trees] {
  foreach tree_net [balance_tree_nets $net] {
    set loads [clock_loads $tree_net]
    if {[llength $loads] <= 8} continue
    set groups [list $loads]
    while {[tcl::mathfunc::max {*}[lmap group $groups { llength $group }]] > 8} {
      set halves {}
      foreach group $groups {
        set placed [lmap iterm $group { list $iterm {*}[clock_centre [$iterm getInst]] }]
        set xs [lmap entry $placed { lindex $entry 1 }]
        set ys [lmap entry $placed { lindex $entry 2 }]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lmap entry [lsort -real -index [expr {$width >= $height ? 1 : 2}] $placed] { lindex $entry 0 }]
        set half [expr {[llength $sorted] / 2}]
        lappend halves [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
      }
      set groups $halves
    }
    foreach group $groups {
      set centres [lmap iterm $group { clock_centre [$iterm getInst] }]
      set x [balance_mean [lmap centre $centres { lindex $centre 0 }]]
      set y [balance_mean [lmap centre $centres { lindex $centre 1 }]]
      incr split
      clock_buffer clock_split_$split sg13g2_buf_16 $tree_net clk_split_$split $group $x $y
    }
    utl::info FLW 920 "clock balance: [$tree_net getName] had [llength $loads] loads, now [llength $groups] buffers"
  }
}

# STRAY SINKS
# The tree builder now and then hangs a flop on a leaf net 500 um or more away, where its clock slews slowly
# and arrives late. A flop whose clock slews slower than stray_slew at the slow corner moves to the nearest
# leaf net of flops in its own tree that has room and lies within move_reach. Failing that, the flop gets a new
# buffer beside it as a sibling of the nearest other leaf buffer, hung on the first net above that buffer with
# room, with as many buffers in series as the flop needs to keep the leaves' stage count.
set stray_slew 0.15
set move_reach 150
set moved 0
set strays 0
set siblings {}
estimate_parasitics -placement
dict for {unit net} $trees {
  set leaves {}
  foreach tree_net [balance_tree_nets $net] {
    set flops 0
    set srams 0
    foreach iterm [clock_loads $tree_net] {
      if {![clock_is_sink $iterm]} continue
      if {[[[$iterm getInst] getMaster] isBlock]} { incr srams } else { incr flops }
    }
    if {$flops && !$srams} { lappend leaves [list $tree_net [clock_centre [[clock_driver $tree_net] getInst]]] }
  }
  foreach leaf $leaves {
    lassign $leaf leaf_net start
    set slews {}
    foreach iterm [clock_loads $leaf_net] {
      if {[clock_is_sink $iterm]} { dict set slews $iterm [get_property [sta::get_pin_error pin [$iterm getName]] slew_max_rise] }
    }
    dict for {iterm slew} $slews {
      if {$slew <= $stray_slew} continue
      set place [clock_centre [$iterm getInst]]
      set distance [clock_distance $place $start]
      set roomy ""
      set nearest ""
      foreach other $leaves {
        lassign $other other_net other_start
        set reach [clock_distance $place $other_start]
        if {$other_net ne $leaf_net && ($nearest eq "" || $reach < [lindex $nearest 1])} { set nearest [list $other_net $reach] }
        if {$reach >= $move_reach} continue
        if {[llength [clock_loads $other_net]] < 8 && ($roomy eq "" || $reach < [lindex $roomy 1])} {
          set roomy [list $other_net $reach]
        }
      }
      set target ""
      if {$roomy ne ""} {
        set target [lindex $roomy 0]
      } elseif {$nearest ne ""} {
        set leaf_buffer [[clock_driver [lindex $nearest 0]] getInst]
        if {[dict exists $siblings [$leaf_buffer getName]]} { set target [dict get $siblings [$leaf_buffer getName]] }
        if {$target eq "" || [llength [clock_loads $target]] >= 8} {
          set anchor $leaf_buffer
          set stages 1
          set parent [[$anchor findITerm A] getNet]
          while {[llength [clock_loads $parent]] >= 8 && [clock_is_buffer [[clock_driver $parent] getInst]]} {
            set anchor [[clock_driver $parent] getInst]
            set parent [[$anchor findITerm A] getNet]
            incr stages
          }
          set target ""
          if {[llength [clock_loads $parent]] < 8} {
            set target $parent
            for {set stage 0} {$stage < $stages} {incr stage} {
              incr strays
              set sibling [clock_buffer clock_stray_$strays [[$leaf_buffer getMaster] getName] $target clk_stray_$strays {} \
                {*}$place]
              set target [[$sibling findITerm X] getNet]
            }
            dict set siblings [$leaf_buffer getName] $target
          }
        }
      }
      if {$target eq ""} {
        utl::warn FLW 921 [format "clock balance: %s slews in %.3f ns, %.0f um from its driver, with no room in reach" \
          [$iterm getName] $slew $distance]
        continue
      }
      $iterm disconnect
      $iterm connect $target
      incr moved
      utl::info FLW 922 [format "clock balance: %s slewed in %.3f ns, moved from %.0f um to %.0f um from its driver" \
        [$iterm getName] $slew $distance [clock_distance $place [clock_centre [[clock_driver $target] getInst]]]]
    }
  }
}

# A leaf buffer that has lost all its flops goes, and so does any buffer above it left with nothing to drive.
set emptied 0
dict for {unit net} $trees {
  foreach tree_net [lreverse [balance_tree_nets $net]] {
    if {$tree_net eq $net || [llength [clock_loads $tree_net]]} continue
    odb::dbInst_destroy [[clock_driver $tree_net] getInst]
    odb::dbNet_destroy $tree_net
    incr emptied
  }
}

# The branches of each tree, once the steps above have moved its sinks.
set branches {}
dict for {unit net} $trees {
  set loads {}
  foreach iterm [clock_loads $net] {
    lappend loads [list [expr {[balance_reaches_sram $iterm] ? "srams" : "flops"}] $iterm]
  }
  dict set branches $unit $loads
}

# PADDING
# Each flop branch of each tree is padded until its latest flop arrives with the latest flop of the slowest
# tree, at the slow corner with placement parasitics. Matching the latest flops rather than the means keeps the
# insertion delay at that of the slowest tree and the skew at the widest branch's own spread, so a flop branch may
# overshoot by excess at most. Each SRAM branch is padded to lead the mean of its tree's flops, as padded in the
# same round, by sram_lead within the tolerance. That gives A_CLK to A_DOUT, the tightest path of both buffers,
# more time. A pad's delay depends on what it drives, so the delays below give way to those of the pads in place
# after each round. A pad that overshoots comes out again, and its master is not tried again on that branch.
set sram_lead 0.10
set tolerance 0.04
set excess 0.01
set pad_delays {sg13g2_dlygate4sd2_1 0.38 sg13g2_dlygate4sd1_1 0.27 sg13g2_buf_2 0.15}
set banned {}
set rounds 8
for {set round 1} {$round <= $rounds} {incr round} {
  set measured [balance_measure $trees $branches $corner]
  set pad_delays [dict merge $pad_delays [balance_pad_delays $corner]]
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[lmap unit [dict keys $trees] { dict get $measured $unit latest }]]
  }
  set changed 0
  dict for {unit net} $trees {
    set report [format "clock balance: round %d, %-14s latest flop %.3f ns, mean %.3f ns" $round $unit \
      [dict get $measured $unit latest] [dict get $measured $unit flops]]
    # The flop branches first, so that the SRAM branches can follow the mean of the flops as padded.
    set counts {flops 0 srams 0}
    set removed {flops 0 srams 0}
    set weighted 0.0
    set flop_count 0
    foreach kind {flops srams} {
      foreach branch [dict get $branches $unit] {
        lassign $branch branch_kind load
        if {$branch_kind ne $kind || $round == $rounds} continue
        set key [$load getName]
        if {$kind eq "flops"} {
          if {![dict exists $measured load $key latest]} continue
          set gap [expr {$target - [dict get $measured load $key latest]}]
          set limit $excess
        } else {
          if {![dict exists $measured load $key srams]} continue
          set shift [expr {$flop_count ? $weighted / $flop_count : 0.0}]
          set gap [expr {[dict get $measured $unit flops] + $shift - $sram_lead - [dict get $measured load $key srams]}]
          set limit $tolerance
        }
        set allowed $pad_delays
        if {[dict exists $banned $key]} { set allowed [dict remove $pad_delays {*}[dict get $banned $key]] }
        set pads [balance_pads $gap $allowed $limit]
        set last [[[clock_driver [$load getNet]] getInst] getMaster]
        set delta 0.0
        if {[llength $pads]} {
          balance_insert ${unit}_$kind [list $load] $pads
          set delta [tcl::mathop::+ 0.0 {*}[lmap pad $pads { dict get $allowed $pad }]]
          incr changed [llength $pads]
          dict incr counts $kind [llength $pads]
        } elseif {$gap < -$limit && [balance_remove [list $load]]} {
          dict lappend banned $key [$last getName]
          set delta [expr {-[dict get $pad_delays [$last getName]]}]
          incr changed
          dict incr removed $kind
        }
        if {$kind eq "flops"} {
          set count [dict get $measured load $key count]
          set weighted [expr {$weighted + $delta * $count}]
          incr flop_count $count
        }
      }
    }
    foreach kind {flops srams} {
      if {[dict get $counts $kind]} { append report ", [dict get $counts $kind] $kind pads" }
      if {[dict get $removed $kind]} { append report ", [dict get $removed $kind] $kind pads out" }
    }
    if {[dict exists $measured $unit srams]} { append report [format ", SRAMs %.3f ns" [dict get $measured $unit srams]] }
    utl::info FLW 923 $report
  }
  if {!$changed} break
}
set earliest [tcl::mathfunc::min {*}[lmap unit [dict keys $trees] { dict get $measured $unit earliest }]]
set latest [tcl::mathfunc::max {*}[lmap unit [dict keys $trees] { dict get $measured $unit latest }]]
utl::info FLW 926 [format "clock balance: clk_core reaches its flops and SRAMs from %.3f to %.3f ns at the %s corner" \
  $earliest $latest $corner]

# LEGALISATION
detailed_placement
foreach target $::clock_placed {
  [lindex $target 0] setPlacementStatus FIRM
}
if {[llength $::clock_placed]} {
  set_dont_touch [get_cells [lmap target $::clock_placed { [lindex $target 0] getName }]]
}
estimate_parasitics -placement
set pads [llength [lsearch -all [lmap target $::clock_placed { [lindex $target 0] getName }] clock_pad_*]]
utl::info FLW 924 "clock balance: $split split buffers, $moved stray flops moved, $strays stray buffers added,\
  $emptied empty buffers removed, $pads pads"
