# Port budgets count from the mean clock arrival at the registers, so the SDC is read again once the tree exists
# and the timing repair that the tree step skipped runs against it.
set ::clock_tree_built 1
read_sdc $::env(MINERVA_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
