set insertion_limit 3.0
set skew_limit 0.6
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
set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {512x32 512x16 256x32} {
    read_liberty $lib/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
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
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# extracted parasitics once the clock nets are routed, else estimates from placement
set routed 0
foreach net [$block getNets] {
    if { [$net getSigType] == "CLOCK" && [$net getWire] != "NULL" } {
        set routed 1
        break
    }
}
if { $routed } {
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    puts "FIGURE clock_parasitics extracted"
} else {
    estimate_parasitics -placement
    puts "FIGURE clock_parasitics placement"
}
report_worst_slack -max > /dev/null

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
    # a register behind an inverted clock takes its rising edge from the clock's falling edge, half a
    # period later, so the arrival of the opposite transition is its latency from the rising edge
    set arrivals [lmap pin $sinks { expr { min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) } }]
    if { [llength $arrivals] == 0 } {
        fail "$clock reaches no register"
        continue
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set skew [expr { $latest - $earliest }]
    puts "FIGURE clock_sinks_$clock [llength $sinks]"
    puts "FIGURE clock_insertion_${clock}_ns [format %.3f $latest]"
    puts "FIGURE clock_skew_${clock}_ns [format %.3f $skew]"
    if { $latest > $insertion_limit } {
        fail "$clock insertion [format %.3f $latest] ns with the late derate, the limit is $insertion_limit ns"
    }
    if { $skew > $skew_limit } {
        fail "$clock skew [format %.3f $skew] ns, the limit is $skew_limit ns"
    }
}
if { $failures == 0 } {
    puts "PASS clock insertion and skew"
}
exit [expr { $failures > 0 }]
