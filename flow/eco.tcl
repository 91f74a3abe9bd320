# One repair of the ECO loop (flow/eco.sh), as an engineering change on the routed database.
#
# The round's extraction (flow/eco_extract.tcl, a session of its own) gives the routed wires' parasitics
# at the slow and fast corners; slew, capacitance, setup, recovery and hold are repaired on them. Only new
# and resized cells move; every net whose pins or cells changed loses its wire and is routed again, every
# other net keeps the router's wire, then antenna repair, fill and the supply connections follow. The
# result, 5_4_eco_r<round+1>.odb, is extracted and judged by the loop's next round.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/rebuffer_chains.tcl
source $::env(PROJECT_DIR)/flow/clock_gates.tcl
source $::env(PROJECT_DIR)/flow/clock_trim.tcl
source $::env(PROJECT_DIR)/flow/fanout_misses.tcl
source $::env(PROJECT_DIR)/flow/spare_keepout.tcl
source $::env(PROJECT_DIR)/flow/useful_skew.tcl
load_design 5_4_eco_in.odb 5_route.sdc
set start [clock seconds]

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# the parasitics of the routed wires from the loop's extraction session (flow/eco_extract.tcl)
proc read_extraction { } {
    set prefix $::env(RESULTS_DIR)/5_4_eco_r$::env(ECO_ROUND)
    foreach corner {slow fast} {
        if { ![file exists $prefix.$corner.spef] } {
            utl::error FLW 957 "no extraction $prefix.$corner.spef for this round"
        }
        read_spef -corner $corner $prefix.$corner.spef
    }
}

proc report_eco { label } {
    puts "eco $label: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
        tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
    puts "eco $label: hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns,\
        tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ns"
    puts "eco $label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance\
        and [llength [fanout_misses]] fanout misses"
}

# pins over their slew or capacitance limit, as the checker reports them
proc limit_violators { check } {
    sta::redirect_string_begin
    report_check_types -$check -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin] } {
            lappend pins $pin
        }
    }
    set count [expr { $check eq "max_slew" ? [sta::max_slew_violation_count] : [sta::max_capacitance_violation_count] }]
    if { [llength $pins] != $count } {
        utl::error FLW 959 "read [llength $pins] of $count $check violators from the report"
    }
    return $pins
}

# Output pins whose load lies within margin_pct of their capacitance limit, worst first. The ECO's own
# extraction reads a net a little lighter than sign-off's: in run signoff-6, _209756_/Y (sg13g2_inv_1) read
# 0.30 pF here and 300.2 fF of 300 at sign-off, so pins this close to the limit are mended as misses.
proc near_capacitance_pins { margin_pct } {
    set count 50
    while { 1 } {
        sta::redirect_string_begin
        report_check_types -max_capacitance -max_count $count -digits 5 -no_line_splits
        set text [sta::redirect_string_end]
        set rows 0
        set pins {}
        set last_near 0
        foreach line [split $text "\n"] {
            if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit cap] } {
                incr rows
                set last_near [expr { $cap > $limit * (1.0 - $margin_pct / 100.0) }]
                if { $last_near } {
                    lappend pins $pin
                }
            } elseif { [regexp {\((VIOLATED|MET)\)} $line] } {
                utl::error FLW 961 "unread line of the capacitance report: $line"
            }
        }
        if { $rows == 0 } {
            utl::error FLW 962 "the capacitance report lists no pin"
        }
        if { $rows < $count || !$last_near } {
            return $pins
        }
        set count [expr { $count * 4 }]
    }
}

proc stronger_cell { cell } {
    if { ![regexp {^(.+)_([0-9]+)$} [get_property $cell ref_name] -> base drive] } {
        return ""
    }
    set next ""
    foreach lib_cell [get_lib_cells */${base}_*] {
        if { [regexp {_([0-9]+)$} [get_name $lib_cell] -> size] && $size > $drive && ![get_property $lib_cell dont_use]
             && ($next eq "" || $size < $next_size) } {
            set next [get_name $lib_cell]
            set next_size $size
        }
    }
    return $next
}

# a pin named as the reports print it, bus bits and escaped instance names included
proc pin_by_name { name } {
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if { [llength $pin] != 1 } {
        utl::error FLW 960 "no single pin named $name"
    }
    return $pin
}

proc driver_cell { pin } {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
        return ""
    }
    return [get_cells -of_objects $driver]
}

