# the flow's constraints as they stand, with port delays on the built tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Clock nets route on Metal4 and Metal5, clear of the crowded lower layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# The trunk from the clock pin to the tree's root takes double width and spacing on both layers.
set block [ord::get_db_block]
create_ndr -name clock_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
set trunk_nets 0
set trunk_net [[$block findBTerm clk] getNet]
while { $trunk_net != "NULL" } {
    set next NULL
    foreach iterm [$trunk_net getITerms] {
        if { [$iterm isInputSignal] && [string match clock_trunk_* [[$iterm getInst] getName]] } {
            set next [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if { $next == "NULL" } {
        break
    }
    assign_ndr -ndr clock_trunk -net [$trunk_net getName]
    incr trunk_nets
    set trunk_net $next
}
puts "route rules: $trunk_nets trunk nets at double width and spacing"
