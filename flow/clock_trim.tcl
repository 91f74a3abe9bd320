# Clock skew trim on the routed clock, for the ECO stage (flow/eco.tcl) and its extraction (flow/eco_extract.tcl).
#
# The clock stage balances the tree on the placement estimate and on the global route, and the routed and
# extracted tree still differs: in run signoff-8 clk read 2.751 ns of insertion and 0.803 ns of skew at slow
# on extracted parasitics, with the channelizer accumulators' gated tree 0.25 ns ahead of the rest (1.95 to
# 2.13 ns) and lane 2's gated tree 0.3 ns behind (2.64 to 2.75 ns). On the extraction that the ECO stage
# reads, this step delays every branch whose sinks arrive earlier than the latest sink less the aim: one
# buffer at a time at the input of the highest tree cell whose whole subtree may take the delay without
# passing the latest sink, or in front of a single clock pin where no branch may. It measures, as the
# project's clock check does, the late arrival with the derates at slow over every register's clock pin and
# each macro's BIST clock pin, and it never makes the latest sink later. A round whose skew is no better is
# taken back, and the rounds end.

# the sinks of a clock: registers' clock pins, and the BIST clock pin of each macro on the clock's tree
proc trim_sink_pins { clock } {
    set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
    set names [lmap pin $sinks { get_full_name $pin }]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if { [[$inst getMaster] isBlock] && [lsearch -exact $names $name/A_CLK] >= 0 } {
            lappend sinks [get_pins $name/A_BIST_CLK]
        }
    }
    return $sinks
}

# late arrival of a clock pin with the derates; behind an inverted clock the opposite transition
proc trim_arrival { pin } {
    return [expr { min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
}

# {insertion skew} of a clock at the slowest corner loaded
proc trim_figures { clock } {
    set arrivals [lmap pin [trim_sink_pins $clock] { trim_arrival $pin }]
    if { [llength $arrivals] == 0 } {
        utl::error FLW 971 "$clock reaches no register"
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    return [list $latest [expr { $latest - [tcl::mathfunc::min {*}$arrivals] }]]
}

# The tree cell that drives a clock pin, as {cell input_pin}, or {} where the driver is not a buffer, an
# inverter or a clock gate (the clock port, or a cell that the tree does not pass).
proc trim_parent { pin } {
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] != 1 } {
        return {}
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
        return {}
    }
    set key [get_full_name $driver]
    if { [dict exists $::trim_parents $key] } {
        return [dict get $::trim_parents $key]
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if { [string match sg13g2_buf_* $ref] || [string match sg13g2_inv_* $ref] } {
        set input_name A
    } elseif { $ref in {sg13g2_slgcp_1 sg13g2_lgcp_1} } {
        set input_name CLK
    } else {
        dict set ::trim_parents $key {}
        return {}
    }
    set parent {}
    foreach candidate [get_pins -of_objects $cell] {
        if { [get_property $candidate lib_pin_name] eq $input_name } {
            set parent [list [get_full_name $cell] $candidate]
        }
    }
    dict set ::trim_parents $key $parent
    return $parent
}

# One round: the tree cells above each early sink, nearest first, give the branches that may take a delay.
# Returns the buffers inserted, as {buffer input_net output_net}.
# With by_database set, the buffers go in through the database alone, which the clock stage needs: there
# insert_buffer on the global route's estimate stops with EST-0104.
proc trim_round { clock latest aim guard step round { by_database 0 } } {
    set sinks [trim_sink_pins $clock]
    set arrival {}
    foreach pin $sinks {
        dict set arrival [get_full_name $pin] [trim_arrival $pin]
    }
    set low [expr { $latest - $aim }]
    set high [expr { $latest - $guard }]

    # ancestors of each sink, and the earliest and latest sink below each tree cell
    set chains {}
    set span {}
    set below {}
    set ::trim_parents {}
    set inputs {}
    set pins {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        dict set pins $name $pin
        set time [dict get $arrival $name]
        set chain {}
        set at $pin
        while { [llength [set parent [trim_parent $at]]] == 2 } {
            lassign $parent cell input
            lappend chain $cell
            dict set inputs $cell $input
            if { [dict exists $span $cell] } {
                lassign [dict get $span $cell] earliest last
                dict set span $cell [list [expr { min($earliest, $time) }] [expr { max($last, $time) }]]
            } else {
                dict set span $cell [list $time $time]
            }
            dict lappend below $cell $name
            set at $input
        }
        dict set chains $name $chain
    }

    # earliest sinks first, each with the highest branch above it that may take the delay and holds no
    # sink that an earlier choice already delays
    set covered {}
    set chosen {}
    foreach {name time} [lsort -real -stride 2 -index 1 $arrival] {
        if { $time >= $low } {
            break
        }
        if { [dict exists $covered $name] } {
            continue
        }
        set best ""
        set best_sinks [list $name]
        if { $time + $step <= $high } {
            set best [list pin $name]
        }
        foreach cell [dict get $chains $name] {
            lassign [dict get $span $cell] earliest last
            if { $last + $step > $high || $last > $low + $::trim_tolerance } {
                break
            }
            set cell_sinks [dict get $below $cell]
            set free 1
            foreach sink $cell_sinks {
                if { [dict exists $covered $sink] } {
                    set free 0
                    break
                }
            }
            if { !$free } {
                break
            }
            set best [list cell $cell]
            set best_sinks $cell_sinks
        }
        if { $best eq "" } {
            continue
        }
        foreach sink $best_sinks {
            dict set covered $sink 1
        }
        lappend chosen $best
    }

    # one buffer in front of each chosen input, beside it
    set inserted {}
    set index 0
    foreach choice $chosen {
        lassign $choice kind name
        set load [expr { $kind eq "pin" ? [dict get $pins $name] : [dict get $inputs $name] }]
        set iterm [sta::sta_to_db_pin $load]
        set input_net [$iterm getNet]
        lassign [[$iterm getInst] getLocation] x y
        if { $by_database } {
            set block [ord::get_db_block]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trim_cell] clkbuf_trim_${round}_$index]
            set output_net [odb::dbNet_create $block clknet_trim_${round}_$index]
            [$buffer findITerm A] connect $input_net
            [$buffer findITerm X] connect $output_net
            $iterm disconnect
            $iterm connect $output_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        } else {
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::trim_cell -load_pins $load \
                -location [list [expr { $x / 1e3 }] [expr { $y / 1e3 }]] -buffer_name clkbuf_trim_${round}_ -net_name clknet_trim_${round}_]]
            set output_net [[$buffer findITerm X] getNet]
        }
        $output_net setSigType CLOCK
        lappend inserted [list $buffer $input_net $output_net]
        incr index
    }
    puts [format "clock trim round %d: %s latest %.3f ns, earliest %.3f ns; %d buffers in front of %d cells and %d clock pins" \
        $round $clock $latest [tcl::mathfunc::min {*}[dict values $arrival]] [llength $inserted] \
        [llength [lsearch -all -index 0 $chosen cell]] [llength [lsearch -all -index 0 $chosen pin]]]
    return $inserted
}

