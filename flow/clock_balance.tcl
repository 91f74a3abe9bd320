# The tree builder balances on the placement estimate, which does not see the detours that clock nets make
# round the macros. These procs route globally, read every clock pin on the routed clock nets, and hang
# the branches that the route makes late or early on other nets of their own tree.

# the specification's 3.0 and 0.6 ns, less the global route's excess over extraction
set ::balance_insertion_aim 2.85
set ::balance_skew_aim 0.50
set ::balance_guard 0.03
# The tree stage's route reads the late gated branches up to 0.1 ns earlier against the rest than the
# extraction does, so the trim on it aims that far under the aim of the routed clock.
set ::balance_trim_aim 0.45

proc route_clock_nets { } {
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -congestion_iterations 30
}

# insertion, skew and mean of every clock at both corners, as {clock {corner {insertion skew mean}}}
proc clock_figures { } {
    set figures {}
    foreach clock {clk s_axi_aclk jtag_tck} {
        dict for {corner pins} [clock_sink_arrivals $clock] {
            set times [dict values $pins]
            set latest [tcl::mathfunc::max {*}$times]
            set earliest [tcl::mathfunc::min {*}$times]
            set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
            dict set figures $clock $corner [list $latest [expr { $latest - $earliest }] $mean]
        }
    }
    return $figures
}

proc report_clock_balance { label estimate route } {
    puts "clock balance $label: clock       corner  estimate insertion / skew   global route insertion / skew"
    foreach clock {clk s_axi_aclk jtag_tck} {
        foreach corner {slow fast} {
            lassign [dict get $estimate $clock $corner] estimate_insertion estimate_skew
            lassign [dict get $route $clock $corner] route_insertion route_skew
            puts [format "clock balance %s: %-11s %-7s %8.3f / %.3f %25.3f / %.3f" $label $clock $corner \
                $estimate_insertion $estimate_skew $route_insertion $route_skew]
        }
    }
}

proc late_arrival { pin clock } {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        lassign $key source corner edge
        if { $source eq $clock } {
            dict set found $corner [sta::time_sta_ui $time]
        }
    }
    return $found
}

proc pin_center { pin } {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2e3 }] [expr { ([$box yMin] + [$box yMax]) / 2e3 }]]
}

# The tree below a clock port, through buffers and clock gates. Each net records its driver, its loads and
# its domain, which is the clock or the clock gate above it; a branch may only move within its domain.
# Each load pin records its net, its arrivals, its place and, for a buffer, the net that it drives.
proc walk_tree { net domain clock } {
    set name [get_full_name $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_cell [expr { [llength $driver] == 1 ? [get_full_name [get_cells -of_objects $driver]] : "" }]
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -quiet -of_objects $load]
        if { [llength $cell] == 0 } {
            continue
        }
        set pin_name [get_full_name $load]
        lappend loads $pin_name
        set arrival [late_arrival $load $clock]
        dict set ::tree_pins $pin_name [dict create net $name pin $load cell [get_full_name $cell] \
            arrival $arrival place [pin_center $load] drives ""]
        set ref [get_property $cell ref_name]
        if { ![string match sg13g2_buf_* $ref] && $ref ne "sg13g2_slgcp_1" } {
            if { [dict exists $arrival slow] } {
                dict set ::tree_pins $pin_name sink 1
            }
            continue
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set next [get_nets -quiet -of_objects $output]
        if { [llength $next] == 0 || $next eq "NULL" } {
            continue
        }
        dict set ::tree_pins $pin_name drives [get_full_name $next]
        dict set ::tree_pins $pin_name output [late_arrival $output $clock]
        walk_tree $next [expr { $ref eq "sg13g2_slgcp_1" || [string match channel_clock_feed_* [get_full_name $cell]] ? [get_full_name $cell] : $domain }] $clock
    }
    dict set ::tree_nets $name [dict create driver $driver_cell domain $domain loads $loads clock $clock]
}

