set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# A group holds the cells below, each with its inputs on the group's tie cell named beside it. No tie
# cell drives more than eight pins, the Liberty fanout limit. The flip-flop and its tie cell stay without dont_touch,
# because the tree builder stops on a dont_touch register (ODB-0370); its clock pin is tied low,
# so it is no clock sink, and its scan enable is tied low, so it is on no chain.
set group {
    inverter_0 sg13g2_inv_1 low
    inverter_1 sg13g2_inv_1 low
    inverter_2 sg13g2_inv_1 low
    inverter_3 sg13g2_inv_1 low
    nand_0 sg13g2_nand2_1 high
    nand_1 sg13g2_nand2_1 high
    nor_0 sg13g2_nor2_1 high
    nor_1 sg13g2_nor2_1 high
    mux sg13g2_mux2_1 low
    buffer sg13g2_buf_2 low
    register sg13g2_sdfrbpq_1 held
}
set ties {
    low sg13g2_tielo L_LO
    high sg13g2_tiehi L_HI
    held sg13g2_tielo L_LO
}

proc master_area { master dbu } {
    return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# area of one group and of the standard cells placed so far
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group_area 0.0
set group_width $site_width
foreach { name master_name tie } $group {
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
        utl::error FLW 981 "no master $master_name"
    }
    set group_area [expr { $group_area + [master_area $master $dbu] }]
    incr group_width [expr { [$master getWidth] + $site_width }]
}
foreach { tie master_name pin } $ties {
    set master [$db findMaster $master_name]
    set group_area [expr { $group_area + [master_area $master $dbu] }]
    incr group_width [expr { [$master getWidth] + $site_width }]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]] } {
        set cell_area [expr { $cell_area + [master_area $master $dbu] }]
    }
}

# The spares take 1% of the cell area at global placement. The tree, repair and hold buffers add
# 15 to 20% after this step, so they end at about 0.83% of the final cell area.
set area_share 0.01
set target [expr { max(1, round($area_share * $cell_area / $group_area)) }]

# logic region: the rows, less the macros with their halos and every placement blockage
lassign $::env(SPARE_MACRO_HALO) halo_x halo_y
set keepouts {}
foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if { $halo != "NULL" } {
        lappend keepouts [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
            [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
    } else {
        lappend keepouts [list [expr { [$box xMin] - round($halo_x * $dbu) }] [expr { [$box yMin] - round($halo_y * $dbu) }] \
            [expr { [$box xMax] + round($halo_x * $dbu) }] [expr { [$box yMax] + round($halo_y * $dbu) }]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set segments {}
set region_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if { $y1 >= [$box yMax] || $y2 <= [$box yMin] } {
            continue
        }
        set remaining {}
        foreach span $spans {
            lassign $span left right
            if { $x2 <= $left || $x1 >= $right } {
                lappend remaining $span
                continue
            }
            if { $x1 > $left } {
                lappend remaining [list $left $x1]
            }
            if { $x2 < $right } {
                lappend remaining [list $x2 $right]
            }
        }
        set spans $remaining
    }
    foreach span $spans {
        lassign $span left right
        if { $right - $left >= $group_width } {
            lappend segments [list $row $left $right]
            set region_area [expr { $region_area + double($right - $left) * [$box dy] }]
        }
    }
}
if { [llength $segments] == 0 } {
    utl::error FLW 982 "no row segment outside the macros is wide enough for a spare group"
}

# group sites on a square grid over the core, kept where a whole group fits in a segment
proc grid_sites { pitch segments core width } {
    set sites {}
    for { set y [expr { [$core yMin] + $pitch / 2.0 }] } { $y < [$core yMax] } { set y [expr { $y + $pitch }] } {
        for { set x [expr { [$core xMin] + $pitch / 2.0 }] } { $x < [$core xMax] } { set x [expr { $x + $pitch }] } {
            set left [expr { round($x - $width / 2.0) }]
            foreach segment $segments {
                lassign $segment row start end
                set box [$row getBBox]
                if { $y >= [$box yMin] && $y < [$box yMax] && $left >= $start && $left + $width <= $end } {
                    lappend sites [list $row $left]
                    break
                }
            }
        }
    }
    return $sites
}

# The macros cut away grid points unevenly, so the pitch is searched by bisection, from the region's
# area shared out among the groups, until the grid holds the target count.
set core [$block getCoreArea]
set pitch [expr { sqrt($region_area / $target) }]
set low [expr { $pitch / 2.0 }]
set high [expr { $pitch * 2.0 }]
set best_sites {}
set best_pitch $pitch
for { set step 0 } { $step < 30 } { incr step } {
    set sites [grid_sites $pitch $segments $core $group_width]
    if { $best_sites == {} || abs([llength $sites] - $target) < abs([llength $best_sites] - $target) } {
        set best_sites $sites
        set best_pitch $pitch
    }
    if { [llength $sites] == $target } {
        break
    } elseif { [llength $sites] > $target } {
        set low $pitch
    } else {
        set high $pitch
    }
    set pitch [expr { ($low + $high) / 2.0 }]
}

# Groups, each in one row from its grid point, fixed and with a free site beside every cell. Abutted
# and moved by detailed placement, a spare MUX2's output in run signoff-12 could not be reached past the
# tie cell beside it without a short on Metal1.
set number 0
foreach site $best_sites {
    lassign $site row left
    set box [$row getBBox]
    set x [expr { [$box xMin] + (($left - [$box xMin]) / $site_width + 1) * $site_width }]
    set tie_nets [dict create]
    foreach { tie master_name pin } $ties {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${number}_tie_$tie"]
        set net [odb::dbNet_create $block "spare_${number}_$tie"]
        [$inst findITerm $pin] connect $net
        dict set tie_nets $tie $net
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        incr x [expr { [[$inst getMaster] getWidth] + $site_width }]
    }
    foreach { name master_name tie } $group {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${number}_$name"]
        foreach iterm [$inst getITerms] {
            if { [$iterm isInputSignal] } {
                $iterm connect [dict get $tie_nets $tie]
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        incr x [expr { [[$inst getMaster] getWidth] + $site_width }]
    }
    incr number
}

# supplies first, since global_connect skips dont_touch cells
global_connect
foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] && ![string match spare_*_register [$inst getName]] &&
         ![string match spare_*_tie_held [$inst getName]] } {
        $inst setDoNotTouch 1
    }
}
set spare_area [expr { $number * $group_area }]
puts [format "spare cells: %d groups of %.1f um2 on a %.1f um grid (target %d), %.0f um2, %.2f%% of %.0f um2 of cells" \
    $number $group_area [expr { $best_pitch / $dbu }] $target $spare_area [expr { 100.0 * $spare_area / $cell_area }] $cell_area]
if { $number == 0 } {
    utl::error FLW 983 "no spare group placed"
}
