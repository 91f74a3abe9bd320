source flow/clock_domain.tcl

set failures 0
proc fail { message } {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass { message } {
    puts "pass $message"
}

# Value of an exported setting in one of the flow's stage files.
proc setting { file name } {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if { ![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value] } {
        error "$name is not set in $file"
    }
    return [string trim $value]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core_left [expr { [$core xMin] / $dbu }]
set core_bottom [expr { [$core yMin] / $dbu }]
set core_width [expr { ([$core xMax] - [$core xMin]) / $dbu }]
set core_height [expr { ([$core yMax] - [$core yMin]) / $dbu }]
set die_width [expr { [$die xMax] / $dbu }]
set die_height [expr { [$die yMax] / $dbu }]

# outline and utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
        set macro_area [expr { $macro_area + $area }]
        lappend macros $inst
    } elseif { ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]] } {
        set cell_area [expr { $cell_area + $area }]
    }
}
set utilization [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]
set aspect [expr { $core_width / $core_height }]
set target [setting flow/floorplan.mk FLOORPLAN_UTILIZATION]
set target_aspect [setting flow/floorplan.mk FLOORPLAN_ASPECT]
if { abs($aspect - $target_aspect) > 0.05 } {
    fail "core aspect [format %.3f $aspect], target $target_aspect"
} else {
    pass "core [format %.1f $core_width] x [format %.1f $core_height] um, aspect [format %.3f $aspect]"
}
if { $utilization < $target - 0.03 || $utilization > $target + 0.15 } {
    fail "utilization [format %.3f $utilization] against a target of $target at synthesis"
} else {
    pass "utilization [format %.3f $utilization] (target $target at synthesis, placement adds buffers)"
}

# macros: twelve, on the placement grid, apart by their halos, pins toward the logic
set halo [lindex [setting flow/floorplan.mk MACRO_PLACE_HALO] 0]
set row [lindex [$block getRows] 0]
set site_width [expr { [[$row getSite] getWidth] / $dbu }]
set row_height [expr { [[$row getSite] getHeight] / $dbu }]
if { [llength $macros] != 12 } {
    fail "[llength $macros] macros, 12 expected"
}
set roles {}
foreach inst $macros {
    set box [$inst getBBox]
    set x [expr { [$box xMin] / $dbu }]
    set y [expr { [$box yMin] / $dbu }]
    set name [$inst getName]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    set column [expr { ($x - $core_left) / $site_width }]
    set line [expr { ($y - $core_bottom) / $row_height }]
    if { abs($column - round($column)) > 1e-3 || abs($line - round($line)) > 1e-3 } {
        fail "$name at $x $y is off the placement grid"
    }
    if { [$box xMin] < [$core xMin] + $halo * $dbu || [$box xMax] > [$core xMax] - $halo * $dbu ||
         [$box yMin] < [$core yMin] + $halo * $dbu || [$box yMax] > [$core yMax] - $halo * $dbu } {
        fail "$name is closer than its $halo um halo to the core edge"
    }
    foreach other $macros {
        if { $other == $inst } {
            continue
        }
        set second [$other getBBox]
        set gap_x [expr { max([$second xMin] - [$box xMax], [$box xMin] - [$second xMax]) / $dbu }]
        set gap_y [expr { max([$second yMin] - [$box yMax], [$box yMin] - [$second yMax]) / $dbu }]
        if { max($gap_x, $gap_y) < 2 * $halo - 1e-3 } {
            fail "$name and [$other getName] are [format %.2f [expr { max($gap_x, $gap_y) }]] um apart, halos need [expr { 2 * $halo }]"
        }
    }
    if { [regexp {^u_(snap_[ab][0-3]|fifo_mem|surv[01]|dline)[./]} $name -> role] } {
        dict set roles $role $inst
    } else {
        fail "$name has no role in the floorplan"
    }
}
pass "[llength $macros] macros checked for grid, halos and edges"