# earliest and latest sink arrival at slow below a load pin
proc subtree_span { pin_name } {
    set info [dict get $::tree_pins $pin_name]
    if { [dict exists $info sink] } {
        set time [dict get $info arrival slow]
        return [list $time $time]
    }
    set net [dict get $info drives]
    if { $net eq "" } {
        return {}
    }
    if { [dict exists $::tree_spans $net] } {
        return [dict get $::tree_spans $net]
    }
    set earliest 1e9
    set latest -1e9
    foreach load [dict get $::tree_nets $net loads] {
        set span [subtree_span $load]
        if { $span ne "" } {
            set earliest [expr { min($earliest, [lindex $span 0]) }]
            set latest [expr { max($latest, [lindex $span 1]) }]
        }
    }
    set span [expr { $latest < 0 ? {} : [list $earliest $latest] }]
    dict set ::tree_spans $net $span
    return $span
}

proc read_trees { } {
    set ::tree_nets {}
    set ::tree_pins {}
    set ::tree_spans {}
    sta::worst_slack_cmd max
    foreach clock {clk s_axi_aclk jtag_tck} {
        walk_tree [get_nets $clock] $clock $clock
    }
}

# nets below a load pin, as {net 1}
proc nets_below { pin_name } {
    set next [dict get $::tree_pins $pin_name drives]
    if { $next eq "" } {
        return {}
    }
    set nets [dict create $next 1]
    foreach load [dict get $::tree_nets $next loads] {
        set nets [dict merge $nets [nets_below $load]]
    }
    return $nets
}

# Nets that may take another load: tree buffers' outputs below the trunk, with room under the fanout limit
# of eight. Macro nets and the AXI delay chain are left alone.
proc open_nets { } {
    set open {}
    dict for {net info} $::tree_nets {
        set driver [dict get $info driver]
        if { ![string match clkbuf_* $driver] || [string match clkbuf_macro_* $driver] } {
            continue
        }
        if { [llength [dict get $info loads]] < 8 } {
            dict set open $net [dict get $info domain]
        }
    }
    return $open
}

# Candidate pins to move for one late or early sink: the sink and each buffer above it whose whole subtree
# fits into the window, highest first, up to the domain's root.
proc move_chain { sink window } {
    set chain [list $sink]
    set pin $sink
    while { 1 } {
        set net [dict get $::tree_pins $pin net]
        set driver [dict get $::tree_nets $net driver]
        if { ![string match clkbuf_* $driver] } {
            break
        }
        set input [dict get $::tree_inputs $driver]
        set span [subtree_span $input]
        if { $span eq "" || [lindex $span 1] - [lindex $span 0] > $window } {
            break
        }
        set chain [linsert $chain 0 $input]
        set pin $input
    }
    return $chain
}

