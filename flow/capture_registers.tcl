set block [ord::get_db_block]

# bank cells first, so that the capture registers then take their sites beside the pins
source $::env(PROJECT_DIR)/flow/channel_cells.tcl

proc pin_center { iterm } {
    set box [$iterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# read-data pins and the register that each one drives
set captures {}
set faults 0
foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
        continue
    }
    foreach iterm [$macro getITerms] {
        if { ![string match A_DOUT* [[$iterm getMTerm] getName]] } {
            continue
        }
        set pin "[$macro getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if { $net == "NULL" } {
            puts "capture: $pin drives nothing"
            incr faults
            continue
        }
        set loads {}
        foreach load [$net getITerms] {
            if { $load ne $iterm } {
                lappend loads $load
            }
        }
        set load [lindex $loads 0]
        if { [llength $loads] != 1 || [$net getBTermCount] > 0 || [[$load getMTerm] getName] ne "D" ||
             [[$load getInst] findITerm CLK] == "NULL" } {
            set names [lmap load $loads { string cat [[$load getInst] getName] / [[$load getMTerm] getName] }]
            puts "capture: $pin drives [llength $loads] pins ([join $names {, }]) and [$net getBTermCount] ports"
            incr faults
            continue
        }
        lappend captures [list $macro $iterm [$load getInst]]
    }
}
if { $faults > 0 } {
    utl::error FLW 971 "$faults macro read-data pins drive something other than one register data pin"
}
if { [llength $captures] == 0 } {
    utl::error FLW 972 "no macro read-data pin found"
}

# Rows outside every macro, with the rows' own orientation. Capture registers claim sites among
# themselves only; detailed placement then moves the logic that global placement left there.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set clear 1
    foreach macro [$block getInsts] {
        if { [[$macro getMaster] isBlock] } {
            set macro_box [$macro getBBox]
            if { [$box yMin] < [$macro_box yMax] && [$box yMax] > [$macro_box yMin] &&
                 [$box xMin] < [$macro_box xMax] && [$box xMax] > [$macro_box xMin] } {
                set clear 0
                break
            }
        }
    }
    if { $clear } {
        lappend rows $row
    }
}
set site_width [[[lindex $rows 0] getSite] getWidth]

# each register in the nearest free span of a row beside its pin
set taken [dict create]
set moved 0
set longest_before 0
set longest_after 0
foreach capture $captures {
    lassign $capture macro iterm register
    lassign [pin_center $iterm] pin_x pin_y
    set data [$register findITerm D]
    lassign [pin_center $data] data_x data_y
    set before [expr { abs($data_x - $pin_x) + abs($data_y - $pin_y) }]
    set width [[$register getMaster] getWidth]

    set ranked {}
    foreach row $rows {
        set box [$row getBBox]
        if { $pin_x - $width < [$box xMin] || $pin_x + $width > [$box xMax] } {
            continue
        }
        lappend ranked [list [expr { abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) }] $row]
    }
    set location ""
    foreach entry [lsort -integer -index 0 $ranked] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set x [expr { [$box xMin] + round(($pin_x - $width / 2 - [$box xMin]) / double($site_width)) * $site_width }]
        foreach offset {0 1 -1 2 -2} {
            set left [expr { $x + $offset * $width }]
            set clear 1
            set spans {}
            if { [dict exists $taken $row] } {
                set spans [dict get $taken $row]
            }
            foreach span $spans {
                if { $left < [lindex $span 1] && $left + $width > [lindex $span 0] } {
                    set clear 0
                    break
                }
            }
            if { $clear } {
                set location [list $left [$box yMin] [$row getOrient]]
                dict lappend taken $row [list $left [expr { $left + $width }]]
                break
            }
        }
        if { $location ne "" } {
            break
        }
    }
    if { $location eq "" } {
        utl::error FLW 973 "no free site beside [$macro getName]/[[$iterm getMTerm] getName]"
    }
    lassign $location x y orient
    $register setOrient $orient
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    lassign [pin_center $data] data_x data_y
    set after [expr { abs($data_x - $pin_x) + abs($data_y - $pin_y) }]
    set longest_before [expr { max($longest_before, $before) }]
    set longest_after [expr { max($longest_after, $after) }]
    incr moved
}
puts [format "capture: %d registers beside their macro pins, longest pin distance %.1f um before, %.1f um after" \
    $moved [expr { $longest_before / 1e3 }] [expr { $longest_after / 1e3 }]]

# chains are ordered by location, so they are stitched once the capture registers sit at their macros
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# spare cells come after the stitching, so that no chain takes them
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
