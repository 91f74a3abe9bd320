set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set figures_file $::env(FIGURES)

# Abstracts leave the port's driver out, so the block is timed without it here too.
rename set_driving_cell {}
proc set_driving_cell { args } {}

# the block, or its abstract in a wrapper of the same ports
if { [info exists ::env(ABSTRACT)] } {
    set side abstract
    read_liberty $::env(ABSTRACT)
    set header [read [open $views/aisrx.v] 20000]
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s.*;$} $header]
    set names {}
    set connections {}
    foreach line $declarations {
        set name [lindex [string trimright $line ";"] end]
        lappend names $name
        lappend connections ".$name\($name\)"
    }
    set wrapper_file [file rootname $figures_file]_wrapper.v
    set wrapper [open $wrapper_file w]
    puts $wrapper "module chip ([join $names {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "aisrx block ([join $connections {, }]);"
    puts $wrapper endmodule
    close $wrapper
    read_verilog $wrapper_file
    link_design chip
} else {
    set side block
    set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
    }
    read_verilog $views/aisrx.v
    link_design aisrx
}

# The mode's constraints are read before the clocks propagate, so that every port delay counts from
# the clock's edge at its pin. Uncertainty is the chip's, so it is left out of the figures.
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
if { $side eq "block" } {
    read_spef $views/aisrx_$corner.spef
}

