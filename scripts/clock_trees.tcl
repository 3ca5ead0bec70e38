# LIBRARIES AND PARASITICS
# One corner a session, as the sign-off times it.
source [file join [file dirname [info script]] corner_session.tcl]
corner_session $::env(TREES_LIBERTY) $::env(TREES_ODB) $::env(TREES_SPEF) $::env(TREES_SDC)

proc late {name} {
  format %.3f [get_property [get_pins $name] arrival_max_rise]
}

proc slew {name} {
  format %.3f [get_property [get_pins $name] slew_max]
}

# TRUNK
set block [ord::get_db_block]
set report [open $::env(TREES_REPORT) w]
puts $report "corner $::env(TREES_CORNER) [file rootname [file tail $::env(TREES_SDC)]]"
foreach name {clock_trunk_input/A clock_trunk_input/X u_clock_control.u_core_mux.u_mux/X clock_trunk_root/X \
  clock_trunk_arm_west/X clock_trunk_arm_east/X} {
  puts $report "point $name [late $name] [slew $name]"
}
set gates [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  $inst getName
}]]
foreach name $gates {
  puts $report "gate $name [late $name/CLK] [late $name/GCLK]"
}

# REGIONAL TREES
# Stage 0 is the root buffer beside the gate. Buffer inputs are given by stage, and sinks by tree.
foreach name $gates {
  set net [[[$block findInst $name] findITerm GCLK] getNet]
  set stage 0
  set stages {}
  set sinks {}
  set slowest 0
  while {$net ne ""} {
    set next {}
    foreach tree_net $net {
      foreach iterm [$tree_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
          dict lappend stages $stage [late $pin]
          lappend next [$output getNet]
        } elseif {[[$inst getMaster] isBlock] || [string match *df* $master]} {
          lappend sinks [late $pin]
          set slowest [expr {max($slowest, [slew $pin])}]
        }
      }
    }
    set net $next
    incr stage
  }
  dict for {stage values} $stages {
    puts $report [format "stage %s %d %d %.3f %.3f" $name $stage [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts $report [format "sinks %s %d %.3f %.3f %.3f" $name [llength $sinks] [tcl::mathfunc::min {*}$sinks] \
    [tcl::mathfunc::max {*}$sinks] $slowest]
}
close $report

# CLOCKS
# Earliest and latest late arrival at the flops of each clock of the mode, with the SRAMs that the clock
# reaches, for the integration notes. A pin counts for the clock whose edge it sees.
set report [open $::env(TREES_REPORT) a]
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }

  # all_registers already returns the SRAM clock pins, which must not count twice.
  set macros 0
  foreach sram $srams {
    set pin [get_pins [get_full_name $sram]/A_CLK]
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $name] < 0} continue
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    incr macros
  }
  set arrivals [dict values $arrivals]
  if {![llength $arrivals]} {
    puts $report "clock $name 0"
    continue
  }
  puts $report [format "clock %s %d %d %.3f %.3f" $name [llength $arrivals] $macros \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $report
