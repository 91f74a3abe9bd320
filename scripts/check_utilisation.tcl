set tolerance_pct 1.0

if { ![file exists $::env(ODB)] } {
    puts "FAIL no database $::env(ODB)"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set core_area [expr { ([$core xMax] - [$core xMin]) / $dbu * ([$core yMax] - [$core yMin]) / $dbu }]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
        set macro_area [expr { $macro_area + $area }]
    } elseif { ![regexp {^sg13g2_(fill|decap)} [$master getName]] } {
        set cell_area [expr { $cell_area + $area }]
    }
}
set utilisation [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set stage $::env(STAGE)
puts "FIGURE ${stage}_core_area_um2 [format %.0f $core_area]"
puts "FIGURE ${stage}_cell_area_um2 [format %.0f $cell_area]"
puts "FIGURE ${stage}_macro_area_um2 [format %.0f $macro_area]"
puts "FIGURE ${stage}_utilisation_pct [format %.2f $utilisation]"

# the floorplan is held to the utilization that the outline was sized for, later stages are reported
if { [info exists ::env(TARGET_PCT)] && $::env(TARGET_PCT) != "" } {
    if { abs($utilisation - $::env(TARGET_PCT)) > $tolerance_pct } {
        puts "FAIL $stage utilisation [format %.2f $utilisation]%, the outline was sized for $::env(TARGET_PCT)% +- $tolerance_pct"
        exit 1
    }
    puts "PASS $stage utilisation within $tolerance_pct of $::env(TARGET_PCT)%"
}
