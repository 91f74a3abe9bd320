# Clock gates: the nets that they drive get trees of their own, and each gate then hangs on the level of
# the core tree that brings its registers closest to the ungated registers' mean arrival.

proc clock_gate_insts { } {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
            lappend gates $inst
        }
    }
    return $gates
}

# 1 if a clock gate drives the clock tree above a tree buffer
proc behind_clock_gate { inst } {
    set iterm [$inst findITerm A]
    for { set depth 0 } { $depth < 64 && $iterm != "NULL" } { incr depth } {
        set net [$iterm getNet]
        if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
            return 0
        }
        set source ""
        foreach candidate [$net getITerms] {
            if { [$candidate isOutputSignal] } {
                set source [$candidate getInst]
            }
        }
        if { $source == "" } {
            return 0
        }
        if { [[$source getMaster] getName] eq "sg13g2_slgcp_1" } {
            return 1
        }
        set iterm [$source findITerm A]
    }
    return 0
}

# Every macro clock pin must be reached from a clock port through buffers and inverters only. A macro
# behind a clock gate stops when its registers stop, which the design does not allow (MBIST and the
# ring run with the gate closed), and equivalence then fails on the routed netlist.
proc check_macro_clocks { } {
    set gated {}
    set pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        if { ![[$inst getMaster] isBlock] } {
            continue
        }
        foreach iterm [$inst getITerms] {
            if { ![string match *_CLK [[$iterm getMTerm] getName]] } {
                continue
            }
            incr pins
            set net [$iterm getNet]
            set path {}
            for { set depth 0 } { $depth < 64 } { incr depth } {
                if { $net == "NULL" } {
                    utl::error FLW 961 "[$inst getName]/[[$iterm getMTerm] getName] has no clock"
                }
                if { [llength [$net getBTerms]] > 0 } {
                    break
                }
                set source ""
                foreach candidate [$net getITerms] {
                    if { [$candidate isOutputSignal] } {
                        set source [$candidate getInst]
                    }
                }
                if { $source == "" } {
                    utl::error FLW 962 "clock net [$net getName] of [$inst getName] has no driver"
                }
                set master [[$source getMaster] getName]
                lappend path [$source getName]
                if { $master eq "sg13g2_slgcp_1" } {
                    lappend gated "[$inst getName]/[[$iterm getMTerm] getName] through [$source getName]"
                    break
                }
                if { ![regexp {^sg13g2_(buf|inv)_} $master] } {
                    utl::error FLW 963 "clock of [$inst getName] passes $master [$source getName]"
                }
                set net [[$source findITerm A] getNet]
            }
            if { $depth == 64 } {
                utl::error FLW 964 "clock of [$inst getName] passes more than 64 cells"
            }
        }
    }
    if { $pins == 0 } {
        utl::error FLW 965 "no macro clock pin found"
    }
    if { [llength $gated] > 0 } {
        utl::error FLW 960 "[llength $gated] macro clock pins behind a clock gate: [join $gated {, }]"
    }
    puts "clock tree: $pins macro clock pins, none behind a clock gate"
}

proc gated_clock_nets { } {
    return [lmap gate [clock_gate_insts] { [[$gate findITerm GCLK] getNet] getName }]
}

# Timing objects: names of escaped instances differ between the database and the timing graph,
# so everything below walks the timing graph's own objects and turns to the database only to
# reconnect a pin.
proc sta_gate_cells { } {
    set gates {}
    foreach cell [get_cells *] {
        if { [get_property $cell ref_name] eq "sg13g2_slgcp_1" || [string match channel_clock_feed_* [get_full_name $cell]] } {
            lappend gates $cell
        }
    }
    return $gates
}

proc sta_cell_pin { cell direction } {
    return [lindex [get_pins -of_objects $cell -filter "direction == $direction"] 0]
}

# Register clock pins below a clock gate's output, through the tree's buffers, by full name.
proc sta_clock_sinks { pin } {
    set sinks {}
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] == 0 } {
        return {}
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if { [string match sg13g2_buf_* [get_property $cell ref_name]] } {
            # the tree builder's dummy loads drive nothing
            lappend sinks {*}[sta_clock_sinks [sta_cell_pin $cell output]]
        } else {
            lappend sinks [get_full_name $load]
        }
    }
    return $sinks
}

