# One corner and one mode a session: with several corners loaded, every view gets the slow clock-to-output.
set corner $::env(CORNER)
set mode $::env(MODE)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$::env(CELL_CORNER).lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram/${macro}_$::env(MACRO_CORNER).lib
}
read_db $::env(ODB)

# The views leave the port's driver out, because the chip's own driver times each arc.
rename set_driving_cell {}
proc set_driving_cell { args } {}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS)/aisrx_$corner.spef

if { $corner eq "typ" } {
    write_sdc -no_timestamp $::env(VIEWS)/aisrx_$mode.sdc
}

# the chip's tree adds its own source latency
set_clock_latency -source 0 [all_clocks]
set view $::env(VIEWS)/aisrx_${mode}_$corner.lib
write_timing_model -library_name aisrx_${mode}_$corner -cell_name aisrx $view

# write_timing_model leaves the derates out of the setup and hold arcs of the inputs, though not out of
# the clock-to-output arcs. Each input arc is therefore moved by what the derates add on the block itself.
# It also takes the clock's insertion off every arc, also off a reset's, whose set_max_delay
# -ignore_clock_latency never counts it, so a reset arc is moved up by that insertion as well.
proc input_checks { insertion_off_resets } {
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
    }
    set checks {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if { $name in $clock_ports } {
            continue
        }
        # one clock at a time, since the paths under set_max_delay share one group
        foreach clock [all_clocks] {
            set clock_name [get_name $clock]
            foreach delay {max min} {
                set path_ends [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 20]

                # write_timing_model takes the largest check over every end. Paths under set_max_delay
                # -ignore_clock_latency rank by a slack without the clock's insertion, so the worst twenty can
                # miss that end, and such a port is searched at every end.
                if { [lsearch -exact [lmap path_end $path_ends { $path_end is_path_delay }] 1] >= 0 } {
                    set path_ends [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1000000 \
                        -endpoint_path_count 1]
                }
                foreach path_end $path_ends {
                    if { [$path_end is_output_delay] } {
                        continue
                    }
                    set start [get_property [lindex [get_property $path_end points] 0] arrival]
                    set data [expr { [$path_end data_arrival_time] * 1e9 - $start }]
                    set margin [expr { [$path_end margin] * 1e9 }]
                    set clock_delay [expr { [$path_end target_clk_delay] * 1e9 }]
                    set edge [expr { [[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling" }]

                    # A path delay from a port is a reset's bound, which every mode sets with -ignore_clock_latency.
                    # Its required time plus margin is then the bound itself at every end, and a bound that counted
                    # the insertion would differ from end to end.
                    if { [$path_end is_path_delay] } {
                        set bound [expr { ([$path_end data_required_time] + [$path_end margin]) * 1e9 }]
                        if { ![info exists bounds($name,$clock_name)] } {
                            set bounds($name,$clock_name) $bound
                        } elseif { abs($bound - $bounds($name,$clock_name)) > 0.001 } {
                            puts "Error: the path delay from $name to $clock_name counts the clock's insertion"
                            exit 1
                        }
                        if { !$insertion_off_resets } {
                            set clock_delay 0.0
                        }
                    }
                    if { $delay eq "max" } {
                        set check setup_$edge
                        set value [expr { $data + $margin - $clock_delay }]
                    } else {
                        set check hold_$edge
                        set value [expr { $margin + $clock_delay - $data }]
                    }
                    if { ![dict exists $checks $name $check $clock_name] || $value > [dict get $checks $name $check $clock_name] } {
                        dict set checks $name $check $clock_name $value
                    }
                }
            }
        }
    }
    return $checks
}
set derated [input_checks 0]
unset_timing_derate
set plain [input_checks 1]

set lines {}
set pin ""
set clock ""
set check ""
foreach line [split [read [open $view]] \n] {
    if { [regexp {^\s*pin\("(.*)"\) \{} $line -> pin] } {
        set check ""
    } elseif { [regexp {related_pin : "(.*)";} $line -> clock] } {
    } elseif { [regexp {timing_type : ((setup|hold)_(rising|falling));} $line -> check] } {
    } elseif { [regexp {timing_type :} $line] } {
        set check ""
    } elseif { $check ne "" && [dict exists $derated $pin $check $clock] && [dict exists $plain $pin $check $clock]
               && [regexp {^(\s*values\(")([-0-9.e]+)("\);)$} $line -> head value tail] } {
        set offset [expr { [dict get $derated $pin $check $clock] - [dict get $plain $pin $check $clock] }]
        set line "$head[format %.5f [expr { $value + $offset }]]$tail"
    }
    lappend lines $line
}
set out [open $view w]
puts -nonewline $out [join $lines \n]
close $out
