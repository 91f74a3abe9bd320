# libraries and the routed database
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
# The estimates are made on the routed database itself, so that every net is compared on the same pins.
read_db $::env(ODB)
read_sdc $::env(SDC)
set wire_rc [expr { [info exists ::env(WIRE_RC)] ? $::env(WIRE_RC) : "$::env(PROJECT_DIR)/flow/wire_rc.tcl" }]
source $wire_rc

# estimates as each stage makes them
set out $::env(OUT)
file mkdir $out
estimate_parasitics -placement -spef_file $out/placement.spef
estimate_parasitics -global_routing -spef_file $out/global_route.spef

# per unit length, for the Steiner length of each net
set corner [sta::cmd_scene]
set units [open $out/units.txt w]
puts $units "signal [est::wire_signal_capacitance $corner] [est::wire_signal_resistance $corner]"
puts $units "clock [est::wire_clk_capacitance $corner] [est::wire_clk_resistance $corner]"
close $units

# the clock tree scripts take the clock wires from Metal4 and Metal5
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement -spef_file $out/clock_tree.spef

# clock nets
set clocks [open $out/clock_nets.txt w]
foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if { [sta::is_clock $pin] } {
            puts $clocks [get_full_name $net]
            break
        }
    }
}
close $clocks

# guided and routed length per layer, from the guides that the global-route estimate loaded
utl::redirectFileBegin $out/lengths.log
report_wire_length -net * -global_route -detailed_route -verbose -file $out/lengths.csv
utl::redirectFileEnd

set limit [expr { [info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.10 }]
if { [catch { exec python3 $::env(PROJECT_DIR)/flow/rc_correlation.py $out $::env(SPEF) $limit >@ stdout 2>@ stderr }] } {
    puts "rc correlation: FAIL"
    exit 1
}
puts "rc correlation: PASS"
