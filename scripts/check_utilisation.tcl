set stage $::env(STAGE)
set target_pct $::env(TARGET_PCT)
set target_aspect $::env(TARGET_ASPECT)

# area of the netlist at RTL freeze
if { ![file readable $::env(FROZEN_AREA)] } {
    puts "FAIL no figures of the frozen netlist in $::env(FROZEN_AREA)"
    exit 1
}
set frozen {}
foreach line [split [read [open $::env(FROZEN_AREA)]] \n] {
    if { [regexp {^\s*(#|$)} $line] } {
        continue
    }
    if { ![regexp {^(\w+) (\S+)$} $line -> name value] } {
        puts "FAIL unreadable line in $::env(FROZEN_AREA): $line"
        exit 1
    }
    dict set frozen $name $value
}
foreach name {commit cell_area_um2 scan_growth_um2 macro_area_um2} {
    if { ![dict exists $frozen $name] } {
        puts "FAIL $::env(FROZEN_AREA) has no $name"
        exit 1
    }
}
set frozen_area [expr { [dict get $frozen cell_area_um2] + [dict get $frozen scan_growth_um2] + [dict get $frozen macro_area_um2] }]

if { ![file exists $::env(ODB)] } {
    puts "FAIL no database $::env(ODB)"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set core_width [expr { ([$core xMax] - [$core xMin]) / $dbu }]
set core_height [expr { ([$core yMax] - [$core yMin]) / $dbu }]
set core_area [expr { $core_width * $core_height }]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr { [$site getHeight] / $dbu }]
set site_width [expr { [$site getWidth] / $dbu }]

# The outline rounds its width up to whole sites and its height up to whole rows. The core thus holds at
# least the area that the frozen netlist needs at the target and at most one row of its width more, and
# its aspect ratio moves by at most one site of the width and one row of the height.
set needed_area [expr { $frozen_area / ($target_pct / 100.0) }]
set area_slack [expr { $core_width * $row_height }]
set frozen_pct [expr { 100.0 * $frozen_area / $core_area }]
set lowest_pct [expr { 100.0 * $frozen_area / ($needed_area + $area_slack) }]
set aspect [expr { $core_width / $core_height }]
set aspect_tolerance [expr { $target_aspect * ($site_width / $core_width + $row_height / $core_height) }]

# present fill: every standard cell but fill and decap cells
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
        set macro_area [expr { $macro_area + $area }]
    } elseif { ![regexp {^sg13g2_(fill|decap)_} [$master getName]] } {
        set cell_area [expr { $cell_area + $area }]
    }
}
set present_pct [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]

puts "FIGURE ${stage}_core_um [format %.2f $core_width] x [format %.2f $core_height]"
puts "FIGURE ${stage}_frozen_area_um2 [format %.0f $frozen_area] (commit [dict get $frozen commit])"
puts "FIGURE ${stage}_frozen_utilisation_pct [format %.2f $frozen_pct] (target $target_pct, lowest on the grid [format %.2f $lowest_pct])"
puts "FIGURE ${stage}_aspect [format %.4f $aspect] (target $target_aspect +- [format %.4f $aspect_tolerance])"
puts "FIGURE ${stage}_cell_area_um2 [format %.0f $cell_area]"
puts "FIGURE ${stage}_macro_area_um2 [format %.0f $macro_area]"
puts "FIGURE ${stage}_present_utilisation_pct [format %.2f $present_pct]"

set status 0
if { $core_area < $needed_area || $core_area > $needed_area + $area_slack } {
    puts "FAIL $stage core [format %.0f $core_area] um2 is not sized for the frozen netlist at $target_pct%:\
        [format %.0f $needed_area] to [format %.0f [expr { $needed_area + $area_slack }]] um2"
    set status 1
}
if { abs($aspect - $target_aspect) > $aspect_tolerance } {
    puts "FAIL $stage aspect ratio [format %.4f $aspect] is not $target_aspect +- [format %.4f $aspect_tolerance]"
    set status 1
}
if { $status } {
    exit 1
}
puts "PASS $stage core sized for the frozen netlist at [format %.2f $frozen_pct]% (target $target_pct%) and [format %.4f $aspect]:1, present fill [format %.2f $present_pct]%"
