# One corner of the final or routed layout in a timing session, as the sign-off times it: the corner's
# libraries, the database, its parasitics, the mode's SDC with the tree counted as built, and propagated
# clocks with on-chip variation.
proc corner_session {libraries odb spef sdc} {
  foreach library $libraries {
    read_liberty $library
  }
  read_db $odb
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
}
