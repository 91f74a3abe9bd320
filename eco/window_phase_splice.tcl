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
write_db $::env(ECO_ODB)