# repair_design leaves a macro input over its slew limit when the slew comes from the stage before
# the pin's driver (in run signoff-6 a sg13g2_nor2b_1 with 20 fF fed at 1.11 ns of slew), so the driver
# or else the stage before it with the slowest input takes the next drive, up to four times. A driver
# within ECO_CAP_MARGIN percent of its capacitance limit counts as a capacitance miss.
#
# It also leaves a long routed net over the limit when its driver has no stronger size: in run signoff-10
# a sg13g2_o21ai_1 drove 0.17 pF of wire, about 550 um to a bank arbiter's register in its channel, at
# 2.57 ns of slew against 2.51, with its own inputs at 0.17 ns or less, which the placement estimate that
# repair_design times new and changed nets on does not show. Where every input of the driver is under
# half its output's slew, the slew comes from the net itself, and a buffer beside the driver takes the
# net's wire; otherwise the stage before takes the next drive as above.
set ::eco_net_buffer sg13g2_buf_4
proc buffer_long_net { cell { force 0 } } {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if { [llength $output] != 1 } {
        return 0
    }
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if { !$force && [get_property $input slew_max] > 0.5 * [get_property $output slew_max] } {
            return 0
        }
    }
    set net [get_nets -of_objects $output]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    insert_buffer -buffer_cell $::eco_net_buffer -net [get_full_name $net] \
        -location [list [expr { $x / 1e3 }] [expr { $y / 1e3 }]] -buffer_name eco_net_buffer_ -net_name eco_net_
    puts "eco: buffer on [get_full_name $net], driven by [get_full_name $cell] ([get_property $cell ref_name])"
    return 1
}

proc mend_limit_misses { } {
    set buffered {}
    set judged {}
    for { set pass 1 } { $pass <= 4 } { incr pass } {
        set cells {}
        set near [near_capacitance_pins $::env(ECO_CAP_MARGIN)]
        foreach name [lsort -unique [concat [limit_violators max_capacitance] $near]] {
            set cell [get_cells -of_objects [pin_by_name $name]]
            dict set cells [get_full_name $cell] $cell
        }
        # the drivers of the pins over the slew limit, all found before any buffer goes in
        set drivers {}
        foreach name [limit_violators max_slew] {
            set cell [driver_cell [pin_by_name $name]]
            if { $cell ne "" } {
                dict set drivers [get_full_name $cell] $cell
            }
        }
        set buffers 0
        dict for {driver_name cell} $drivers {
            # A buffered driver's net keeps the extraction's wire in this session and reads the same slew
            # until the next round extracts the route again, which judges it.
            if { $driver_name in $buffered } {
                continue
            }
            if { [stronger_cell $cell] eq "" } {
                if { $driver_name ni $judged } {
                    lappend judged $driver_name
                    if { [buffer_long_net $cell] } {
                        lappend buffered $driver_name
                        incr buffers
                        continue
                    }
                }
                set slowest ""
                foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                    if { $slowest eq "" || [get_property $input slew_max] > [get_property $slowest slew_max] } {
                        set slowest $input
                    }
                }
                # Where the stage before has no stronger size either, the buffer goes in beside the driver
                # all the same: a lone sg13g2_o21ai_1 to a survivor macro's address pin stayed 26 ps over the
                # pin's limit through every round of release 1.4's first build.
                set upstream [driver_cell $slowest]
                if { $upstream eq "" || [stronger_cell $upstream] eq "" } {
                    if { [buffer_long_net $cell 1] } {
                        lappend buffered $driver_name
                        incr buffers
                    }
                    continue
                }
                set cell $upstream
            }
            if { $cell ne "" } {
                dict set cells [get_full_name $cell] $cell
            }
        }
        set resized 0
        foreach cell [dict values $cells] {
            set stronger [stronger_cell $cell]
            if { $stronger ne "" } {
                replace_cell $cell $stronger
                incr resized
            }
        }
        puts "eco: pass $pass over the limits, [dict size $cells] cells, $resized sized up, $buffers nets buffered"
        if { $resized == 0 && $buffers == 0 } {
            break
        }
    }
}