# a round's buffers taken out: their loads go back to the net in front of them
proc trim_undo { inserted } {
    foreach entry [lreverse $inserted] {
        lassign $entry buffer input_net output_net
        foreach iterm [$output_net getITerms] {
            if { [$iterm getInst] ne $buffer } {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
    }
}

# Rounds while the skew improves. Each buffer adds at most step ns, which the latest sink less the guard
# must still allow; a round that makes the skew no better, or the latest sink later, is taken back.
proc trim_clock_skew { clock aim guard step rounds } {
    set ::trim_cell sg13g2_buf_1
    set ::trim_tolerance 0.05
    lassign [trim_figures $clock] insertion skew
    set start_insertion $insertion
    puts [format "clock trim: %s at the start %.3f ns insertion, %.3f ns skew; aim %.3f ns" $clock $insertion $skew $aim]
    set total 0
    for { set round 1 } { $round <= $rounds && $skew > $aim } { incr round } {
        set inserted [trim_round $clock $start_insertion $aim $guard $step $round]
        if { [llength $inserted] == 0 } {
            break
        }
        lassign [trim_figures $clock] new_insertion new_skew
        if { $new_skew >= $skew - 0.001 || $new_insertion > $insertion + 0.001 } {
            puts [format "clock trim round %d: %.3f ns insertion, %.3f ns skew, no gain: taken back" $round $new_insertion $new_skew]
            trim_undo $inserted
            break
        }
        set skew $new_skew
        set insertion $new_insertion
        incr total [llength $inserted]
        puts [format "clock trim round %d: %.3f ns insertion, %.3f ns skew" $round $insertion $skew]
    }
    puts [format "clock trim: %s at the end %.3f ns insertion, %.3f ns skew, %d buffers" $clock $insertion $skew $total]
    return $total
}
