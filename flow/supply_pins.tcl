set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set core [$block getCoreArea]
set core_width [expr { [$core xMax] - [$core xMin] }]
set pin_length 5000

# six TopMetal1 pins a rail, at both ends of three stripes, where the chip's TopMetal2 lands
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if { $bterm == "NULL" } {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT

    # upright stripes that span most of the core
    set stripes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if { [$box isVia] || [$box getTechLayer] != $layer || [$box getDX] > [$box getDY] } {
                continue
            }
            if { [$box getDY] > 0.9 * ([$core yMax] - [$core yMin]) } {
                lappend stripes $box
            }
        }
    }
    if { [llength $stripes] < 3 } {
        utl::error FLW 931 "$name has [llength $stripes] TopMetal1 stripes across the core, three needed"
    }

    foreach fraction {0.1667 0.5 0.8333} {
        set target [expr { [$core xMin] + $fraction * $core_width }]
        set best ""
        foreach box $stripes {
            set distance [expr { abs(([$box xMin] + [$box xMax]) / 2.0 - $target) }]
            if { $best == "" || $distance < $best_distance } {
                set best $box
                set best_distance $distance
            }
        }
        set north [odb::dbBPin_create $bterm]
        odb::dbBox_create $north $layer [$best xMin] [expr { [$best yMax] - $pin_length }] [$best xMax] [$best yMax]
        $north setPlacementStatus FIRM
        set south [odb::dbBPin_create $bterm]
        odb::dbBox_create $south $layer [$best xMin] [$best yMin] [$best xMax] [expr { [$best yMin] + $pin_length }]
        $south setPlacementStatus FIRM
    }
    puts "supply: $name has [llength [$bterm getBPins]] TopMetal1 pins"
}
