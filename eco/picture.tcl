# the changed database with the used spares and the rewired nets highlighted, whole and around them
read_db $::env(ODB)
set block [ord::get_db_block]
set file [open $::env(USED)]
set used [split [string trim [read $file]] \n]
close $file
set file [open $::env(NETS)]
set nets [split [string trim [read $file]] \n]
close $file

# box around the used spares and the cells that they drive
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach name $used {
    set inst [$block findInst $name]
    set cells [list $inst]
    foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
            foreach load [[$iterm getNet] getITerms] {
                lappend cells [$load getInst]
            }
        }
    }
    foreach cell $cells {
        set bbox [$cell getBBox]
        set x_min [expr { min($x_min, [$bbox xMin]) }]
        set y_min [expr { min($y_min, [$bbox yMin]) }]
        set x_max [expr { max($x_max, [$bbox xMax]) }]
        set y_max [expr { max($y_max, [$bbox yMax]) }]
    }
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr { 20 * $dbu }]

gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/Metal1" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $used {
        select -type Inst -name $name -highlight 0
    }
    foreach name $nets {
        select -type Net -name $name -highlight 1
    }
    gui::fit
    save_image -resolution 2.0 $::env(IMAGE)
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/Metal1" visible true
    gui::set_display_controls "Layers/Metal2" visible true
    gui::set_display_controls "Layers/Metal3" visible true
    save_image -resolution 0.4 -area [list [expr { double($x_min - $margin) / $dbu }] [expr { double($y_min - $margin) / $dbu }] \
        [expr { double($x_max + $margin) / $dbu }] [expr { double($y_max + $margin) / $dbu }]] $::env(ZOOM_IMAGE)
} false
