read_db $::env(ODB)
set block [ord::get_db_block]
set failures 0

# placement is legal
if { [catch { check_placement -verbose } message] } {
    puts "FAIL check_placement: $message"
    incr failures
}

# macros inside the core, apart, on the manufacturing grid
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if { ![$inst isFixed] && [$inst getPlacementStatus] != "FIRM" } {
        puts "FAIL [$inst getName] is not placed by the floorplan"
        incr failures
    }
    if { [$box xMin] % $grid || [$box yMin] % $grid } {
        puts "FAIL [$inst getName] is off the manufacturing grid"
        incr failures
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
        puts "FAIL [$inst getName] lies outside the core"
        incr failures
    }
    foreach other $macros {
        set second [$other getBBox]
        if { $other != $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
             [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax] } {
            puts "FAIL [$inst getName] overlaps [$other getName]"
            incr failures
        }
    }
}

# every supply shape and pin connected
foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net } message] } {
        puts "FAIL check_power_grid $net: $message"
        incr failures
    }
}

if { $failures } {
    puts "flow check: $failures failed"
    exit 1
}
puts "flow check: placement, [llength $macros] macros and both supplies clean"
