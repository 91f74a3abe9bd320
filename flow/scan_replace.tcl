source $::env(PROJECT_DIR)/flow/clock_domain.tcl

# Swap every register outside the tck domain for its scan twin before the grid is built.
# The scan input stays open until the chains are stitched by placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [scan_registers $block] {
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_sdfrbpq_* $master] } {
        continue
    }
    set scan_master [$db findMaster [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master]]
    if { $scan_master == "NULL" } {
        utl::error FLW 901 "no scan twin for $master ([$inst getName])"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D Q RESET_B} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if { $net != "NULL" } {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped registers swapped for sg13g2_sdfrbpq"
