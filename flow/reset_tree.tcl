# The core reset releases about 6,200 registers spread over the whole core within one core period.
# Left to repair_design, its net becomes chains of small buffers that take about 10 ns and miss recovery,
# and setup repair does not rebuild them. The tree builder gives every such net a buffered tree of
# sg13g2_buf_8 instead, before the design repair. A reset needs no balance, so no dummy loads.
set block [ord::get_db_block]
set reset_nets {}
foreach net [$block getNets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if { [[$iterm getMTerm] getName] eq "RESET_B" } {
            incr loads
        }
    }
    if { $loads > 500 } {
        lappend reset_nets [$net getName]
        puts "reset tree: [$net getName] with $loads reset pins"
    }
}
if { [llength $reset_nets] == 0 } {
    utl::error FLW 961 "no reset net with more than 500 reset pins"
}
clock_tree_synthesis -clk_nets [join $reset_nets " "] -buf_list sg13g2_buf_8 -sink_clustering_enable \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
    -apply_ndr none -dont_use_dummy_load
# the clocks stay ideal until their own trees are built
unset_propagated_clock [all_clocks]

# The tree builder leaves some reset pins without a net (6 in run signoff-8, 25 once the macro cells were
# spread apart). Each joins the nearest leaf net of the tree that has room under the fanout limit of 8.
set leaves {}
foreach net [$block getNets] {
    # only the tree's own buffers, since the clock trees come later
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if { [[$iterm getMTerm] getName] eq "RESET_B" } {
            incr loads
        }
    }
    if { $loads > 0 && $loads < 8 && [$net getITermCount] - 1 == $loads } {
        lappend leaves $net
    }
}
set joined 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if { $iterm == "NULL" || [$iterm getNet] != "NULL" || [string match spare_* [$inst getName]] } {
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e15
    foreach net $leaves {
        if { [$net getITermCount] > 8 } {
            continue
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
        if { $distance < $best_distance } {
            set best $net
            set best_distance $distance
        }
    }
    if { $best ne "" } {
        $iterm connect $best
        incr joined
    }
}
puts "reset tree: $joined open reset pins joined to the nearest leaf net"

# every reset pin must now have its net
set open_resets {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if { $iterm != "NULL" && [$iterm getNet] == "NULL" } {
        lappend open_resets [$inst getName]
    }
}
if { [llength $open_resets] > 0 } {
    utl::error FLW 962 "reset tree left [llength $open_resets] reset pins open: [join [lrange $open_resets 0 9] {, }]"
}