# pins on the bottom edge: R0 faces south, MX north
proc facing { inst } {
    return [dict get {R0 south MX north R180 north MY south} [$inst getOrient]]
}
proc center_y { inst } {
    set box [$inst getBBox]
    return [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}
foreach channel {a b} {
    foreach {upper lower} {0 2 1 3} {
        if { ![dict exists $roles snap_$channel$upper] || ![dict exists $roles snap_$channel$lower] } {
            fail "snapshot bank pair $channel$upper $channel$lower missing"
            continue
        }
        set top [dict get $roles snap_$channel$upper]
        set bottom [dict get $roles snap_$channel$lower]
        set spacing [expr { ([[$top getBBox] yMin] - [[$bottom getBBox] yMax]) / $dbu }]
        if { [facing $top] != "south" || [facing $bottom] != "north" || $spacing < 120 || $spacing > 160 } {
            fail "banks $channel$upper and $channel$lower: pins [facing $top] and [facing $bottom], channel [format %.1f $spacing] um"
        } else {
            pass "banks $channel$upper and $channel$lower face a [format %.1f $spacing] um channel"
        }
    }
}
foreach {role side} {fifo_mem south surv0 south surv1 south} {
    if { [dict exists $roles $role] && [facing [dict get $roles $role]] != $side } {
        fail "$role pins face [facing [dict get $roles $role]], $side expected"
    }
}
set east [expr { $core_left + $core_width / 2 }]
foreach role {snap_a0 snap_a1 snap_a2 snap_a3 snap_b0 snap_b1 snap_b2 snap_b3} {
    if { [dict exists $roles $role] && ([[[dict get $roles $role] getBBox] xMin] + [[[dict get $roles $role] getBBox] xMax]) / 2.0 / $dbu < $east } {
        fail "$role is not in the east half"
    }
}
foreach role {fifo_mem surv0 surv1} {
    if { [dict exists $roles $role] && [center_y [dict get $roles $role]] / $dbu < $core_bottom + $core_height / 2 } {
        fail "$role is not in the north half"
    }
}
if { [dict exists $roles dline] } {
    set dline [dict get $roles dline]
    if { [[$dline getBBox] xMin] / $dbu > $core_left + $core_width / 4 || [center_y $dline] / $dbu > $core_bottom + $core_height / 4 ||
         [facing $dline] != "north" } {
        fail "delay line is not in the southwest corner facing north"
    }
}

# each snapshot bank's arbiter, its enables included, inside its block's channel between the rows
set arbiter_cells 0
set outside 0
for { set bank 0 } { $bank < 8 } { incr bank } {
    set channel [expr { $bank < 4 ? "a" : "b" }]
    set own snap_$channel[expr { $bank % 4 }]
    set missing 0
    foreach index {0 1 2 3} {
        if { ![dict exists $roles snap_$channel$index] } {
            incr missing
        }
    }
    if { $missing } {
        fail "bank $bank: the $channel block lacks $missing banks"
        continue
    }
    set left [[[dict get $roles snap_${channel}0] getBBox] xMin]
    set right [[[dict get $roles snap_${channel}0] getBBox] xMax]
    set bottom [[[dict get $roles snap_${channel}2] getBBox] yMax]
    set top [[[dict get $roles snap_${channel}0] getBBox] yMin]
    foreach index {0 1 2 3} {
        set box [[dict get $roles snap_$channel$index] getBBox]
        set left [expr { min($left, [$box xMin]) }]
        set right [expr { max($right, [$box xMax]) }]
        if { $index < 2 } {
            set top [expr { min($top, [$box yMin]) }]
        } else {
            set bottom [expr { max($bottom, [$box yMax]) }]
        }
    }
    # the channel runs on through the halos at its ends, to the core's east edge
    set left [expr { $left - round($halo * $dbu) }]
    set right [expr { max($right + round($halo * $dbu), [$core xMax]) }]
    set prefix "u_snapshot.g_bank\\\[$bank\\\].u_arbiter."
    set count 0
    foreach inst [$block getInsts] {
        if { [string first $prefix [$inst getName]] != 0 } {
            continue
        }
        incr count
        set box [$inst getBBox]
        if { [$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $bottom || [$box yMax] > $top } {
            incr outside
            if { $outside <= 10 } {
                fail "[$inst getName] at [format %.1f [expr { [$box xMin] / $dbu }]] [format %.1f [expr { [$box yMin] / $dbu }]] lies outside the channel of $own, between $channel rows ([format %.1f [expr { $left / $dbu }]] to [format %.1f [expr { $right / $dbu }]], [format %.1f [expr { $bottom / $dbu }]] to [format %.1f [expr { $top / $dbu }]] um)"
            }
        }
    }
    if { $count == 0 } {
        fail "no arbiter register of bank $bank ($own) found"
    }
    incr arbiter_cells $count
}
if { $outside > 10 } {
    fail "[expr { $outside - 10 }] more arbiter cells outside their channels"
}
if { $outside == 0 && $arbiter_cells > 0 } {
    pass "$arbiter_cells arbiter cells of 8 banks inside their channels"
}

# standard cells keep out of the halos
set intruders 0
foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set margin [expr { round($halo * $dbu) - 1 }]
        if { [$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
             [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin } {
            incr intruders
            if { $intruders <= 5 } {
                fail "[$inst getName] lies inside the halo of [$macro getName]"
            }
        }
    }
}
if { $intruders == 0 } {
    pass "no standard cell inside a macro halo"
}

# pin sides
proc side_of { bterm } {
    global dbu die_width die_height
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set distances [list [list north [expr { $die_height - $y }]] [list south $y] [list west $x] [list east [expr { $die_width - $x }]]]
    return [list [lindex [lsort -real -index 1 $distances] 0 0] $x $y]
}
# AXI pins west of the north macro row, JTAG and scan pins between the delay line and the B block
set north_row_left $die_width
set south_gap_left 0.0
set south_gap_right $die_width
foreach inst $macros {
    set box [$inst getBBox]
    if { [$box yMax] / $dbu > $core_bottom + $core_height - 2 * $halo - 1 } {
        set north_row_left [expr { min($north_row_left, [$box xMin] / $dbu) }]
    }
    if { [$box yMin] / $dbu < $core_bottom + 2 * $halo + 1 } {
        if { [dict exists $roles dline] && $inst eq [dict get $roles dline] } {
            set south_gap_left [expr { [$box xMax] / $dbu }]
        } else {
            set south_gap_right [expr { min($south_gap_right, [$box xMin] / $dbu) }]
        }
    }
}
set pin_failures 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if { [[$box getTechLayer] getName] != "TopMetal1" } {
                    fail "supply pin $name on [[$box getTechLayer] getName]"
                }
            }
        }
        set north 0
        set south 0
        foreach pin [$bterm getBPins] {
            set y [expr { ([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2.0 / $dbu }]
            if { $y > 0.9 * $die_height } {
                incr north
            } elseif { $y < 0.1 * $die_height } {
                incr south
            }
        }
        if { $north != 3 || $south != 3 || [llength [$bterm getBPins]] != 6 } {
            fail "supply $name has $north pins north and $south south of [llength [$bterm getBPins]], three each expected"
        }
        continue
    }
    if { [llength [$bterm getBPins]] == 0 } {
        fail "port $name is not placed"
        incr pin_failures
        continue
    }
    lassign [side_of $bterm] side x y
    switch -glob $name {
        clk - rst_n { set expected north; set inside [expr { $x < 0.1 * $die_width }] }
        s_axi_* - irq { set expected north; set inside [expr { $x < $north_row_left }] }
        smp_* { set expected west; set inside [expr { abs($y - $die_height / 2) < $die_height / 6 }] }
        jtag_* - scan_* { set expected south; set inside [expr { $x > $south_gap_left && $x < $south_gap_right }] }
        default { set expected none; set inside 0 }
    }
    if { $side != $expected || !$inside } {
        fail "port $name on the $side side at [format %.1f $x] [format %.1f $y], $expected expected"
        incr pin_failures
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if { [[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5} } {
                fail "port $name on [[$box getTechLayer] getName]"
                incr pin_failures
            }
        }
    }
}
if { $pin_failures == 0 } {
    pass "every signal port on its side"
}

