source [file join [file dirname [info script]] clock_cells.tcl]

# GROUPING
# Groups are halved across the longer side of their bounding box until each holds at most the fanout and
# spans at most the given half perimeter (um), which gives compact groups of nearly equal size.
proc tree_split {items span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $::tree_fanout && $width + $height <= $span} { return [list $items] }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [tree_split [lrange $sorted 0 [expr {$half - 1}]] $span] [tree_split [lrange $sorted $half end] $span]
}

# The top stage takes as few groups as the fanout allows, with each cut in proportion to the groups on either side.
proc tree_divide {items count} {
  if {$count <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $count)}]
  concat [tree_divide [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [tree_divide [lrange $sorted $cut end] [expr {$count - $first}]]
}

# The largest half perimeter of the groups' bounding boxes.
proc tree_span_max {groups} {
  set widest 0
  foreach group $groups {
    set xs [lmap item $group { lindex $item 1 }]
    set ys [lmap item $group { lindex $item 2 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set widest [expr {max($widest, $span)}]
  }
  return $widest
}

proc tree_centre {items} {
  set count [llength $items]
  list [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / $count}]
}

# One buffer stage for each span, from the leaves up, so that every sink ends the same number of stages from the
# net. Each buffer sits at the middle of what it drives.
proc tree_build {name net items spans} {
  set block [ord::get_db_block]
  set level 0
  foreach span $spans {
    incr level
    set master [expr {$level == 1 ? $::tree_leaf_master : $::tree_master}]
    set index 0
    set inputs {}
    if {$level == [llength $spans]} {
      # The top stage takes more groups while one of them spans more than the stage below (run AC: one
      # sg13g2_buf_16 at x = 1,435 um drove the six third-stage buffers of the east always-on tree, from
      # x = 592 to 2,183 um, and the far ones arrived 0.43 ns after it on the routed layout).
      set count [expr {([llength $items] + $::tree_fanout - 1) / $::tree_fanout}]
      set groups [tree_divide $items $count]
      while {$count < $::tree_fanout && [tree_span_max $groups] > [lindex $spans end-1]} {
        set groups [tree_divide $items [incr count]]
      }
    } else {
      set groups [tree_split $items $span]
    }
    foreach group $groups {
      set buffer_name clock_tree_${name}_${level}_[incr index]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer_name]
      set output [odb::dbNet_create $block clk_tree_${name}_${level}_$index]
      $output setSigType CLOCK
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $output
      }
      [$buffer findITerm X] connect $output
      clock_place $buffer {*}[tree_centre $group]
      lappend ::tree_buffers $buffer
      lappend inputs [list [$buffer findITerm A] {*}[tree_centre $group]]
    }
    set items $inputs
  }
  if {[llength $items] > $::tree_fanout} {
    utl::error FLW 931 "clock tree: $name needs [llength $items] branches at its root"
  }
  foreach item $items {
    [lindex $item 0] connect $net
  }
  return [llength $items]
}

# REGIONAL TREES
# Each root buffer beside a gate drives a tree of flops with one buffer stage for each span below, so that every
# flop of every tree is the same number of stages from its gate, and two stages for the SRAMs where the tree has
# any. The stock tree builder made binary trees with a buffer every 200 um, 13 stages deep for the equalizer,
# and reached the flops at up to 3.2 ns against the budget of 2.7 ns (routed run N). Hook scripts run inside a
# procedure, so the settings that the procedures read are global.
set ::tree_fanout 8
set flop_spans {100 400 1200 100000}
set sram_spans {200 100000}
set ::tree_master sg13g2_buf_16
set ::tree_leaf_master sg13g2_buf_8
set ::tree_buffers {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {![regexp {u_gate_(\w+)\.} [$inst getName] -> unit]} continue
  set root [lindex [clock_loads [[$inst findITerm GCLK] getNet]] 0]
  set net [[[$root getInst] findITerm X] getNet]
  set flops {}
  set srams {}
  foreach iterm [clock_loads $net] {
    if {![clock_is_sink $iterm]} {
      utl::error FLW 930 "clock tree: [$iterm getName] on [$net getName] is neither a flop nor an SRAM"
    }
    set item [list $iterm {*}[clock_centre [$iterm getInst]]]
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend srams $item } else { lappend flops $item }
  }
  set branches [tree_build $unit $net $flops $flop_spans]
  if {[llength $srams]} { tree_build ${unit}_srams $net $srams $sram_spans }
  utl::info FLW 932 "clock tree: $unit, [llength $flops] flops in $branches branches, [llength $srams] SRAMs"
}

# REPEATERS
# A buffer of the top two stages whose load sits more than repeat_um away (Manhattan) drives it through a
# repeater at the midpoint, so that no tree wire runs much past that length; with the run AC wire above the
# delay of a net grows with the square of its length.
set repeat_um 600
set repeaters 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![regexp {^clk_(tree_\w+_[34]_\d+|[a-z_]+)$} [$net getName]] || [$net getSigType] ne "CLOCK"} continue
  set driver [clock_driver $net]
  if {$driver eq "" || [lsearch -exact $::tree_buffers [$driver getInst]] < 0 && \
      ![string match clock_root_* [[$driver getInst] getName]]} continue
  set from [clock_centre [$driver getInst]]
  foreach iterm [clock_loads $net] {
    if {![clock_is_buffer [$iterm getInst]]} continue
    set to [clock_centre [$iterm getInst]]
    if {[clock_distance $from $to] <= $repeat_um} continue
    set index [incr repeaters]
    set buffer [clock_buffer clock_repeater_$index $::tree_master $net clk_repeater_$index [list $iterm] \
      [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
    lappend ::tree_buffers $buffer
  }
}
utl::info FLW 935 "clock tree: $repeaters repeaters on tree wires over $repeat_um um"

set count [llength $::tree_buffers]
detailed_placement
foreach buffer $::tree_buffers {
  $buffer setPlacementStatus FIRM
}
utl::info FLW 933 "clock tree: $count buffers"

# WIDE WIRES
# The nets that span hundreds of microns, from the root mux down to the third stage of each tree, are drawn at
# twice the width and spacing, which halves their resistance.
create_ndr -name clock_wide -spacing {Metal2:Metal5 0.42} -width {Metal2:Metal5 0.4}
set wide {clk_core_drop clk_core_arms clk_core_west clk_core_east}
dict for {unit root} [clock_tree_roots] {
  if {$unit eq "ring"} continue
  lappend wide [$root getName]
}
foreach net [$block getNets] {
  if {[regexp {^clk_(tree_\w+_[34]|repeater)_\d+$} [$net getName]]} { lappend wide [$net getName] }
}
foreach name $wide {
  assign_ndr -ndr clock_wide -net $name
}
utl::info FLW 934 "clock tree: [llength $wide] nets at twice the width and spacing"
