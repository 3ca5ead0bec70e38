source [file join [file dirname [info script]] clock_cells.tcl]

# PADS ON THE ROUTED TREES
# Procedures that the ECO's clock steps share: the re-balance of its first round and the trim of its second.

# Routing hangs antenna diodes on some clock nets, so the roots are found here with the diodes passed over.
proc rebalance_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {![regexp {u_gate_(\w+)\.} [$inst getName] -> unit]} continue
    foreach iterm [clock_loads [[$inst findITerm GCLK] getNet]] {
      if {[clock_is_buffer [$iterm getInst]]} { dict set roots $unit [[[$iterm getInst] findITerm X] getNet] }
    }
  }
  foreach iterm [clock_loads [[$block findBTerm clk_ring] getNet]] {
    if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
      dict set roots ring [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {[dict size $roots] != 10} {
    utl::error FLW 943 "clock rebalance: found the roots of [lsort [dict keys $roots]] only"
  }
  return $roots
}

# A pad comes out, and its loads go back to its input net.
proc clock_remove_pads {pads} {
  foreach pad $pads {
    $pad setDoNotTouch 0
  }
  foreach pad $pads {
    set source [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    foreach object [list $source $output] { $object setDoNotTouch 0 }
    foreach iterm [clock_loads $output] {
      $iterm disconnect
      $iterm connect $source
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  }
}
