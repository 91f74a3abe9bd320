source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/clock_report.tcl
source $::env(PROJECT_DIR)/flow/clock_domain.tcl
source $::env(PROJECT_DIR)/flow/clock_fanout.tcl
source $::env(PROJECT_DIR)/flow/clock_gates.tcl
source $::env(PROJECT_DIR)/flow/rebuffer_chains.tcl
source $::env(PROJECT_DIR)/flow/clock_trim.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layers {Metal4 Metal5}

# Each macro hangs on a buffer of its own beside its clock pins, driven by the net that drives the
# nearest leaf buffer of the ungated tree, so that it is clocked with its registers and no leaf passes
# eight loads.
set leaves {}
foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
        continue
    }
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if { [[$iterm getMTerm] getName] eq "CLK" && [clock_domain [$iterm getInst]] eq "clk" && ![behind_clock_gate $inst] } {
            lappend leaves $inst
            break
        }
    }
}
set macro_buffers 0
foreach macro [lsort -unique [lmap pin $::macro_clock_pins { lindex $pin 0 }]] {
    set inst [$block findInst $macro]
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set ranked {}
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) }]
        lappend ranked [list $distance $leaf]
    }
    set parent NULL
    foreach entry [lsort -integer -index 0 $ranked] {
        set leaf [lindex $entry 1]
        set candidate [[$leaf findITerm A] getNet]
        if { [$candidate getITermCount] < 8 } {
            set parent $candidate
            break
        }
    }
    if { $parent == "NULL" } {
        utl::error FLW 941 "no clock net beside $macro has room for another load"
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$macro_buffers]
    set net [odb::dbNet_create $block clock_macro_$macro_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    foreach pin $::macro_clock_pins {
        if { [lindex $pin 0] eq $macro } {
            [$inst findITerm [lindex $pin 1]] connect $net
        }
    }
    set macro_box [$inst getBBox]
    set outside [expr { $pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y ? [$macro_box yMin] - 10000 : [$macro_box yMax] + 10000 }]
    $buffer setLocation $pin_x $outside
    $buffer setPlacementStatus PLACED
    incr macro_buffers
}
puts "clock tree: $macro_buffers macro clock buffers on the register tree"
check_macro_clocks

# net above a tree buffer's chain: the clock gate's output or the tree's root
proc tree_source { inst } {
    while { [string match clkbuf_* [$inst getName]] } {
        set net [[$inst findITerm A] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if { [$iterm isOutputSignal] } {
                set driver [$iterm getInst]
            }
        }
        if { $driver eq "" } {
            return [$net getName]
        }
        set inst $driver
    }
    return [[[$inst findITerm [expr { [$inst findITerm GCLK] != "NULL" ? "GCLK" : "X" }]] getNet] getName]
}

