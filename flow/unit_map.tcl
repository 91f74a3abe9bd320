# cell boxes by unit, for flow/unit_map.py
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die 0 0 [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]] } {
        continue
    }
    set box [$inst getBBox]
    set name [string map {\\ {}} [$inst getName]]
    if { [$master isBlock] } {
        set unit macro
    } elseif { [regexp {^(g_lane\[[0-9]+\]|u_snapshot\.g_bank\[[0-9]+\]|u_[a-z0-9_]+)\.} $name -> unit] } {
    } else {
        set unit other
    }
    puts $out "$unit [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }] [expr { [$inst findITerm CLK] != "NULL" && [$inst findITerm D] != "NULL" }]"
}
close $out