# Setup paths slowed by a wire rather than by logic. Sizing alone cannot mend a long routed net whose driver
# has no stronger size: in the first build of release 1.6's RTL at eight threads, bank 4's write-back
# subtraction lay above its macro while its capture and data-in registers lie in the channel below, and
# u_snap_b0.rdata[20] drove 0.42 pF at 1.33 ns of slew and an sg13g2_o21ai_1 0.13 pF at 1.91 ns on the way
# to u_snapshot.g_bank[4].u_arbiter.din[25] (-0.78 ns); sizing left -0.60 ns. On every path that misses
# setup on the extraction, an output whose slew exceeds ECO_WIRE_SLEW (0.6 ns by default) while its
# driver's inputs are under half of it takes a buffer beside the driver, which then drives the wire. The
# passes repeat while paths miss and buffers go in, up to three.
proc buffer_setup_wires { } {
    set limit [expr { [info exists ::env(ECO_WIRE_SLEW)] ? $::env(ECO_WIRE_SLEW) : 0.6 }]
    set buffered {}
    for { set pass 1 } { $pass <= 3 } { incr pass } {
        set drivers {}
        foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if { [get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $limit } {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if { $name in $buffered || [dict exists $drivers $name] } {
                    continue
                }
                set slowest 0
                foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                    set slowest [expr { max($slowest, [get_property $input slew_max]) }]
                }
                if { $slowest < 0.5 * [get_property $pin slew_max] } {
                    dict set drivers $name $pin
                }
            }
        }
        foreach {name pin} $drivers {
            set net [get_nets -of_objects $pin]
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
            puts "eco: wire buffer on [get_full_name $net], driven by $name ([get_property [get_cells -of_objects $pin] ref_name]),\
                slew [format %.2f [get_property $pin slew_max]] ns"
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] \
                -location [list [expr { $x / 1e3 }] [expr { $y / 1e3 }]] -buffer_name eco_wire_buffer_ -net_name eco_wire_net_
            lappend buffered $name
        }
        puts "eco: pass $pass on the setup paths' wires, [dict size $drivers] buffers"
        if { [dict size $drivers] == 0 } {
            break
        }
        # the new nets on the estimate, every other net on the extraction again
        estimate_parasitics -placement
        read_extraction
    }
}

# pins of every net and the place of every cell, to find what the repair touched
proc layout_state { block } {
    set nets {}
    foreach net [$block getNets] {
        if { [$net isSpecial] } {
            continue
        }
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return [list $nets $cells]
}

# Without an estimate, repair times the nets that it creates or changes on wire-load models, with no
# wire (EST-0027). In run signoff-4 setup stood at +0.113 ns after repair on that footing and at -1.176 ns
# once routed and extracted, worst through a new hold cell on a macro address. The placement estimate
# with the correlated layer values times those nets, and the extraction read after it all others.
# The estimate follows the start of the incremental global route: made before it, repair_timing stopped
# with EST-0104 (inconsistent parasitics state) whenever repair_design had changed nothing.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_extraction
report_eco "round $::env(ECO_ROUND) before repair"
lassign [layout_state $block] nets_before cells_before

# ECO_REPAIRS names the repairs to run, for a change restricted to hold or to design rules.
set repairs [expr { [info exists ::env(ECO_REPAIRS)] ? $::env(ECO_REPAIRS) : "clock design wires setup skew hold" }]
# The clock skew trim comes first, so that the repairs see the clock that is routed: its delays move the
# delayed branches' hold and setup, and the repairs after it mend what it moves (flow/clock_trim.tcl).
if { "clock" in $repairs } {
    trim_clock_skew clk [expr { $::env(ECO_SKEW_AIM) - $::env(ECO_SKEW_MARGIN) }] 0.02 0.12 10
}
if { "design" in $repairs } {
    repair_design
    mend_limit_misses
}
if { "wires" in $repairs } {
    buffer_setup_wires
}
if { "setup" in $repairs } {
    # The buffer chains of earlier repairs stay: routed since the global route, their removal here left
    # merged nets without a route to their pins in run signoff-8 and again on OpenROAD 26Q2, with
    # GRT-0703 inside the incremental route and DRT-0206 (pins not visited) when taken out before it.
    # Only sizing and pin swaps: on the routed block the new buffers' nets are timed on the placement
    # estimate. On release 1.2's routed database, at a margin of 0.20 ns, 58 buffers in chains timed at
    # +0.197 ns read -1.603 ns once routed and extracted, and the next round's buffering stopped with RSZ-0074.
    # Buffer removal is left out as well. It judges a removal on the driver's net as built from the global
    # route, and in a repair after the first that route is the one saved with an earlier round's change:
    # where it reaches fewer pins than the net has, the session stops with RSZ-0074 ('found route to 1
    # pins, expected 2'). Sizing and pin swaps read the extraction and the placement estimate only.
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal
}
if { "skew" in $repairs } {
    delay_early_captures clk $::env(ECO_SETUP_MARGIN)
}
if { "hold" in $repairs } {
    # Hold buffers keep the setup repair's margin. Without it, the first repair of release 1.4's candidate
    # build at eight threads put two sg13g2_dlygate4sd3_1 (0.68 ns each at slow) on the traceback's
    # address into u_surv1, to mend a hold path from issue_symbol into u_surv0 that shares its last gates,
    # and that path was the sign-off's worst setup at +0.098 ns. With the margin, the stage ended on the
    # same routed database at +0.240 ns on its own extraction.
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
}

# only the new and the resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
         && [lindex [dict get $cells_before $name] 2] eq [[$inst getMaster] getName] } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

