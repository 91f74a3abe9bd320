# One extraction of the ECO loop (flow/eco.sh), in an OpenROAD session of its own.
#
# The routed database 5_4_eco_in.odb is extracted with the platform's rules, the slow and fast corners take
# the rules' capacitance spread of 12%, and the timing and design-rule figures on those parasitics, the
# fanout misses among them (flow/fanout_misses.tcl), are written to 5_4_eco_r<round>.figures for the loop
# to judge. The session never writes the database: extraction orders every wire from its driver into long
# paths, and a database with such wires misleads the detailed router (DRT-1010, and non-default-rule wires
# that lose their taper marks), so the repair session reads the SPEF and keeps the router's wires as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_route.sdc
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set prefix $::env(RESULTS_DIR)/5_4_eco_r$::env(ECO_ROUND)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $prefix.typ.spef
foreach {corner unit} {slow 1.12 fast 0.88} {
    set in [open $prefix.typ.spef]
    set out [open $prefix.$corner.spef w]
    set scaled 0
    while { [gets $in line] >= 0 } {
        if { !$scaled && $line eq "*C_UNIT 1 PF" } {
            set line "*C_UNIT $unit PF"
            set scaled 1
        }
        puts $out $line
    }
    close $in
    close $out
    if { !$scaled } {
        utl::error FLW 951 "no capacitance unit line in $prefix.typ.spef"
    }
    read_spef -corner $corner $prefix.$corner.spef
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
source $::env(PROJECT_DIR)/flow/fanout_misses.tcl
set fanout_nets [fanout_misses]
set fanout [llength $fanout_nets]
source $::env(PROJECT_DIR)/flow/clock_trim.tcl
lassign [trim_figures clk] insertion skew
set label "eco round $::env(ECO_ROUND)"
puts "$label: clk insertion [format %.3f $insertion] ns, skew [format %.3f $skew] ns at slow"
puts "$label: setup [format %.3f $setup] ns, tns [format %.2f $setup_tns] ns"
puts "$label: hold [format %.3f $hold] ns, tns [format %.2f $hold_tns] ns"
puts "$label: $slew slew, $cap capacitance and $fanout fanout misses"
foreach miss [lrange $fanout_nets 0 9] {
    lassign $miss net loads
    puts "$label: fanout miss $net, $loads loads for [fanout_limit]"
}
report_checks -path_delay max -group_path_count 3 -format end -corner slow
report_checks -path_delay min -group_path_count 3 -format end -corner fast
report_checks -path_delay max -corner slow -fields {slew cap fanout}
set out [open $prefix.figures w]
puts $out "setup [format %.4f $setup]"
puts $out "setup_tns [format %.3f $setup_tns]"
puts $out "hold [format %.4f $hold]"
puts $out "hold_tns [format %.3f $hold_tns]"
puts $out "slew $slew"
puts $out "cap $cap"
puts $out "fanout $fanout"
puts $out "skew [format %.4f $skew]"
close $out