# routing layers and the grid's top metal
set min_layer [setting flow/floorplan.mk MIN_ROUTING_LAYER]
set max_layer [setting flow/floorplan.mk MAX_ROUTING_LAYER]
if { $min_layer != "Metal2" || $max_layer != "Metal5" } {
    fail "signal layers $min_layer to $max_layer, Metal2 to Metal5 expected"
} else {
    pass "signal layers $min_layer to $max_layer"
}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if { ![$box isVia] && [[$box getTechLayer] getName] == "TopMetal2" } {
                fail "$name has TopMetal2 in the grid"
                break
            }
        }
    }
}

# scan chains, traced from each scan_in through buffers and lockup latches to its scan_out gate
proc drives_port { net } {
    if { [$net getBTerms] != "" } {
        return 1
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if { [$iterm isInputSignal] && [string match sg13g2_buf_* $master] } {
            if { [drives_port [[[$iterm getInst] findITerm X] getNet]] } {
                return 1
            }
        }
    }
    return 0
}

proc next_stage { net } {
    set found {}
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { [string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master] } {
            lappend found {*}[next_stage [[$inst findITerm X] getNet]]
        } elseif { $pin == "SCD" || ($pin == "D" && [string match sg13g2_dllrq* $master]) ||
                   ($pin == "A" && $master == "sg13g2_and2_1" && [drives_port [[$inst findITerm X] getNet]]) } {
            lappend found $iterm
        }
    }
    return $found
}
set chain_lengths {}
set on_chain {}
for { set chain 0 } { $chain < 8 } { incr chain } {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set latches 0
    set previous_domain ""
    set last ""
    set ended 0
    for { set step 0 } { $step < 100000 } { incr step } {
        set stages [next_stage $net]
        if { [llength $stages] != 1 } {
            fail "chain $chain breaks after $length registers ([llength $stages] scan loads on [$net getName])"
            break
        }
        set iterm [lindex $stages 0]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { $master == "sg13g2_and2_1" } {
            set out [[[$inst findITerm X] getNet] getName]
            set ended 1
            break
        }
        if { [string match sg13g2_dllrq* $master] } {
            incr latches
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set domain [clock_domain $inst]
        if { $previous_domain != "" && $domain != $previous_domain && $latches == 0 } {
            fail "chain $chain passes from $previous_domain to $domain at [$inst getName] without a lockup latch"
        }
        set latches 0
        set previous_domain $domain
        incr length
        dict set on_chain [$inst getName] $chain
        set last $inst
        set net [[$inst findITerm Q] getNet]
    }
    if { $ended && $last != "" && [string match {*stage1$*} [$last getName]] } {
        fail "chain $chain ends on a synchronizer's first stage [$last getName]"
    }
    lappend chain_lengths $length
}
set registers [scan_registers $block]
set missing 0
foreach inst $registers {
    if { ![dict exists $on_chain [$inst getName]] } {
        incr missing
    }
}
foreach inst [$block getInsts] {
    if { [regexp {^sg13g2_s?dfrbpq?_} [[$inst getMaster] getName]] && [clock_domain $inst] == "jtag_tck" && [dict exists $on_chain [$inst getName]] } {
        fail "tck register [$inst getName] is on a chain"
    }
}
if { $missing } {
    fail "$missing of [llength $registers] registers are on no chain"
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
if { $shortest == 0 || ($longest - $shortest) > 0.02 * $shortest } {
    fail "chain lengths $chain_lengths, longest more than 2% over shortest"
} else {
    pass "eight chains of $chain_lengths registers, [format %.2f [expr { 100.0 * ($longest - $shortest) / $shortest }]]% apart"
}

if { $failures } {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
