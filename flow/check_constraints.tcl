read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {512x32 512x16 256x32} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ODB)
source flow/strict_sdc.tcl
read_sdc $::env(SDC)

# A spare register (spare_*) has its clock pin held by a tie cell, so it is unclocked on purpose.
proc tied_clock { pin } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" || ![string match spare_* [get_full_name [get_cells -of_objects $pin]]] } {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if { [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]] } {
            return 1
        }
    }
    return 0
}

# Unclocked registers and unconstrained endpoints. check_setup also lists endpoints that only a
# set_max_delay from an unclocked port times; those count as constrained when a path to them is timed.
set problems 0
set spares 0
foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
    set untimed {}
    foreach object [lrange $problem 1 end] {
        set pin [get_pins -quiet $object]
        if { $pin == "" } {
            set pin [get_ports -quiet $object]
        }
        if { $pin != "" && [string match *unclocked* [lindex $problem 0]] && [tied_clock $pin] } {
            incr spares
        } elseif { $pin == "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0 } {
            lappend untimed $object
        }
    }
    if { [llength $untimed] } {
        puts "FAIL [lindex $problem 0]"
        foreach object [lrange $untimed 0 19] {
            puts "  $object"
        }
        incr problems [llength $untimed]
    }
}
if { $problems } {
    exit 1
}
puts "constraints: $::env(SDC) leaves no register unclocked and no endpoint unconstrained ($spares spare registers with a tied clock)"
