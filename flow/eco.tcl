# Repair on extracted parasitics, as an engineering change on the routed database.
#
# The routed block is extracted with the platform's rules, the slow and fast corners take the rules'
# capacitance spread, and slew, capacitance, fanout, setup, recovery and hold are repaired on those
# parasitics. Only new and resized cells move; every net whose pins changed loses its wires and is
# routed again, then antenna repair, fill and the supply connections follow.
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

proc extract_corners { label } {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_$label
    write_spef $spef.typ.spef
    # slow and fast: the extraction rules' capacitance spread of 12%
    foreach {corner unit} {slow 1.12 fast 0.88} {
        set in [open $spef.typ.spef]
        set out [open $spef.$corner.spef w]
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
            utl::error FLW 951 "no capacitance unit line in $spef.typ.spef"
        }
        read_spef -corner $corner $spef.$corner.spef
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

# Extraction orders every wire from its driver into long paths, and the detailed router misreads such a
# path: a point with its own extension (a wire that ends flush with a macro pin or a block pin) becomes
# a diagonal (DRT-1010), and the first routing pass found over 100,000 violations. Each net keeps the
# router's own wire in its global wire through extraction and repair, and gets it back before routing.
foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
        [odb::dbWire_create $net 1] append [$net getWire]
    }
}

# Without an estimate, repair times the nets that it creates or changes on wire-load models, with no
# wire (EST-0027). In run signoff-4 setup stood at +0.113 ns after repair on that footing and at -1.176 ns
# once routed and extracted, worst through a new hold cell on a macro address. The placement estimate
# with the correlated layer values times those nets, and the extraction read after it all others.
estimate_parasitics -placement
extract_corners routed
report_eco "before repair"

remove_fillers
global_route -start_incremental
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

# ECO_REROUTE = all routes every signal net again on its guides, in place of the changed nets alone.
set reroute_all [expr { [info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all" }]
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
    set again [expr { $touched || ($reroute_all && [$net getWire] != "NULL") }]
    if { $again && [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        incr unguided
    }
    if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
    }
    if { $touched } {
        lappend rerouted $net
    } elseif { !$reroute_all && [$net getGlobalWire] != "NULL" } {
        [odb::dbWire_create $net] append [$net getGlobalWire]
    }
    if { [$net getGlobalWire] != "NULL" } {
        odb::dbWire_destroy [$net getGlobalWire]
    }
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

# The change is routed in one call of the router with all its passes. A second call in the same
# session keeps the violations that the first call left, at the same places, even where both nets lose
# their wires, so no call may stop early.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args -droute_end_iter 20
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations"
if { $violations > 0 } {
    utl::error FLW 955 "the change left $violations routing violations"
}
for { set round 1 } { $round <= 3 && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route {*}$route_args -droute_end_iter 20
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
set violations [detailed_route_num_drvs]
if { $violations > 0 } {
    utl::error FLW 956 "the antenna repair left $violations routing violations"
}
if { ![design_is_routed] } {
    utl::error FLW 952 "the change left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_macro_clocks
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

extract_corners repaired
report_eco "after repair"
puts "eco: [format %.1f [expr { ([clock seconds] - $start) / 60.0 }]] minutes"
