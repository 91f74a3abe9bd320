set limit_pct 8.0

if { ![file exists $::env(ODB)] } {
    puts "FAIL no database $::env(ODB)"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# repair names its hold buffers hold<N>; synthesis names its cells _<N>_
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set tree_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if { [$master isBlock] || [regexp {^sg13g2_(fill|decap)} $master_name] } {
        continue
    }
    set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
    set cell_area [expr { $cell_area + $area }]
    if { [string match clkbuf_* $name] } {
        incr tree_cells
    }
    if { [regexp {^hold[0-9]+$} $name] || ([regexp {^sg13g2_dly} $master_name] && ![regexp {^_[0-9]+_$} $name]) } {
        set hold_area [expr { $hold_area + $area }]
        incr hold_cells
    }
}
if { $tree_cells == 0 } {
    puts "FAIL $::env(ODB) has no clock tree, so hold is not repaired yet"
    exit 1
}

set share [expr { 100.0 * $hold_area / $cell_area }]
puts "FIGURE hold_cells $hold_cells"
puts "FIGURE hold_cell_area_um2 [format %.1f $hold_area]"
puts "FIGURE cell_area_um2 [format %.1f $cell_area]"
puts "FIGURE hold_area_pct [format %.2f $share]"
if { $share >= $limit_pct } {
    puts "FAIL hold cells take [format %.2f $share]% of the cell area, the limit is $limit_pct%"
    exit 1
}
puts "PASS hold cell area"
