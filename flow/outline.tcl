source $::env(PROJECT_DIR)/flow/clock_domain.tcl

# cell and macro area of the synthesized netlist
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set buffer_area 0.0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
    if { [$master isBlock] } {
        set macro_area [expr { $macro_area + $area }]
    } elseif { [regexp {^sg13g2_buf_} [$master getName]] } {
        set buffer_area [expr { $buffer_area + $area }]
        incr buffers
    } else {
        set cell_area [expr { $cell_area + $area }]
    }
}

# growth by scan flip-flops
set scan_area 0.0
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set scan_cell_area [expr { [$scan_master getWidth] * [$scan_master getHeight] / 1e6 }]
set registers [scan_registers $block]
foreach inst $registers {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
    set scan_area [expr { $scan_area + $scan_cell_area - $area }]
}

# outline at the target utilization and aspect ratio
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set placed_area [expr { $cell_area + $scan_area + $macro_area }]
set core_target [expr { $placed_area / $utilization }]
set site NULL
foreach lib [$db getLibs] {
    if { [$lib findSite CoreSite] != "NULL" } {
        set site [$lib findSite CoreSite]
    }
}
set site_width [expr { [$site getWidth] / 1e3 }]
set row_height [expr { [$site getHeight] / 1e3 }]
set core_width [expr { ceil(sqrt($core_target * $aspect) / $site_width) * $site_width }]
set core_height [expr { ceil($core_target / $core_width / $row_height) * $row_height }]
if { [info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) ne "" } {
    puts "outline: derived core [format %.2f $core_width] x [format %.2f $core_height] um, the frozen one is kept"
    lassign $::env(FROZEN_CORE) core_width core_height
}
set margin_x [expr { ceil($::env(CORE_MARGIN) / $site_width) * $site_width }]
set margin_y [expr { ceil($::env(CORE_MARGIN) / $row_height) * $row_height }]

puts "outline: standard cells [format %.0f $cell_area] um2 without $buffers synthesis buffers ([format %.0f $buffer_area] um2)"
puts "outline: scan flip-flops add [format %.0f $scan_area] um2 for [llength $registers] registers"
puts "outline: macros [format %.0f $macro_area] um2"
puts "outline: [format %.0f $placed_area] um2 / $utilization = [format %.0f $core_target] um2"
puts "outline: core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.3f [expr { $core_width / $core_height }]], utilization [format %.3f [expr { $placed_area / ($core_width * $core_height) }]]"

set die_width [format %.2f [expr { $core_width + 2 * $margin_x }]]
set die_height [format %.2f [expr { $core_height + 2 * $margin_y }]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [lmap value [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]] {
    format %.2f $value
}]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