proc center_of { object } {
    set box [$object getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The tree builder clusters sinks without regard to macros, so a register can hang on a buffer across a
# macro row. Such a net runs through a macro channel, where the router detours it: extracted, one had
# twice its estimated capacitance and 209 ps of clock slew at the typical corner. Each register further
# from its buffer than three cluster diameters moves to the nearest leaf net of the same gate or root
# that has room, or else to a leaf buffer of its own.
set reach [expr { 3 * $::env(CTS_CLUSTER_DIAMETER) * 1000 }]
set leaf_nets {}
foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] || [string match clkbuf_macro_* [$inst getName]] } {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm D] != "NULL" } {
            incr registers
        }
    }
    if { $registers > 0 && $registers == [$net getITermCount] - 1 } {
        lappend leaf_nets [list $net $inst [tree_source $inst]]
    }
}
set moved_sinks 0
set added_leaves 0
foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] || [string match clkbuf_macro_* [$inst getName]] } {
        continue
    }
    lassign [center_of $inst] driver_x driver_y
    set source ""
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm D] == "NULL" } {
            continue
        }
        lassign [center_of [$iterm getInst]] x y
        if { abs($x - $driver_x) + abs($y - $driver_y) <= $reach } {
            continue
        }
        if { $source eq "" } {
            set source [tree_source $inst]
        }
        set best ""
        set best_distance $reach
        foreach leaf $leaf_nets {
            lassign $leaf net buffer leaf_source
            if { $leaf_source ne $source || [$net getITermCount] > 8 } {
                continue
            }
            lassign [center_of $buffer] leaf_x leaf_y
            set distance [expr { abs($x - $leaf_x) + abs($y - $leaf_y) }]
            if { $distance < $best_distance } {
                set best $net
                set best_distance $distance
            }
        }
        if { $best eq "" } {
            # full leaves: a leaf buffer of its own, on the net that feeds the nearest leaf buffer
            set parent ""
            set best_distance 1e12
            foreach leaf $leaf_nets {
                lassign $leaf net buffer leaf_source
                set feed [[$buffer findITerm A] getNet]
                if { $leaf_source ne $source || [$feed getITermCount] > 8 } {
                    continue
                }
                lassign [center_of $buffer] leaf_x leaf_y
                set distance [expr { abs($x - $leaf_x) + abs($y - $leaf_y) }]
                if { $distance < $best_distance } {
                    set parent $feed
                    set best_distance $distance
                }
            }
            if { $parent eq "" } {
                utl::error FLW 942 "no clock net near [[$iterm getInst] getName] has room for another load"
            }
            set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_reach_$added_leaves]
            set best [odb::dbNet_create $block clock_reach_$added_leaves]
            $best setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm X] connect $best
            $buffer setLocation [expr { round($x) }] [expr { round($y) }]
            $buffer setPlacementStatus PLACED
            incr added_leaves
        }
        $iterm disconnect
        $iterm connect $best
        incr moved_sinks
    }
}
puts "clock tree: $moved_sinks registers moved to a leaf net beside them, $added_leaves of them on a new leaf buffer"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
split_wide_clock_nets
estimate_parasitics -placement
balance_clock_gates

# Each clock gate or channel feed far from the tree buffer that drives it gets a strong driver of its own
# beside that buffer, so that the long wire to it is a net of two pins. Shared, the long wires took the
# route's topology: in the build of release 1.2, one buffer drove two gates and both channel feeds over
# 2.7 mm of wire, and the wire to the feeds read 0.07 ns on the estimate, 0.12 to 0.18 ns on a route of
# this stage's database and 0.35 ns extracted.
set branch_reach [expr { 300 * 1000 }]
set branch_drivers 0
foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
        continue
    }
    set output [[$inst findITerm X] getNet]
    lassign [center_of $inst] driver_x driver_y
    foreach iterm [$output getITerms] {
        if { ![$iterm isInputSignal] } {
            continue
        }
        set load [$iterm getInst]
        if { [[$load getMaster] getName] ne "sg13g2_slgcp_1" && ![string match channel_clock_feed_* [$load getName]] } {
            continue
        }
        lassign [center_of $load] x y
        if { abs($x - $driver_x) + abs($y - $driver_y) < $branch_reach } {
            continue
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_branch_$branch_drivers]
        set net [odb::dbNet_create $block clock_branch_$branch_drivers]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $output
        [$buffer findITerm X] connect $net
        $iterm disconnect
        $iterm connect $net
        $buffer setLocation $driver_x $driver_y
        $buffer setPlacementStatus PLACED
        puts "clock tree: [$load getName] on a driver of its own, [format %.0f [expr { (abs($x - $driver_x) + abs($y - $driver_y)) / 1e3 }]] um from [$inst getName]"
        incr branch_drivers
    }
}
global_connect
puts "clock tree: $branch_drivers far gates and feeds on drivers of their own"
estimate_parasitics -placement