# Late arrival of clk at a pin, in ns, as {corner ns}.
proc clock_pin_arrival { pin } {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        lassign $key source corner edge
        if { $source eq "clk" } {
            dict set found $corner [sta::time_sta_ui $time]
        }
    }
    return $found
}

proc mean_of { arrivals pins corner } {
    set total 0.0
    foreach pin $pins {
        set total [expr { $total + [dict get $arrivals $corner $pin] }]
    }
    return [expr { $total / [llength $pins] }]
}

proc balance_clock_gates { } {
    set arrivals [clock_sink_arrivals clk]
    set gated {}
    foreach gate [sta_gate_cells] {
        set sinks {}
        foreach pin [sta_clock_sinks [sta_cell_pin $gate output]] {
            if { [dict exists $arrivals slow $pin] } {
                lappend sinks $pin
            }
        }
        dict set gated [get_full_name $gate] $sinks
    }
    set all_gated {}
    foreach sinks [dict values $gated] {
        foreach pin $sinks {
            dict set all_gated $pin 1
        }
    }
    set free {}
    foreach pin [dict keys [dict get $arrivals slow]] {
        if { ![dict exists $all_gated $pin] } {
            lappend free $pin
        }
    }
    foreach gate [sta_gate_cells] {
        set name [get_full_name $gate]
        set sinks [dict get $gated $name]
        set gaps {}
        foreach corner {slow fast} {
            dict set gaps $corner [expr { [mean_of $arrivals $sinks $corner] - [mean_of $arrivals $free $corner] }]
        }
        set clock_pin [get_pins -quiet -of_objects $gate -filter "direction == input && lib_pin_name == CLK"]
        if { [llength $clock_pin] == 0 } {
            set clock_pin [get_pins -of_objects $gate -filter "direction == input && lib_pin_name == A"]
        }
        set at_gate [clock_pin_arrival $clock_pin]
        # candidate nets from the gate's own up to the tree's root, short of the trunk
        set candidates {}
        set load_pin $clock_pin
        set net [get_nets -of_objects $clock_pin]
        while { 1 } {
            set arrival [clock_pin_arrival $load_pin]
            set shift {}
            foreach corner {slow fast} {
                dict set shift $corner [expr { [dict get $at_gate $corner] - [dict get $arrival $corner] }]
            }
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            lappend candidates [list $net $shift $loads]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if { [llength $driver] != 1 } {
                break
            }
            set cell [get_cells -of_objects $driver]
            if { [string match clock_trunk_* [get_full_name $cell]] || ![string match sg13g2_buf_* [get_property $cell ref_name]] } {
                break
            }
            set load_pin [sta_cell_pin $cell input]
            set net [get_nets -of_objects $load_pin]
        }
        set best [lindex $candidates 0]
        set best_worst 1e9
        foreach candidate $candidates {
            lassign $candidate net shift loads
            if { $candidate ne [lindex $candidates 0] && $loads >= 8 } {
                continue
            }
            set worst [expr { max(abs([dict get $gaps slow] - [dict get $shift slow]),
                                  abs([dict get $gaps fast] - [dict get $shift fast])) }]
            if { $worst < $best_worst } {
                set best_worst $worst
                set best $candidate
            }
        }
        lassign $best net shift
        if { $best ne [lindex $candidates 0] } {
            set iterm [sta::sta_to_db_pin $clock_pin]
            $iterm disconnect
            $iterm connect [sta::sta_to_db_net $net]
        }
        puts [format "clock gate %s: %d registers %.3f ns slow and %.3f ns fast after the ungated mean; moved %.3f ns up to %s" \
            $name [llength $sinks] [dict get $gaps slow] [dict get $gaps fast] [dict get $shift slow] [get_full_name $net]]
    }
    estimate_parasitics -placement
    set arrivals [clock_sink_arrivals clk]
    dict for {name sinks} $gated {
        puts [format "clock gate %s: now %.3f ns slow and %.3f ns fast after the ungated mean" $name \
            [expr { [mean_of $arrivals $sinks slow] - [mean_of $arrivals $free slow] }] \
            [expr { [mean_of $arrivals $sinks fast] - [mean_of $arrivals $free fast] }]]
    }
}
