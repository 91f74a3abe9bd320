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
    # the fanout count of this version crashes on the routed block, so only slew and capacitance are counted
    puts "eco $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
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
set repairs [expr { [info exists ::env(ECO_REPAIRS)] ? $::env(ECO_REPAIRS) : "design setup hold" }]
if { "design" in $repairs } {
    repair_design
}
if { "setup" in $repairs } {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
    remove_rebuffer_chains
}
if { "hold" in $repairs } {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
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

# The trunk nets keep their wires through the change: in runs signoff-4 and signoff-5 the router took up
# clock_trunk_16868, which no repair had touched, dropped its taper marks and left it 18.3 um short of its
# via while reporting no violation. The router sees them as fixed wires; antenna repair cannot handle a
# fixed wire (ANT-0016), so they are fixed only while the router runs.
proc wire_code { wire } {
    set code {}
    for { set i 0 } { $i < [$wire length] } { incr i } {
        lappend code [$wire getOpcode $i] [$wire getData $i]
    }
    return $code
}

set trunk_nets {}
foreach net [$block getNets] {
    if { [$net getNonDefaultRule] != "NULL" && [$net getWire] != "NULL" } {
        dict set trunk_nets [$net getName] [list $net [wire_code [$net getWire]]]
    }
}

proc route_change { } {
    foreach {name entry} $::trunk_nets {
        [lindex $entry 0] setWireType FIXED
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_r$::env(ECO_ROUND)_drc.rpt -verbose 1 -droute_end_iter 20
    foreach {name entry} $::trunk_nets {
        [lindex $entry 0] setWireType ROUTED
    }
}

# The change is routed in one call of the router with all its passes. A second call in the same
# session keeps the violations that the first call left, at the same places, even where both nets lose
# their wires, so no call may stop early.
route_change
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations"
if { $violations > 0 } {
    utl::error FLW 955 "the change left $violations routing violations"
}
for { set round 1 } { $round <= 3 && [check_antennas] } { incr round } {
    repair_antennas
    route_change
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_r$::env(ECO_ROUND)_antennas.log
set violations [detailed_route_num_drvs]
if { $violations > 0 } {
    utl::error FLW 956 "the antenna repair left $violations routing violations"
}
if { ![design_is_routed] } {
    utl::error FLW 952 "the change left nets unrouted"
}
foreach {name entry} $trunk_nets {
    lassign $entry net code
    if { [$net getWire] == "NULL" || [wire_code [$net getWire]] ne $code } {
        utl::warn FLW 958 "the change routed the trunk net $name again"
    }
}
puts "eco: [dict size $trunk_nets] trunk nets checked"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_macro_clocks
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_r[expr { $::env(ECO_ROUND) + 1 }].odb
puts "eco: [format %.1f [expr { ([clock seconds] - $start) / 60.0 }]] minutes"
