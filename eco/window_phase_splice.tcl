# Copies the touched nets' wires from the scratch session's DEF into the edited database.
read_db $::env(EDIT_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set file [open $::env(WIRES)]
set count 0
while { [gets $file line] >= 0 } {
    lassign $line name steps
    set net [$block findNet $name]
    if { $net == "NULL" } {
        utl::error FLW 1131 "no net $name in the database"
    }
    if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
    }
    if { [llength $steps] == 0 } {
        continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach step $steps {
        set values [lassign $step kind]
        switch -- $kind {
            path {
                lassign $values layer type
                $encoder newPath [$tech findLayer $layer] $type
            }
            point {
                $encoder addPoint {*}$values
            }
            point_ext {
                $encoder addPoint {*}$values
            }
            via {
                set via [$tech findVia $values]
                if { $via != "NULL" } {
                    $encoder addTechVia $via
                } else {
                    set via [$block findVia $values]
                    if { $via == "NULL" } {
                        utl::error FLW 1132 "$name: no via $values in the database"
                    }
                    $encoder addVia $via
                }
            }
            rect {
                $encoder addRect {*}$values
            }
        }
    }
    $encoder end
    incr count
}
close $file
puts "wires copied: $count"

# the rerouted nets take the scratch session's global route as their guides, so that the database can be
# estimated and changed again like the flow's own
set file [open $::env(GUIDES)]
set guides [dict create]
set name ""
while { [gets $file line] >= 0 } {
    set line [string trim $line]
    if { $line eq "(" || $line eq "" } {
        continue
    } elseif { $line eq ")" } {
        set name ""
    } elseif { $name eq "" } {
        set name $line
    } else {
        dict lappend guides $name $line
    }
}
close $file
set count 0
foreach name [dict keys $guides] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
        utl::error FLW 1134 "no net $name for its guides"
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach box [dict get $guides $name] {
        lassign $box x1 y1 x2 y2 layer
        set layer [$tech findLayer $layer]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
    incr count
}
puts "guides replaced: $count nets"
foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" && [llength [$net getGuides]] == 0 } {
        utl::error FLW 1135 "[$net getName] is routed but has no guides"
    }
}
write_db $::env(ECO_ODB)
