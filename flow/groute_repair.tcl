# Repair on the global route's estimate. Nets with pins on both sides of a macro row route through the
# channels between the macros at up to eight times their Steiner length, which only the routing guides
# show (run record rc-correlation). Setup, slew and capacitance are repaired here; hold waits for the
# extracted parasitics of the ECO stage, since every hold buffer here is legalized and routed again.
source $::env(PROJECT_DIR)/flow/rebuffer_chains.tcl

# Each round's incremental route lengthens some repaired nets again (run signoff-3: -0.32 ns after repair,
# -1.79 ns after the reroute, one gate left driving 234 fF), and the antenna diodes load them, so rounds
# repeat on the new guides while they gain.
set last_slack -1e30
set antennas_repaired 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -global_routing
  set slack [sta::worst_slack -max]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "global route repair, round %d: setup %.3f ns, tns %.2f ns, %d slew and %d capacitance misses before" \
    $round $slack [sta::total_negative_slack -max] $slew $capacitance]
  if {$slew == 0 && $capacitance == 0 && $slack >= $::env(GROUTE_SETUP_AIM)} {
    break
  }
  if {$round > 1 && $slew == 0 && $capacitance == 0 && $slack <= $last_slack + 0.01} {
    puts "global route repair: no gain in round [expr {$round - 1}], stopped"
    break
  }
  set last_slack $slack

  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  # Repair's buffer chains stay here and the ECO takes them out. In run signoff-8 remove_buffers crashed
  # the router here (signal 11 in its removeNet as the chains' nets were merged), outside the incremental
  # route and inside it alike.
  estimate_parasitics -global_routing
  repair_timing_helper -setup
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  check_placement -verbose

  repair_antennas -iterations 5
  set antennas_repaired 1
  check_placement -verbose
}

if {!$antennas_repaired} {
  repair_antennas -iterations 5
  check_placement -verbose
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
puts "global route repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after"
report_worst_slack -max
report_worst_slack -min
report_tns