# One round: each sink outside the window moves, with the highest branch above it that fits, to the open
# net of its domain nearest to it that brings the branch into the window. A branch with no such net has its
# driver sized up once when late.
proc balance_round { round } {
    set high [expr { $::balance_insertion_aim - $::balance_guard }]
    set low [expr { $::balance_insertion_aim - $::balance_skew_aim + $::balance_guard }]
    set reach 150.0
    set ::tree_inputs {}
    set delays {}
    dict for {name info} $::tree_pins {
        if { [dict get $info drives] ne "" } {
            dict set ::tree_inputs [dict get $info cell] $name
            if { [dict exists $info output slow] && [dict exists $info arrival slow] } {
                lappend delays [expr { [dict get $info output slow] - [dict get $info arrival slow] }]
            }
        }
    }
    set ::buffer_delay [lindex [lsort -real $delays] [expr { [llength $delays] / 2 }]]
    set open [open_nets]
    set moves {}
    set sized {}
    set covered {}
    set outside {}
    dict for {name info} $::tree_pins {
        if { [dict exists $info sink] && [dict get $::tree_nets [dict get $info net] clock] eq "clk" } {
            set time [dict get $info arrival slow]
            if { $time > $high || $time < $low } {
                lappend outside [list $time $name]
            }
        }
    }
    foreach entry [lsort -real -decreasing -index 0 $outside] {
        lassign $entry time sink
        if { [dict exists $covered $sink] } {
            continue
        }
        set moved 0
        foreach pin [move_chain $sink [expr { $high - $low }]] {
            lassign [subtree_span $pin] earliest latest
            set least [expr { $latest - $high }]
            set most [expr { $earliest - $low }]
            set ideal [expr { ($least + $most) / 2 }]
            set info [dict get $::tree_pins $pin]
            set domain [dict get $::tree_nets [dict get $info net] domain]
            set is_buffer [expr { [dict get $info drives] ne "" }]
            set old [dict get $info [expr { $is_buffer ? "output" : "arrival" }] slow]
            lassign [dict get $info place] x y
            set best ""
            set best_cost 1e9
            set inside [nets_below $pin]
            dict for {net net_domain} $open {
                if { $net_domain ne $domain || $net eq [dict get $info net] || [dict exists $inside $net] } {
                    continue
                }
                foreach load [dict get $::tree_nets $net loads] {
                    set load_info [dict get $::tree_pins $load]
                    if { ![dict exists $load_info arrival slow] } {
                        continue
                    }
                    lassign [dict get $load_info place] load_x load_y
                    set distance [expr { abs($load_x - $x) + abs($load_y - $y) }]
                    if { $distance > $reach } {
                        continue
                    }
                    # A buffer moved off a detour also loses the slow input slew that it had there, so a
                    # buffer is compared with a buffer at its output. New wire costs about 0.4 ps a micron.
                    if { $is_buffer } {
                        if { [dict get $load_info drives] ne "" } {
                            set new [dict get $load_info output slow]
                        } else {
                            set new [expr { [dict get $load_info arrival slow] + $::buffer_delay }]
                        }
                    } else {
                        set new [dict get $load_info arrival slow]
                    }
                    set shift [expr { $old - $new - 4e-4 * $distance }]
                    if { $shift < $least || $shift > $most } {
                        continue
                    }
                    set cost [expr { abs($shift - $ideal) + 1e-4 * $distance }]
                    if { $cost < $best_cost } {
                        set best_cost $cost
                        set best $net
                    }
                }
            }
            if { $best ne "" } {
                lappend moves [list $pin $best]
                set loads [dict get $::tree_nets $best loads]
                lappend loads $pin
                dict set ::tree_nets $best loads $loads
                if { [llength $loads] >= 8 } {
                    dict unset open $best
                }
                foreach covered_sink [sinks_below $pin] {
                    dict set covered $covered_sink 1
                }
                set moved 1
                break
            }
        }
        # a stronger leaf buffer only where all its sinks are late, or its early ones get earlier still
        set net [dict get $::tree_pins $sink net]
        set driver [dict get $::tree_nets $net driver]
        if { !$moved && $time > $high && [string match clkbuf_* $driver] && ![dict exists $sized $driver]
             && [lindex [subtree_span [dict get $::tree_inputs $driver]] 0] > $high - $::balance_skew_aim / 2 } {
            dict set sized $driver 1
        }
    }

    set ::round_changes {}
    foreach move $moves {
        lassign $move pin net
        set iterm [sta::sta_to_db_pin [dict get $::tree_pins $pin pin]]
        lappend ::round_changes [list pin $iterm [$iterm getNet]]
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net [get_nets $net]]
    }
    set upsized 0
    set strong [[ord::get_db] findMaster sg13g2_buf_16]
    foreach driver [dict keys $sized] {
        set inst [sta::sta_to_db_inst [get_cells $driver]]
        if { [[$inst getMaster] getName] eq "sg13g2_buf_8" } {
            lappend ::round_changes [list master $inst [$inst getMaster]]
            $inst swapMaster $strong
            incr upsized
        }
    }
    puts "clock balance, round $round: [llength $outside] clk sinks outside [format %.3f $low] to [format %.3f $high] ns at slow, [llength $moves] branches moved, $upsized buffers sized up"
    return [expr { [llength $moves] + $upsized }]
}

proc sinks_below { pin_name } {
    set info [dict get $::tree_pins $pin_name]
    if { [dict exists $info sink] } {
        return [list $pin_name]
    }
    set net [dict get $info drives]
    if { $net eq "" } {
        return {}
    }
    set sinks {}
    foreach load [dict get $::tree_nets $net loads] {
        lappend sinks {*}[sinks_below $load]
    }
    return $sinks
}

# excess of the clk tree over the aims at slow, the worse of insertion and skew
proc balance_excess { figures } {
    lassign [dict get $figures clk slow] insertion skew
    return [expr { max($insertion - $::balance_insertion_aim, $skew - $::balance_skew_aim) }]
}

