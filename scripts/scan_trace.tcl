source flow/clock_domain.tcl

proc is_repeater { master } {
    return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)[a-z0-9]*_[0-9]+$} $master]
}

# the one chain input (SCD, lockup latch D or scan-out gate A) that a net reaches, passing the
# buffers, inverters and delay cells that repair put on the way, as {iterm inversions}
proc next_scan_input { net inversions } {
    set found {}
    foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { [string match sg13g2_sdfrbpq_* $master] && $pin == "SCD" } {
            lappend found [list $iterm $inversions]
        } elseif { [string match sg13g2_dllrq_* $master] && $pin == "D" } {
            lappend found [list $iterm $inversions]
        } elseif { [string match *u_scan_out_gate* [$inst getName]] && $pin == "A" } {
            lappend found [list $iterm $inversions]
        } elseif { [is_repeater $master] } {
            set output_net ""
            foreach other [$inst getITerms] {
                if { [$other isOutputSignal] } {
                    set output_net [$other getNet]
                }
            }
            if { $output_net != "" && $output_net != "NULL" } {
                set parity [expr { $inversions + [string match sg13g2_inv_* $master] }]
                lappend found {*}[next_scan_input $output_net $parity]
            }
        }
    }
    return $found
}

# list of chains, each a list of {instance inversions} ending with the scan-out gate
proc trace_chains { block chains } {
    set result {}
    for { set chain 0 } { $chain < $chains } { incr chain } {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
            error "scan_in\[$chain\] is missing or unconnected"
        }
        set net [$bterm getNet]
        set inversions 0
        set members {}
        while { 1 } {
            set found [next_scan_input $net $inversions]
            if { [llength $found] != 1 } {
                error "chain $chain: [llength $found] scan inputs after [llength $members] cells on net [$net getName]"
            }
            lassign [lindex $found 0] iterm inversions
            set inst [$iterm getInst]
            lappend members [list $inst $inversions]
            if { [string match *u_scan_out_gate* [$inst getName]] } {
                break
            }
            if { [llength $members] > 100000 } {
                error "chain $chain does not end"
            }
            set net [[$inst findITerm Q] getNet]
            if { $net == "NULL" } {
                error "chain $chain: [$inst getName] has no Q net"
            }
        }
        lappend result $members
    }
    return $result
}