lassign [layout_state $block] nets_after cells_after
set moved {}
dict for {name state} $cells_after {
    if { ![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state } {
        dict set moved $name 1
    }
}
global_route -end_incremental

# Only the nets whose pins or cells changed lose their wires; every other net keeps the router's wire
# exactly as the router wrote it, since this session never extracted it.
set removed [llength [lmap name [dict keys $cells_before] { expr { [dict exists $cells_after $name] ? [continue] : $name } }]]
set rerouted {}
set unguided 0
foreach net [$block getNets] {
    if { [$net isSpecial] } {
        continue
    }
    set name [$net getName]
    set touched [expr { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name] }]
    foreach iterm [$net getITerms] {
        if { $touched } {
            break
        }
        set touched [dict exists $moved [[$iterm getInst] getName]]
    }
    if { !$touched } {
        continue
    }
    if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        incr unguided
    }
    if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $net
}
puts "eco: [dict size $moved] cells new, resized or moved, $removed removed, [llength $rerouted] nets to route again"
if { $unguided > 0 } {
    utl::error FLW 954 "$unguided nets to route again have no guides"
}

# A change of more than about a thousand nets is a new route rather than an ECO: the miss must be
# mended before routing. Run signoff-3's change of 451 nets routed clean in one call.
set net_limit [expr { [info exists ::env(ECO_NET_LIMIT)] ? $::env(ECO_NET_LIMIT) : 1000 }]
if { [llength $rerouted] > $net_limit } {
    utl::error FLW 953 "the repair changed [llength $rerouted] nets, more than the limit of $net_limit for a change on the routed block"
}

# Trunk nets: the router rewrites every non-default-rule net when it routes the change, and has moved
# some of them. In runs signoff-4 and signoff-5 it left clock_trunk_16868 18.3 um short of its via with
# no violation reported, whether the net's wire had been copied or not, and also with the nets marked
# as fixed. A trunk net whose shapes changed loses its wire and is routed again on its own, which gave
# clock_trunk_16868 a whole route on run signoff-5's database.
proc wire_shapes { wire } {
    set shapes {}
    for { set i 0 } { $i < [$wire length] } { incr i } {
        # paths, coordinates, vias and rectangles, without the rule and taper marks
        set opcode [expr { [$wire getOpcode $i] & 0x1f }]
        if { $opcode in {0 4 5 7 8 14} } {
            lappend shapes $opcode:[$wire getData $i]
        }
    }
    return [lsort $shapes]
}

set trunk_nets {}
foreach net [$block getNets] {
    if { [$net getNonDefaultRule] != "NULL" && [$net getWire] != "NULL" } {
        dict set trunk_nets [$net getName] [list $net [wire_shapes [$net getWire]]]
    }
}

# The change is routed in one call of the router with all its passes. A second call in the same
# session keeps the violations that the first call left, at the same places, even where both nets lose
# their wires, so no call may stop early.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_r$::env(ECO_ROUND)_drc.rpt -verbose 1 -droute_end_iter 20]
# the change keeps off the spare groups as the detailed route did (flow/spare_keepout.tcl)
add_spare_keepouts $block
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations"
if { $violations > 0 } {
    utl::error FLW 955 "the change left $violations routing violations"
}
for { set round 1 } { $round <= 3 && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route {*}$route_args
}

set moved_trunks {}
dict for {name entry} $trunk_nets {
    lassign $entry net shapes
    if { [$net getWire] == "NULL" || [wire_shapes [$net getWire]] ne $shapes } {
        if { [$net getWire] != "NULL" } {
            odb::dbWire_destroy [$net getWire]
        }
        lappend moved_trunks $name
    }
}
puts "eco: [llength $moved_trunks] of [dict size $trunk_nets] trunk nets moved by the router: $moved_trunks"
if { [llength $moved_trunks] > 0 } {
    detailed_route {*}$route_args
}
remove_spare_keepouts $block

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_r$::env(ECO_ROUND)_antennas.log
set violations [detailed_route_num_drvs]
if { $violations > 0 } {
    utl::error FLW 956 "the antenna repair or the trunk nets left $violations routing violations"
}
if { ![design_is_routed] } {
    utl::error FLW 952 "the change left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_macro_clocks
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_r[expr { $::env(ECO_ROUND) + 1 }].odb
puts "eco: [format %.1f [expr { ([clock seconds] - $start) / 60.0 }]] minutes"