# The AXI tree's delay chain was sized on the estimate. On the route it is lengthened or shortened until its
# registers see s_axi_aclk closest to the clk registers' mean at both corners.
proc align_axi_clock { figures } {
    set block [ord::get_db_block]
    set chain {}
    set net [[$block findBTerm s_axi_aclk] getNet]
    while { 1 } {
        set next ""
        foreach iterm [$net getITerms] {
            if { [$iterm isInputSignal] && [string match axi_clock_delay_* [[$iterm getInst] getName]] } {
                set next [$iterm getInst]
            }
        }
        if { $next eq "" } {
            break
        }
        lappend chain $next
        set net [[$next findITerm X] getNet]
    }
    if { [llength $chain] == 0 } {
        utl::error FLW 983 "no delay chain at the s_axi_aclk root"
    }
    set sample [lindex $chain 0]
    set input [late_arrival [get_pins [$sample getName]/A] s_axi_aclk]
    set output [late_arrival [get_pins [$sample getName]/X] s_axi_aclk]
    set gaps {}
    set stages {}
    foreach corner {slow fast} {
        dict set gaps $corner [expr { [lindex [dict get $figures clk $corner] 2] - [lindex [dict get $figures s_axi_aclk $corner] 2] }]
        dict set stages $corner [expr { [dict get $output $corner] - [dict get $input $corner] }]
    }
    set count 0
    set best [expr { max(abs([dict get $gaps slow]), abs([dict get $gaps fast])) }]
    for { set more [expr { 1 - [llength $chain] }] } { $more <= 20 } { incr more } {
        set worst [expr { max(abs([dict get $gaps slow] - $more * [dict get $stages slow]),
                              abs([dict get $gaps fast] - $more * [dict get $stages fast])) }]
        if { $worst < $best - 0.005 } {
            set best $worst
            set count $more
        }
    }
    puts [format "clock balance: s_axi_aclk %.3f ns slow and %.3f ns fast before the clk mean on the route, %d buffers, %+d" \
        [dict get $gaps slow] [dict get $gaps fast] [llength $chain] $count]
    if { $count == 0 } {
        return 0
    }
    # The buffers change through the database alone: insert_buffer and remove_buffers on the global
    # route's estimate stop with EST-0104.
    global_route -start_incremental
    set block [ord::get_db_block]
    if { $count < 0 } {
        foreach inst [lrange $chain end-[expr { -$count - 1 }] end] {
            set input_net [[$inst findITerm A] getNet]
            set output_net [[$inst findITerm X] getNet]
            foreach iterm [$output_net getITerms] {
                if { [$iterm isInputSignal] } {
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
        }
    } else {
        set port_net [[$block findBTerm s_axi_aclk] getNet]
        lassign [[lindex $chain 0] getLocation] x y
        for { set index 0 } { $index < $count } { incr index } {
            # The buffer and the net that it drives take names of their own: a net named like an instance
            # fails the sign-off's netlist check, and the SPEF reader takes its nodes for the instance's pins.
            set index_name [expr { [llength $chain] + $index }]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] axi_clock_delay_$index_name]
            set output_net [odb::dbNet_create $block axi_clock_delay_net_$index_name]
            $output_net setSigType CLOCK
            foreach iterm [$port_net getITerms] {
                if { [$iterm isInputSignal] } {
                    $iterm disconnect
                    $iterm connect $output_net
                }
            }
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm X] connect $output_net
            $buffer setLocation [expr { $x + 3000 * ($index + 1) }] $y
            $buffer setPlacementStatus PLACED
        }
    }
    global_connect
    detailed_placement
    global_route -end_incremental
    return 1
}

# tree as built
estimate_parasitics -placement
set estimate [clock_figures]
set balance_start [clock milliseconds]
route_clock_nets
estimate_parasitics -global_routing
set figures [clock_figures]
report_clock_balance "before" $estimate $figures

# the last round's moves and sizes taken back
proc undo_round { } {
    global_route -start_incremental
    foreach change [lreverse $::round_changes] {
        lassign $change kind object old
        if { $kind eq "pin" } {
            $object disconnect
            $object connect $old
        } else {
            $object swapMaster $old
        }
    }
    detailed_placement
    global_route -end_incremental
}

