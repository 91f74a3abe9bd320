read_db $::env(ODB)
set block [ord::get_db_block]

# one feed point at the middle of each supply pin
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr { ([$box xMin] + [$box xMax]) / 2e3 }]
            set y [expr { ([$box yMin] + [$box yMax]) / 2e3 }]
            puts "source $name [[$box getTechLayer] getName] [format %.2f $x] [format %.2f $y]"
        }
    }
}
