# Repair on the global route's estimate. Nets with pins on both sides of a macro row route through the
# channels between the macros at up to eight times their Steiner length, which only the routing guides
# show (run record rc-correlation). Setup, slew and capacitance are repaired here; hold waits for the
# extracted parasitics of the ECO stage, since every hold buffer here is legalized and routed again.
source $::env(PROJECT_DIR)/flow/rebuffer_chains.tcl

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
puts "global route repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses before"

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
remove_rebuffer_chains
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
puts "global route repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after"
report_worst_slack -max
report_worst_slack -min
report_tns