# Rounds go on while they gain. Rerouting a round's nets moves the routes of other clock nets too, so a
# round can lose: it is then taken back and the rounds end, with the tree of the best round. On the
# first trial of the present floorplan the second round lost 0.14 ns that the first had gained, and the
# third did not win it back.
set excess [balance_excess $figures]
set start $excess
set best $excess
set idle 0
set rounds 12
for { set round 1 } { $round <= $rounds } { incr round } {
    read_trees
    global_route -start_incremental
    set changes [balance_round $round]
    detailed_placement
    global_route -end_incremental
    if { $changes == 0 } {
        break
    }
    estimate_parasitics -global_routing
    set figures [clock_figures]
    set excess [balance_excess $figures]
    lassign [dict get $figures clk slow] insertion skew
    lassign [dict get $figures clk fast] fast_insertion fast_skew
    puts [format "clock balance, round %d: clk insertion %.3f and skew %.3f ns at slow, %.3f and %.3f at fast on the route, %.3f ns over the aims" \
        $round $insertion $skew $fast_insertion $fast_skew $excess]
    if { $excess < $best - 0.005 } {
        set best $excess
        set idle 0
    } else {
        incr idle
        undo_round
        estimate_parasitics -global_routing
        set figures [clock_figures]
        set excess [balance_excess $figures]
        lassign [dict get $figures clk slow] insertion skew
        puts [format "clock balance, round %d taken back: clk insertion %.3f and skew %.3f ns at slow on the route, %.3f ns over the aims" \
            $round $insertion $skew $excess]
        break
    }
}
if { $excess > $start + 0.05 } {
    utl::error FLW 981 "clock balance diverges: [format %.3f $excess] ns over the aims after round $round, [format %.3f $start] before the first"
}
if { $round > $rounds && $idle == 0 } {
    utl::error FLW 982 "clock balance still gains after $rounds rounds: [format %.3f $excess] ns over the aims"
}

# Moves leave the early branches early, the clock gates' trees above all. Those branches are delayed here on
# the route, one buffer at a time in front of the highest tree cell that may take it, as the ECO stage
# trims the routed clock (flow/clock_trim.tcl), so that hold is repaired on the trimmed tree. A round that
# gains nothing on the route is taken back.
proc trim_on_route { aim rounds } {
    set ::trim_cell sg13g2_buf_1
    set ::trim_tolerance 0.05
    lassign [trim_figures clk] insertion skew
    set start_insertion $insertion
    puts [format "clock balance, trim: clk %.3f ns insertion, %.3f ns skew at slow on the route; aim %.3f ns" $insertion $skew $aim]
    set total 0
    for { set round 1 } { $round <= $rounds && $skew > $aim } { incr round } {
        global_route -start_incremental
        set inserted [trim_round clk $start_insertion $aim 0.02 0.12 $round 1]
        detailed_placement
        global_route -end_incremental
        if { [llength $inserted] == 0 } {
            break
        }
        estimate_parasitics -global_routing
        lassign [trim_figures clk] new_insertion new_skew
        if { $new_skew >= $skew - 0.001 || $new_insertion > $insertion + 0.005 } {
            puts [format "clock balance, trim round %d: %.3f ns insertion, %.3f ns skew, no gain: taken back" $round $new_insertion $new_skew]
            global_route -start_incremental
            trim_undo $inserted
            detailed_placement
            global_route -end_incremental
            estimate_parasitics -global_routing
            break
        }
        set skew $new_skew
        set insertion $new_insertion
        incr total [llength $inserted]
        puts [format "clock balance, trim round %d: %.3f ns insertion, %.3f ns skew" $round $insertion $skew]
    }
    puts [format "clock balance, trim: clk %.3f ns insertion, %.3f ns skew at slow on the route, %d buffers" $insertion $skew $total]
}
trim_on_route $::balance_trim_aim 10
global_connect
set figures [clock_figures]

if { [align_axi_clock $figures] } {
    estimate_parasitics -global_routing
    set figures [clock_figures]
}
estimate_parasitics -placement
report_clock_balance "after" [clock_figures] $figures
puts [format "clock balance: %.1f minutes" [expr { ([clock milliseconds] - $balance_start) / 60e3 }]]
