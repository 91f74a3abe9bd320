source $::env(PROJECT_DIR)/flow/clock_domain.tcl

# Clock nets route on Metal4 and Metal5, so the tree is built and balanced on their resistance, about a
# quarter of the platform's estimate for clock wires.
set_wire_rc -clock -layers {Metal4 Metal5}

set block [ord::get_db_block]
set die [$block getDieArea]
set clock_port [$block findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2e3 }]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2e3 }]

# The root sits at the centroid of the core clock's register pins as placed, and the trunk runs from
# the northwest clock pin down the corner below the north macro row, then straight to the root.
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" || [$inst findITerm D] eq "NULL" || [clock_domain $inst] ne "clk" } {
        continue
    }
    set box [$inst getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2e3 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2e3 }]
    incr sinks
}
set root_x [expr { $sum_x / $sinks }]
set root_y [expr { $sum_y / $sinks }]
puts "clock trunk: root at the centroid of $sinks clk registers, [format %.1f $root_x] [format %.1f $root_y]"
set core [$block getCoreArea]
set row_bottom [expr { [$core yMax] / 1e3 }]
foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
        set box [$inst getBBox]
        if { [$box yMax] / 1e3 > [$core yMax] / 1e3 - 40.0 } {
            set row_bottom [expr { min($row_bottom, [$box yMin] / 1e3) }]
        }
    }
}
set bend_x [expr { $pin_x + 60.0 }]
set bend_y [expr { $row_bottom - 60.0 }]
set waypoints [list [list $pin_x [expr { $pin_y - 20.0 }]] [list $bend_x $bend_y] [list $root_x $root_y]]

# trunk length along the waypoints, as the router runs it
set length 0.0
foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
    set length [expr { $length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
}

# Strong buffers at equal steps of about 500 um, the first beside the pin and the last at the root.
# The buffer at the root drives the tree that clock_tree_synthesis builds below it.
set trunk_master sg13g2_buf_16
set spacing 500.0
set stages [expr { int(ceil($length / $spacing)) + 1 }]
set step [expr { $length / ($stages - 1) }]
set ::trunk_nets {}
set ::trunk_insts {}
set net [$clock_port getNet]
for { set stage 0 } { $stage < $stages } { incr stage } {
    set remaining [expr { $stage * $step }]
    foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
        set leg [expr { abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
        if { $remaining <= $leg + 1e-6 || $to eq [lindex $waypoints end] } {
            set fraction [expr { $leg > 0 ? min(1.0, $remaining / $leg) : 0.0 }]
            set x [expr { [lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]) }]
            set y [expr { [lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]) }]
            break
        }
        set remaining [expr { $remaining - $leg }]
    }
    set buffer [insert_buffer -buffer_cell $trunk_master -net [$net getName] -location [list $x $y] \
        -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage]
    set name [get_full_name $buffer]
    set net [[[$block findInst $name] findITerm X] getNet]
    lappend ::trunk_insts $name
    puts "clock trunk: $name at [format %.1f $x] [format %.1f $y]"
}
# supplies first: a cell that is not to be touched keeps its pins off the later global connections
global_connect
set_dont_touch [get_cells $::trunk_insts]

# Each buffer is inserted at the driver end of the loads' net, so the chain runs from the last one
# inserted back to the first. The nets between the pin and the root carry the trunk's routing rule.
set net [$clock_port getNet]
set ::trunk_nets {}
proc trunk_load { net } {
    foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [string match clock_trunk_* [[$iterm getInst] getName]] } {
            return [$iterm getInst]
        }
    }
    return ""
}
while { [set load [trunk_load $net]] ne "" } {
    lappend ::trunk_nets [$net getName]
    set net [[$load findITerm X] getNet]
}
set root_net [$net getName]
puts "clock trunk: $stages buffers over [format %.0f $length] um, root net $root_net"

# Macro clock pins leave the root net here, so that the tree builder puts them on no tree of their
# own, and join the register tree after it is built.
set ::macro_clock_pins {}
foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
        lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "clock trunk: [llength $::macro_clock_pins] macro clock pins wait for the register tree"

set ::channel_feed_nets {}

# Each snapshot channel's registers hang on a feed of their own at the channel's west mouth, so that
# their tree is built inside the channel. Hung on the core tree, the channel registers were the latest
# on the global route (bank A3's 0.5 ns after the die's mean), since every branch into a channel detours
# to its mouth. The feed is balanced like a clock gate after the tree is built.
set feeds 0
foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
        continue
    }
    set box [$blockage getBBox]
    set sinks {}
    foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" } {
            continue
        }
        set inst_box [[$iterm getInst] getBBox]
        set x [expr { ([$inst_box xMin] + [$inst_box xMax]) / 2 }]
        set y [expr { ([$inst_box yMin] + [$inst_box yMax]) / 2 }]
        if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
            lappend sinks $iterm
        }
    }
    if { [llength $sinks] == 0 } {
        continue
    }
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] channel_clock_feed_$feeds]
    set feed_net [odb::dbNet_create $block channel_clock_$feeds]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $net
    [$feed findITerm X] connect $feed_net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $feed_net
    }
    $feed setLocation [expr { [$box xMin] + 5000 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    $feed setPlacementStatus PLACED
    lappend ::channel_feed_nets [$feed_net getName]
    puts "clock trunk: channel feed $feeds with [llength $sinks] registers at its mouth"
    incr feeds
}
global_connect

# The tree is built below the trunk's root, below each clock gate and on the other two clocks. With
# the nets listed, the tree builder leaves the trunk alone, and it skips a net whose driver is one of
# its own buffers, so the tree takes sg13g2_buf_8. A gated net gets a tree only if it is listed.
# Liberty's fanout limit of 8 binds the leaves, so every clustering flag is repeated here.
source $::env(PROJECT_DIR)/flow/clock_gates.tcl
set tree_nets [list $root_net {*}[gated_clock_nets] {*}$::channel_feed_nets s_axi_aclk jtag_tck]
puts "clock trunk: trees on [llength $tree_nets] nets, [llength [gated_clock_nets]] of them behind clock gates"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list sg13g2_buf_8 \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -clk_nets [join $tree_nets " "]]
