source scripts/scan_trace.tcl

set failures 0
proc fail { message } {
    global failures
    puts "FAIL $message"
    incr failures
}

if { ![file exists $::env(ODB)] } {
    puts "FAIL no database $::env(ODB)"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
if { [catch { trace_chains $block 8 } chains] } {
    puts "FAIL $chains"
    exit 1
}
if { [$block findBTerm "scan_in\[8\]"] != "NULL" } {
    fail "more than eight scan inputs"
}

# driver of a net, behind repeaters
proc source_inst { net } {
    for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
        set driver ""
        foreach iterm [$net getITerms] {
            if { [$iterm isOutputSignal] } {
                set driver [$iterm getInst]
            }
        }
        if { $driver == "" || ![is_repeater [[$driver getMaster] getName]] } {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc is_first_stage { inst } {
    if { [string match {*stage1$*} [$inst getName]] } {
        return 1
    }
    set driver [source_inst [[$inst findITerm D] getNet]]
    if { $driver == "" } {
        return 0
    }
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_tie* $master] } {
        return 1
    }
    if { [regexp {^sg13g2_s?dfrbpq?_} $master] && [clock_domain $driver] == "jtag_tck" } {
        return 1
    }
    return 0
}

set lengths {}
set lockups 0
set changes 0
set on_chain [dict create]
set index 0
foreach members $chains {
    set previous ""
    set latch_since_previous 0
    set flops 0
    foreach entry [lrange $members 0 end-1] {
        set inst [lindex $entry 0]
        set master [[$inst getMaster] getName]
        if { [string match sg13g2_dllrq_* $master] } {
            incr lockups
            set latch_since_previous 1
            continue
        }
        incr flops
        dict set on_chain [$inst getName] 1
        set domain [clock_domain $inst]
        if { $domain == "jtag_tck" } {
            fail "chain $index holds the TCK register [$inst getName]"
        }
        if { $previous != "" && [clock_domain $previous] != $domain } {
            incr changes
            if { !$latch_since_previous } {
                fail "chain $index passes from [clock_domain $previous] to $domain without a lockup latch at [$inst getName]"
            }
        }
        set previous $inst
        set latch_since_previous 0
    }
    if { $previous != "" && [is_first_stage $previous] } {
        fail "chain $index ends on the synchronizer first stage [$previous getName]"
    }
    lappend lengths $flops
    puts "FIGURE chain_${index}_length $flops"
    incr index
}

# every register outside the tck domain is on a chain, and no spare is
set unchained 0
set spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^sg13g2_s?dfrbpq?_} $master] || [clock_domain $inst] == "jtag_tck" } {
        continue
    }
    if { [is_spare $inst] } {
        incr spares
        if { [dict exists $on_chain [$inst getName]] } {
            fail "spare register [$inst getName] is on a chain"
        }
    } elseif { ![dict exists $on_chain [$inst getName]] } {
        incr unchained
    }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr { $shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0 }]
puts "FIGURE chains [llength $chains]"
puts "FIGURE chain_spread_pct [format %.2f $spread]"
puts "FIGURE chain_domain_changes $changes"
puts "FIGURE chain_lockup_latches $lockups"
puts "FIGURE unchained_registers $unchained"
puts "FIGURE spare_registers $spares"
if { $spread > 2.0 } {
    fail "longest chain $longest is [format %.2f $spread]% over the shortest $shortest, the limit is 2%"
}
if { $unchained > 0 } {
    fail "$unchained scan registers are on no chain"
}
if { $failures == 0 } {
    puts "PASS chains"
}
exit [expr { $failures > 0 }]
