set insertion_limit 3.0
set skew_limit 0.6
set alignment_limit 0.15
set failures 0
proc fail { message } {
    global failures
    puts "FAIL $message"
    incr failures
}

if { ![file exists $::env(ODB)] } {
    puts "FAIL no database $::env(ODB)"
    exit 1
}
set corner $::env(CORNER)
set macro_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro {512x32 512x16 256x32} {
    read_liberty $lib/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$macro_corner.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# a tree exists only from the clock tree stage on
set tree_cells 0
foreach inst [$block getInsts] {
    if { [string match clkbuf_* [$inst getName]] } {
        incr tree_cells
    }
}
puts "FIGURE clock_tree_cells $tree_cells"
if { $tree_cells == 0 } {
    puts "FAIL $::env(ODB) has no clock tree"
    exit 1
}

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# a routed database is judged on the sign-off's extracted parasitics of this corner, never on estimates
set routed 0
foreach net [$block getNets] {
    if { [$net getSigType] == "CLOCK" && [$net getWire] != "NULL" } {
        set routed 1
        break
    }
}
if { $routed } {
    if { ![info exists ::env(SPEF)] || ![file exists $::env(SPEF)] } {
        puts "FAIL $::env(ODB) is routed, and sign-off's extracted parasitics at $corner are missing"
        exit 1
    }
    read_spef $::env(SPEF)
    puts "FIGURE clock_parasitics extracted"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "FIGURE clock_parasitics placement"
}
report_worst_slack -max > /dev/null

# a register behind an inverted clock takes its rising edge from the clock's falling edge, half a
# period later, so the arrival of the opposite transition is its latency from the rising edge
proc arrival { pin } {
    return [expr { min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
}

# insertion and skew over registers and macro clock pins, late derate included
foreach clock {clk s_axi_aclk jtag_tck} {
    set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
    set names [lmap pin $sinks { get_full_name $pin }]

    # the BIST clock pin of a macro is on its functional clock's tree
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if { [[$inst getMaster] isBlock] && [lsearch -exact $names $name/A_CLK] >= 0 } {
            lappend sinks [get_pins $name/A_BIST_CLK]
        }
    }
    set arrivals [lmap pin $sinks { arrival $pin }]
    if { [llength $arrivals] == 0 } {
        fail "$clock reaches no register"
        continue
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set skew [expr { $latest - $earliest }]
    set order [lsort -real -indices $arrivals]
    puts "$clock at $corner: earliest [get_full_name [lindex $sinks [lindex $order 0]]], latest [get_full_name [lindex $sinks [lindex $order end]]]"
    puts "FIGURE clock_sinks_$clock [llength $sinks]"
    puts "FIGURE clock_insertion_${clock}_ns [format %.3f $latest]"
    puts "FIGURE clock_skew_${clock}_ns [format %.3f $skew]"
    if { $latest > $insertion_limit } {
        fail "$clock insertion [format %.3f $latest] ns with the late derate at $corner, the limit is $insertion_limit ns"
    }
    if { $skew > $skew_limit } {
        fail "$clock skew [format %.3f $skew] ns at $corner, the limit is $skew_limit ns"
    }
}

# The two clocks are timed as related, so the AXI tree must reach the crossing registers within the
# alignment limit of the core tree's arrival there: the mean over every register on a path between them.
set core_pins {}
set axi_pins {}
foreach {from to} {clk s_axi_aclk s_axi_aclk clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        foreach {pin clock} [list $start $from $end $to] {
            foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
                if { $clock eq "clk" } {
                    dict set core_pins [get_full_name $clock_pin] $clock_pin
                } else {
                    dict set axi_pins [get_full_name $clock_pin] $clock_pin
                }
            }
        }
    }
}
if { [dict size $core_pins] == 0 || [dict size $axi_pins] == 0 } {
    fail "no register on a path between clk and s_axi_aclk"
} else {
    set core_times [lmap pin [dict values $core_pins] { arrival $pin }]
    set axi_times [lmap pin [dict values $axi_pins] { arrival $pin }]
    set core_mean [expr { [tcl::mathop::+ {*}$core_times] / [llength $core_times] }]
    set axi_mean [expr { [tcl::mathop::+ {*}$axi_times] / [llength $axi_times] }]
    set gap [expr { $axi_mean - $core_mean }]
    puts "FIGURE crossing_registers_clk [llength $core_times]"
    puts "FIGURE crossing_registers_s_axi_aclk [llength $axi_times]"
    puts "FIGURE crossing_mean_clk_ns [format %.3f $core_mean]"
    puts "FIGURE crossing_mean_s_axi_aclk_ns [format %.3f $axi_mean]"
    puts "FIGURE crossing_axi_late_ns [format %.3f $gap]"
    if { abs($gap) > $alignment_limit } {
        fail "s_axi_aclk reaches the crossing registers [format %.3f $gap] ns after clk at $corner, the limit is $alignment_limit ns either way"
    }
}
if { $failures == 0 } {
    puts "PASS clock insertion, skew and alignment at $corner"
}
exit [expr { $failures > 0 }]
