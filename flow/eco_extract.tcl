# Parasitics for the ECO are extracted in a session of their own, because extraction drops
# the router's patches from the database in memory.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ECO_FROM)
load_design $stage.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef

# CORNER COPIES
# Sign-off extracts with the same rules and then scales the capacitance by 1.12 at the slow corner and by 0.88
# at the fast one (the C_UNIT of its SPEF files, run S). Repaired against the unscaled network, run S missed
# setup at sign-off by 0.67 ns where the flow's own timing of the same layout read 0.28 ns.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set source [open $::env(RESULTS_DIR)/$stage.spef]
  set copy [open $::env(RESULTS_DIR)/${stage}_$corner.spef w]
  while {[gets $source line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $copy "*C_UNIT $scale PF"
      break
    }
    puts $copy $line
  }
  fcopy $source $copy
  close $source
  close $copy
}
