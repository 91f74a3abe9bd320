# port delays follow the built tree: read the constraints again, then repair
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
