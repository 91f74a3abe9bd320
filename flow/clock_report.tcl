# Mean late arrival over a clock's registers and macro clock pins at one corner, in ns.
proc clock_mean { clock corner } {
    set times [dict values [dict get [clock_sink_arrivals $clock] $corner]]
    return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# Late arrival of every register and macro clock pin of a clock, as {corner {pin ns}}.
proc clock_sink_arrivals { clock } {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        dict for {key time} [::clock_arrival::edges $vertex rise max] {
            lassign $key source corner edge
            if { $source eq $clock } {
                dict set found $corner [get_full_name $pin] [sta::time_sta_ui $time]
            }
        }
    }
    return $found
}

proc report_clock_tree { label } {
    sta::worst_slack_cmd max
    foreach trunk_end [get_pins -quiet clock_trunk_*/X] {
        set vertex [lindex [$trunk_end vertices] 0]
        dict for {key time} [::clock_arrival::edges $vertex rise max] {
            lassign $key source corner edge
            puts "clock tree $label: [get_full_name $trunk_end] [format %.3f [sta::time_sta_ui $time]] ns at $corner"
        }
    }
    foreach clock {clk s_axi_aclk jtag_tck} {
        dict for {corner pins} [clock_sink_arrivals $clock] {
            set times [dict values $pins]
            set latest [tcl::mathfunc::max {*}$times]
            set earliest [tcl::mathfunc::min {*}$times]
            set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
            puts [format "clock tree %s: %s at %s, %d sinks, insertion %.3f, earliest %.3f, mean %.3f, skew %.3f ns" \
                $label $clock $corner [llength $times] $latest $earliest $mean [expr { $latest - $earliest }]]
        }
    }
}

# Hold buffers and delay cells against the standard cell area.
proc report_hold_cells { } {
    set cell_area 0.0
    set hold_area 0.0
    set hold_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if { [$master isBlock] || [string match sg13g2_fill* [$master getName]] } {
            continue
        }
        set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
        set cell_area [expr { $cell_area + $area }]
        if { [string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]] } {
            set hold_area [expr { $hold_area + $area }]
            incr hold_cells
        }
    }
    puts [format "hold cells: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
        $hold_cells $hold_area [expr { 100 * $hold_area / $cell_area }] $cell_area]
}
