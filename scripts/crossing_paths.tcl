# RING CROSSING PATHS
# Every path between clk_ring and clk_core in the functional mode, one corner a session, with the group of the
# register specification (Register ring and register bank, section Crossing constraints) that its startpoint
# belongs to, the bound that times it and its slack. The session stops with an error where a crossing path
# starts outside the four groups, is not timed by a set_max_delay, or where a group matches no path, so that
# a report is never written for a crossing that the bound leaves out.

# LIBRARIES AND PARASITICS
source [file join [file dirname [info script]] corner_session.tcl]
corner_session $::env(CROSSING_LIBERTY) $::env(CROSSING_ODB) $::env(CROSSING_SPEF) $::env(CROSSING_SDC)

# GROUPS
# By the name of the launching register, as the sign-off configuration's crossing entries name them.
set groups {
  request     {^u_ring_node\.request(\$|$)}
  acknowledge {^u_registers\.acknowledge(\$|$)}
  held        {^u_ring_node\.(address\[[0-9]+\]|write|write_data\[[0-9]+\])(\$|$)}
  read_data   {^u_registers\.read_data\[[0-9]+\](\$|$)}
}

proc group_of {instance} {
  foreach {name pattern} $::groups {
    if {[regexp $pattern $instance]} {
      return $name
    }
  }
  return ""
}

# PATHS
# One path for each pair of a ring-side register and a core-side pin, the worst: from each clk_ring register
# to every clk_core endpoint that it reaches, and from every clk_core startpoint that reaches a clk_ring
# register's data pins to that register. The same search over whole clocks then counts the endpoints, which
# the pairs must cover.
proc crossing_ends {args} {
  return [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
}

set report [open $::env(CROSSING_REPORT) w]
puts $report "corner $::env(CROSSING_CORNER) odb $::env(CROSSING_ODB) spef $::env(CROSSING_SPEF)"
puts $report "path from to group startpoint endpoint arrival_ns required_ns slack_ns"
set problems {}
set counts [dict create]
set worst [dict create]
set covered [dict create]
set ring_registers [all_registers -clock clk_ring -cells]
if {[llength $ring_registers] == 0} {
  lappend problems "no register on clk_ring"
}
# A search frees the path ends of the one before, so each end is written as soon as it is found.
proc record {from to end} {
  set start [get_property $end startpoint]
  set start_name [get_full_name $start]
  set stop_name [get_full_name [get_property $end endpoint]]
  set group [group_of [get_full_name [$start instance]]]
  set slack [get_property $end slack]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set required [sta::time_sta_ui [$end data_required_time]]
  puts $::report [format "path %s %s %s %s %s %.3f %.3f %.3f" $from $to [expr {$group eq {} ? {none} : $group}] \
                    $start_name $stop_name $arrival $required $slack]
  dict set ::covered $from/$stop_name 1
  if {$group eq ""} {
    lappend ::problems "$start_name -> $stop_name starts outside the four groups"
    return
  }
  if {![$end is_path_delay]} {
    lappend ::problems "$start_name -> $stop_name is not timed by a set_max_delay"
  }
  dict incr ::counts $group
  if {![dict exists $::worst $group] || $slack < [lindex [dict get $::worst $group] 0]} {
    dict set ::worst $group [list [format %.3f $slack] [format %.3f $arrival] $from $to $start_name $stop_name]
  }
}

foreach register $ring_registers {
  foreach end [crossing_ends -from $register -to [get_clocks clk_core]] {
    record clk_ring clk_core $end
  }
  set data_pins {}
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      lappend data_pins $pin
    }
  }
  set seen [dict create]
  foreach end [find_timing_paths -from [get_clocks clk_core] -to $data_pins -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 100000 -unique_paths_to_endpoint -sort_by_slack] {
    set pair [get_full_name [get_property $end startpoint]]/[get_full_name [get_property $end endpoint]]
    if {![dict exists $seen $pair]} {
      dict set seen $pair 1
      record clk_core clk_ring $end
    }
  }
}
foreach {from to} {clk_ring clk_core clk_core clk_ring} {
  foreach end [crossing_ends -from [get_clocks $from] -to [get_clocks $to]] {
    set stop_name [get_full_name [get_property $end endpoint]]
    if {![dict exists $covered $from/$stop_name]} {
      lappend problems "$from -> $stop_name on $to is not among the pairs"
    }
  }
}
puts $report "group name paths worst_slack_ns its_arrival_ns from to startpoint endpoint"
foreach {name pattern} $groups {
  if {![dict exists $counts $name]} {
    lappend problems "group $name matches no crossing path"
    continue
  }
  puts $report "group $name [dict get $counts $name] [dict get $worst $name]"
}
close $report
if {[llength $problems]} {
  foreach problem $problems {
    puts "CROSSING ERROR $problem"
  }
  exit 1
}
puts "CROSSING written $::env(CROSSING_REPORT)"
