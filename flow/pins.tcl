set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_width [expr { [$die xMax] / 1e3 }]
set ::die_height [expr { [$die yMax] / 1e3 }]

# Ports whose names match any of the patterns, in bit order.
proc ports { patterns } {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
            continue
        }
        foreach pattern $patterns {
            if { [string match $pattern $name] } {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Spread pins evenly over a stretch of one die edge, on the routing grid.
proc place_side { side names from to } {
    set count [llength $names]
    set step [expr { $count > 1 ? ($to - $from) / ($count - 1) : 0 }]
    set index 0
    foreach name $names {
        set along [expr { $from + $index * $step }]
        switch $side {
            north {
                set location [list [expr { round($along / 0.48) * 0.48 }] $::die_height]
                place_pin -pin_name $name -layer Metal2 -location $location -pin_size {0.2 1.0} -force_to_die_boundary
            }
            south {
                set location [list [expr { round($along / 0.48) * 0.48 }] 0]
                place_pin -pin_name $name -layer Metal2 -location $location -pin_size {0.2 1.0} -force_to_die_boundary
            }
            west {
                set location [list 0 [expr { round($along / 0.42) * 0.42 }]]
                place_pin -pin_name $name -layer Metal3 -location $location -pin_size {1.0 0.2} -force_to_die_boundary
            }
        }
        incr index
    }
}

# clock and reset at the northwest corner
place_side north {clk rst_n} 40 50

# axi4-lite and interrupt, north, in the corner west of the macro row
set axi_signals [lsearch -all -inline -not -regexp [ports {s_axi_*}] {^s_axi_(aclk|aresetn)$}]
place_side north [concat {s_axi_aclk s_axi_aresetn} $axi_signals {irq}] 58 [expr { 0.07 * $::die_width }]

# sample input, west, mid-height
set sample_span [expr { 0.42 * 8 * 32 }]
place_side west [concat {smp_valid} [ports {smp_i*}] [ports {smp_q*}]] \
    [expr { ($::die_height - $sample_span) / 2 }] [expr { ($::die_height + $sample_span) / 2 }]

# jtag and scan, south, between the delay line and the B banks
place_side south [ports {jtag_*}] [expr { 0.25 * $::die_width }] [expr { 0.29 * $::die_width }]
place_side south [concat {scan_en scan_mode} [ports {scan_in*}] [ports {scan_out*}]] \
    [expr { 0.31 * $::die_width }] [expr { 0.52 * $::die_width }]
