# A constraint whose query matches nothing is an error while an SDC is read, not a warning.
if { [info commands ::strict::read_sdc] == "" } {
    namespace eval ::strict {
        variable reading 0
    }
    foreach command {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::$command ::strict::$command
        proc ::$command { args } [string map [list COMMAND $command] {
            set found [::strict::COMMAND {*}$args]
            if { $::strict::reading && [llength $found] == 0 } {
                error "COMMAND $args matches nothing"
            }
            return $found
        }]
    }
    rename ::read_sdc ::strict::read_sdc
    proc ::read_sdc { args } {
        set ::strict::reading 1
        set status [catch { uplevel 1 [list ::strict::read_sdc {*}$args] } result options]
        set ::strict::reading 0
        return -options $options $result
    }
}
