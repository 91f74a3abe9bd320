source flow/clock_domain.tcl

# Counted as flow/outline.tcl counts the netlist that the floorplan stage reads.
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# cells without synthesis buffers, and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
        set macro_area [expr { $macro_area + $area }]
    } elseif { ![regexp {^sg13g2_buf_} [$master getName]] } {
        set cell_area [expr { $cell_area + $area }]
    }
}

# growth by scan flip-flops
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set scan_cell_area [expr { [$scan_master getWidth] * [$scan_master getHeight] / $dbu / $dbu }]
set registers [scan_registers $block]
set scan_area 0.0
foreach inst $registers {
    set master [$inst getMaster]
    set scan_area [expr { $scan_area + $scan_cell_area - [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
}

if { $cell_area == 0 || $macro_area == 0 || [llength $registers] == 0 } {
    puts "FAIL the netlist in $::env(ODB) has no cells, macros or scan registers"
    exit 1
}
set out [open $::env(FIGURES).partial w]
puts $out "# written by make frozen-area (scripts/frozen_area.tcl) from the flow's synthesis of commit $::env(COMMIT)"
puts $out "commit $::env(COMMIT)"
puts $out "cell_area_um2 [format %.3f $cell_area]"
puts $out "scan_registers [llength $registers]"
puts $out "scan_growth_um2 [format %.3f $scan_area]"
puts $out "macro_area_um2 [format %.3f $macro_area]"
close $out
file rename -force $::env(FIGURES).partial $::env(FIGURES)
puts "frozen netlist of $::env(COMMIT): cells [format %.0f $cell_area] um2, scan growth [format %.0f $scan_area] um2\
    for [llength $registers] registers, macros [format %.0f $macro_area] um2"