# Path ends live only until the next search, so each search's ends are read at once.
proc add_figures { figures_name direction input_names delay path_ends } {
    upvar $figures_name figures
    foreach path_end $path_ends {
        set clock [$path_end target_clk]
        set arrival [expr { [$path_end data_arrival_time] * 1e9 }]
        set first [lindex [get_property $path_end points] 0]
        set start_name [get_full_name [get_property $first pin]]
        set data [expr { $arrival - [get_property $first arrival] }]
        if { $direction eq "input" && [$path_end is_output_delay] } {
            set kind [expr { $delay eq "max" ? "through_max" : "through_min" }]
            set value $data
        } elseif { $direction eq "input" && [$path_end is_path_delay] } {
            # A reset is bound by set_max_delay -ignore_clock_latency, which no figure from the clock's edge
            # describes, so its slack under the mode's own constraints is compared at each clock edge.
            set edge [expr { [[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling" }]
            set kind slack_$edge
            set value [expr { [$path_end slack] * 1e9 }]
        } elseif { $direction eq "input" } {
            set margin [expr { [$path_end margin] * 1e9 }]
            set clock_delay [expr { [$path_end target_clk_delay] * 1e9 }]
            if { $delay eq "max" } {
                set kind setup
                set value [expr { $data + $margin - $clock_delay }]
            } else {
                set kind hold
                set value [expr { $margin + $clock_delay - $data }]
            }
        } elseif { $start_name in $input_names } {
            continue
        } else {
            regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[$path_end path] tag] -> clock_name mark
            set clock [sta::find_clock $clock_name]
            set edge [expr { [$clock time [expr { $mark eq "^" ? "rise" : "fall" }]] * 1e9 }]
            set kind [expr { $delay eq "max" ? "output_max" : "output_min" }]
            set value [expr { $arrival - $edge }]
        }

        # the binding figure: the largest setup, hold and latest delay, the smallest earliest delay and slack
        set key "$kind [get_name $clock]"
        set earliest [expr { $kind in {output_min through_min slack_rising slack_falling} }]
        if { ![dict exists $figures $key] || $earliest != ($value > [dict get $figures $key]) } {
            dict set figures $key $value
        }
    }
}

# Figures of one port and clock, in ns: setup and hold at an input from the worst paths into registers
# of that clock, the latest and earliest clock-to-output at an output from its registers, and the
# longest and shortest way through from an input to an output. Each counts from the clock's edge at
# its pin. A reset gives its worst slack against each clock instead of a setup figure.
proc port_figures { port input_names } {
    set direction [get_property $port direction]
    set figures {}
    foreach delay {max min} {
        # one clock at a time, since the paths under set_max_delay share one group
        foreach clock [all_clocks] {
            if { $direction eq "input" } {
                set path_ends [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 20]

                # A reset is searched at every end, and the abstract's pin holds a check at each clock edge for
                # each transition, so four paths are kept at an end.
                if { [lsearch -exact [lmap path_end $path_ends { $path_end is_path_delay }] 1] >= 0 } {
                    set path_ends [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1000000 \
                        -endpoint_path_count 4]
                }
            } else {
                # scan_out passes scan_en through a gate, and that path hides the register's behind it
                set path_ends [find_timing_paths -from $clock -to $port -path_delay $delay -group_path_count 20 \
                    -endpoint_path_count 5 -unique_paths_to_endpoint]
            }
            add_figures figures $direction $input_names $delay $path_ends
        }
        if { $direction eq "input" } {
            set path_ends [find_timing_paths -from $port -to [all_outputs] -path_delay $delay -group_path_count 20]
            add_figures figures $direction $input_names $delay $path_ends
        }
    }
    return $figures
}

set figures {}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set input_names {}
foreach port [all_inputs] {
    lappend input_names [get_full_name $port]
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if { $name in {VDD VSS} || $name in $clock_ports } {
        continue
    }
    dict for {key value} [port_figures $port $input_names] {
        dict set figures "$name $key" $value
    }
}
puts "$side: [dict size $figures] figures in mode $mode at $corner"
if { [dict size $figures] == 0 } {
    puts "FAIL no port of the $side is timed"
    exit 1
}

# the block writes its figures, the abstract is judged against them
if { $side eq "block" } {
    set out [open $figures_file w]
    puts $out $figures
    close $out
    exit 0
}

set limit_ps [expr { [info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 20.0 }]
set block_figures [read [open $figures_file]]
set worst_ps 0.0
set worst_at ""
set misses 0
set compared 0
set table [open [file rootname $figures_file]_compared.txt w]
puts $table [format "%-18s %-10s %-10s %9s %9s %9s" port figure clock block abstract diff_ps]
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $block_figures] [dict keys $figures]]]] {
    set in_block [dict exists $block_figures $key]
    set in_abstract [dict exists $figures $key]
    if { $in_block != $in_abstract } {
        puts "MISS $key: timed only in the [expr { $in_block ? "block" : "abstract" }]"
        puts $table [format "%-18s %-10s %-10s %9s %9s %9s" {*}$key \
            [expr { $in_block ? [format %.3f [dict get $block_figures $key]] : "-" }] \
            [expr { $in_abstract ? [format %.3f [dict get $figures $key]] : "-" }] missing]
        incr misses
        continue
    }
    set block_value [dict get $block_figures $key]
    set abstract_value [dict get $figures $key]
    set diff_ps [expr { 1000.0 * ($abstract_value - $block_value) }]
    puts $table [format "%-18s %-10s %-10s %9.3f %9.3f %9.1f" {*}$key $block_value $abstract_value $diff_ps]
    incr compared
    if { abs($diff_ps) > abs($worst_ps) } {
        set worst_ps $diff_ps
        set worst_at $key
    }
    if { abs($diff_ps) > $limit_ps } {
        incr misses
    }
}
close $table

puts "FIGURE abstract_${mode}_${corner}_compared $compared"
puts "FIGURE abstract_${mode}_${corner}_worst_ps [format %.1f $worst_ps] at $worst_at"
if { $compared == 0 || $misses > 0 } {
    puts "FAIL $mode at $corner: $misses figures of [file tail $::env(ABSTRACT)] differ from the block by more than $limit_ps ps or are missing"
    exit 1
}
puts "PASS $mode at $corner: [file tail $::env(ABSTRACT)] within $limit_ps ps of the block on $compared figures"
