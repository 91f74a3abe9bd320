# Useful skew for the ECO stage (flow/eco.tcl): a register that misses setup as the capture, whose clock
# arrives early, takes a delay in front of its own clock pin.
#
# In the first build of release 1.6's RTL at eight threads, bank 4's write-back crossed its macro to the
# data-in registers in the channel, whose clock arrived at 2.20 ns against 2.44 ns at the capture register
# that launches it (slow, extracted), and sizing and wire buffers left -0.15 ns. A capture register gets
# sg13g2_buf_1 cells in front of its clock pin, one at a time and at most three, while its setup slack is
# under the target, and only while its clock stays ECO_SKEW_GUARD (0.02 ns) before the latest sink of its
# clock, so that the skew does not grow; every path that the register launches keeps the target, and no
# input of the register misses hold, since the hold repair that follows restores its margin. A buffer that
# breaks a condition, or gains nothing, is taken out again (trim_undo, flow/clock_trim.tcl).
proc useful_skew_sinks { clock } {
    return [all_registers -clock [get_clocks $clock] -clock_pins]
}

proc useful_skew_arrival { pin } {
    return [expr { min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
}

# worst setup slack of the paths that start at the register, or 1e9 for none
proc useful_skew_launch_slack { cell } {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -from $cell -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr { min($worst, [get_property $path slack]) }]
    }
    return $worst
}

proc useful_skew_pin_slack { pin min_max } {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $min_max -to $pin -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr { min($worst, [get_property $path slack]) }]
    }
    return $worst
}

proc delay_early_captures { clock target } {
    set guard [expr { [info exists ::env(ECO_SKEW_GUARD)] ? $::env(ECO_SKEW_GUARD) : 0.02 }]
    set latest [tcl::mathfunc::max {*}[lmap pin [useful_skew_sinks $clock] { useful_skew_arrival $pin }]]
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
        set endpoint [get_property $path endpoint]
        set cell [get_cells -of_objects $endpoint]
        set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        if { [llength $clock_pin] != 1 } {
            continue
        }
        dict set endpoints [get_full_name $endpoint] [list $endpoint $cell $clock_pin]
    }
    set delayed 0
    set buffers 0
    dict for {name entry} $endpoints {
        lassign $entry endpoint cell clock_pin
        set added 0
        while { $added < 3 } {
            set before [useful_skew_pin_slack $endpoint max]
            if { $before >= $target } {
                break
            }
            set arrival [useful_skew_arrival $clock_pin]
            lassign [[sta::sta_to_db_inst $cell] getLocation] x y
            set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $clock_pin \
                -location [list [expr { $x / 1e3 }] [expr { $y / 1e3 }]] -buffer_name clkbuf_skew_ -net_name clknet_skew_]
            set db_buffer [sta::sta_to_db_inst $buffer]
            [[$db_buffer findITerm X] getNet] setSigType CLOCK
            set step [expr { [useful_skew_arrival $clock_pin] - $arrival }]
            set after [useful_skew_pin_slack $endpoint max]
            set hold [useful_skew_pin_slack $cell min]
            set launch [useful_skew_launch_slack $cell]
            set now [useful_skew_arrival $clock_pin]
            if { $now > $latest - $guard || $launch < $target || $hold < 0 || $after <= $before } {
                puts [format "eco: useful skew on %s stops: clock %.3f ns (latest %.3f), launch slack %.3f, hold %.3f, setup %.3f to %.3f ns" \
                    $name $now $latest $launch $hold $before $after]
                trim_undo [list [list $db_buffer [[$db_buffer findITerm A] getNet] [[$db_buffer findITerm X] getNet]]]
                break
            }
            incr added
        }
        if { $added > 0 } {
            incr delayed
            incr buffers $added
            puts [format "eco: useful skew on %s, %d buffers, setup %.3f ns" $name $added [useful_skew_pin_slack $endpoint max]]
        }
    }
    puts "eco: useful skew, $buffers buffers in front of $delayed capture registers of $clock"
}
