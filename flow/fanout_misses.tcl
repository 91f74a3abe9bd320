# Nets of the ECO stage (flow/eco_extract.tcl, flow/eco.tcl) whose standard cell driver has more loads than
# the Liberty fanout limit. The timer's own count, sta::max_fanout_violation_count, crashed in one of two
# sessions on the routed block (signal 11 in CheckFanouts::check), so the loads are counted on the database:
# every input pin and output port of the net, antenna diodes aside as at sign-off.
proc fanout_limit { } {
    set limit ""
    foreach file $::env(LIB_FILES) {
        set in [open $file]
        while { [gets $in line] >= 0 } {
            if { [regexp {^\s*default_max_fanout\s*:\s*([0-9.]+)} $line -> value] } {
                set limit [expr { $limit eq "" ? $value : min($limit, $value) }]
                break
            }
        }
        close $in
    }
    if { $limit eq "" } {
        utl::error FLW 972 "no default_max_fanout in $::env(LIB_FILES)"
    }
    return $limit
}

# {net loads} of each net over the limit, most loads first
proc fanout_misses { } {
    set limit [fanout_limit]
    set misses {}
    foreach net [[ord::get_db_block] getNets] {
        if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
            continue
        }
        set driven 0
        set loads 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if { [$iterm getIoType] eq "OUTPUT" } {
                set driven [expr { ![$master isBlock] }]
            } elseif { [$master getType] ne "CORE_ANTENNACELL" } {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if { [$bterm getIoType] eq "OUTPUT" } {
                incr loads
            }
        }
        if { $driven && $loads > $limit } {
            lappend misses [list [$net getName] $loads]
        }
    }
    return [lsort -integer -decreasing -index 1 $misses]
}
