set block [ord::get_db_block]
set core [$block getCoreArea]
set ::core_left [expr { [$core xMin] / 1e3 }]
set ::core_bottom [expr { [$core yMin] / 1e3 }]
set ::core_right [expr { [$core xMax] / 1e3 }]
set ::core_top [expr { [$core yMax] / 1e3 }]
set site [[lindex [$block getRows] 0] getSite]
set ::site_width [expr { [$site getWidth] / 1e3 }]
set ::row_height [expr { [$site getHeight] / 1e3 }]

set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set gap [expr { 2 * $halo }]
set channel 140.0

# macros by role
set ::macros {}
foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
        continue
    }
    if { ![regexp {^u_(snap_[ab][0-3]|fifo_mem|surv[01]|dline)[./]} [$inst getName] -> role] } {
        utl::error FLW 911 "macro [$inst getName] has no place in the floorplan"
    }
    dict set ::macros $role $inst
}
if { [dict size $::macros] != 12 } {
    utl::error FLW 912 "expected 12 macros, found [dict size $::macros]"
}

proc macro_width { role } {
    return [expr { [[[dict get $::macros $role] getMaster] getWidth] / 1e3 }]
}
proc macro_height { role } {
    return [expr { [[[dict get $::macros $role] getMaster] getHeight] / 1e3 }]
}

# Snap a coordinate onto the site columns or the rows, downward or upward.
proc grid_down { value origin step } {
    return [expr { $origin + floor(($value - $origin) / $step + 1e-6) * $step }]
}
proc grid_up { value origin step } {
    return [expr { $origin + ceil(($value - $origin) / $step - 1e-6) * $step }]
}
proc column_down { x } { return [grid_down $x $::core_left $::site_width] }
proc column_up { x } { return [grid_up $x $::core_left $::site_width] }
proc row_down { y } { return [grid_down $y $::core_bottom $::row_height] }
proc row_up { y } { return [grid_up $y $::core_bottom $::row_height] }

# Macro pins are all on the bottom edge, so R0 faces them south and MX north.
proc place { role x y orientation } {
    set inst [dict get $::macros $role]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "macro: $role [$inst getName] at [format %.2f $x] [format %.2f $y] $orientation"
}

# snapshot banks, a 2 x 2 block per channel on the east side, rows facing across a logic channel
set bank_width [macro_width snap_a0]
set bank_height [macro_height snap_a0]
set east_column [column_down [expr { $::core_right - $halo - $bank_width }]]
set west_column [column_down [expr { $east_column - $gap - $bank_width }]]
set a_top [row_down [expr { $::core_top - $halo - $bank_height }]]
set a_bottom [row_down [expr { $a_top - $channel - $bank_height }]]
set b_bottom [row_up [expr { $::core_bottom + $halo }]]
set b_top [row_up [expr { $b_bottom + $bank_height + $channel }]]
place snap_a0 $west_column $a_top R0
place snap_a1 $east_column $a_top R0
place snap_a2 $west_column $a_bottom MX
place snap_a3 $east_column $a_bottom MX
place snap_b0 $west_column $b_top R0
place snap_b1 $east_column $b_top R0
place snap_b2 $west_column $b_bottom MX
place snap_b3 $east_column $b_bottom MX

# North row, west of the A banks: survivor buffers next to the lanes, then the message fifo
# beside the AXI corner, all facing south to the post-processor below them. The row leaves the
# northwest corner to the clock and AXI pins.
set row_y [row_down [expr { $::core_top - $halo - [macro_height fifo_mem] }]]
set survivor1_x [column_down [expr { $west_column - $gap - [macro_width surv1] }]]
place surv1 $survivor1_x $row_y R0
set survivor0_x [column_down [expr { $survivor1_x - $gap - [macro_width surv0] }]]
place surv0 $survivor0_x $row_y R0
place fifo_mem [column_down [expr { $survivor0_x - $gap - [macro_width fifo_mem] }]] $row_y R0

# delay line in the southwest corner, facing north to the channelizer, so that no logic lies below it
place dline [column_up [expr { $::core_left + $halo }]] [row_up [expr { $::core_bottom + $halo }]] MX

# Soft blockages over each snapshot channel keep the placer out of it, apart from the cells that serve
# its banks alone, which flow/channel_cells.tcl moves there after global placement.
proc soft_blockage { x1 y1 x2 y2 } {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr { round($x1 * 1e3) }] [expr { round($y1 * 1e3) }] [expr { round($x2 * 1e3) }] [expr { round($y2 * 1e3) }]]
    $blockage setSoft
}
foreach {bottom top} [list $a_bottom $a_top $b_bottom $b_top] {
    soft_blockage [expr { $west_column - $gap }] [expr { $bottom + $bank_height }] $::core_right $top
}