# The axi tree is shorter than the core tree, so buffers at its root delay it until its registers see
# s_axi_aclk as close as it can get to the core registers' mean at both corners. The buffers' share of
# the delay differs between the corners, so the count is the one whose larger gap is least.
set port_box [[lindex [[$block findBTerm s_axi_aclk] getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2e3 }]
set core [$block getCoreArea]
set delay_y [expr { [$core yMax] / 1e3 - 10.0 }]
set core_slow [clock_mean clk slow]
set core_fast [clock_mean clk fast]
puts "clock tree: clk registers at [format %.3f $core_slow] ns slow, [format %.3f $core_fast] ns fast on average"
set slow_gap [expr { $core_slow - [clock_mean s_axi_aclk slow] }]
set fast_gap [expr { $core_fast - [clock_mean s_axi_aclk fast] }]
set delays 0
set count 1
while { $count > 0 && $delays < 60 } {
    for { set index 0 } { $index < $count } { incr index } {
        set name axi_clock_delay_$delays
        insert_buffer -buffer_cell sg13g2_buf_2 -net s_axi_aclk -location [list [expr { $port_x + 3.0 * $delays }] $delay_y] \
            -buffer_name $name -net_name $name
        incr delays
    }
    estimate_parasitics -placement
    set slow_before $slow_gap
    set fast_before $fast_gap
    set slow_gap [expr { $core_slow - [clock_mean s_axi_aclk slow] }]
    set fast_gap [expr { $core_fast - [clock_mean s_axi_aclk fast] }]
    set slow_stage [expr { ($slow_before - $slow_gap) / $count }]
    set fast_stage [expr { ($fast_before - $fast_gap) / $count }]
    set count 0
    set best [expr { max(abs($slow_gap), abs($fast_gap)) }]
    for { set more 1 } { $slow_stage > 0 && $more * $slow_stage < $slow_gap + $best } { incr more } {
        set worst [expr { max(abs($slow_gap - $more * $slow_stage), abs($fast_gap - $more * $fast_stage)) }]
        if { $worst < $best } {
            set best $worst
            set count $more
        }
    }
    puts [format "clock tree: %d buffers, gap %.3f ns slow and %.3f ns fast, %d more" $delays $slow_gap $fast_gap $count]
}
puts "clock tree: $delays buffers at the s_axi_aclk root"
detailed_placement

# balance on the global route, ahead of the repairs, so that hold is repaired on the balanced tree
source $::env(PROJECT_DIR)/flow/clock_balance.tcl

# port delays follow the built tree: read the constraints again, then repair
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree "before repair"
remove_rebuffer_chains
repair_timing_helper
remove_rebuffer_chains

# A hold cell or chain of them that feeds a macro input moves beside the pin, so that the long wire
# stays with the stronger driver ahead of it and the weak delay cell drives only a short stub.
set moved 0
foreach inst [$block getInsts] {
    if { ![string match hold* [$inst getName]] } {
        continue
    }
    set output [$inst findITerm X]
    set pin ""
    for { set hops 0 } { $hops < 16 } { incr hops } {
        set net [$output getNet]
        if { [$net getITermCount] != 2 } {
            break
        }
        foreach iterm [$net getITerms] {
            if { [$iterm isInputSignal] } {
                set load $iterm
            }
        }
        if { [[[$load getInst] getMaster] isBlock] } {
            set pin $load
            break
        }
        if { ![string match hold* [[$load getInst] getName]] } {
            break
        }
        set output [[$load getInst] findITerm X]
    }
    if { $pin eq "" } {
        continue
    }
    lassign [center_of $pin] pin_x pin_y
    set macro_box [[$pin getInst] getBBox]
    set outside [expr { $pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y ? [$macro_box yMin] - 10000 : [$macro_box yMax] + 10000 }]
    $inst setLocation $pin_x $outside
    incr moved
}
puts "hold cells: $moved moved beside the macro pins that they feed"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree "after repair"
report_tns
report_wns
report_worst_slack -min

# the repaired tree on a fresh global route, beside the estimate that repair saw
set estimate [clock_figures]
route_clock_nets
estimate_parasitics -global_routing
report_clock_balance "after repair" $estimate [clock_figures]
report_worst_slack -max
report_worst_slack -min

estimate_parasitics -placement
report_hold_cells
