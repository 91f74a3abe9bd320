# Timing of the changed database on its own extraction: the whole block, and every path through the
# nets that the change rewired.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set prefix $::env(RESULTS_DIR)/6_1_window_phase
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
        utl::error FLW 1141 "no capacitance unit line in $prefix.typ.spef"
    }
    read_spef -corner $corner $prefix.$corner.spef
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
puts "window phase: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $slew slew and $cap capacitance misses"

# the rewired nets
set file [open $::env(REROUTED)]
set nets [split [string trim [read $file]] \n]
close $file
set worst_setup 1e9
set worst_hold 1e9
foreach name $nets {
    set net [get_nets -quiet $name]
    if { $net eq "" } {
        continue
    }
    foreach {kind corner} {max slow min fast} {
        set path [lindex [find_timing_paths -through $net -path_delay $kind -corner $corner] 0]
        if { $path eq "" } {
            continue
        }
        set slack [get_property $path slack]
        puts [format "window phase: %-32s %s %s %.3f ns to %s" $name $kind $corner $slack [get_full_name [get_property $path endpoint]]]
        if { $kind eq "max" } {
            set worst_setup [expr { min($worst_setup, $slack) }]
        } else {
            set worst_hold [expr { min($worst_hold, $slack) }]
        }
    }
}
puts "window phase: rewired nets setup [format %.3f $worst_setup] ns, hold [format %.3f $worst_hold] ns"
report_check_types -max_slew -max_capacitance -violators
if { $setup < 0 || $hold < 0 || $slew > 0 || $cap > 0 } {
    utl::error FLW 1142 "the changed database misses timing or a design rule"
}
