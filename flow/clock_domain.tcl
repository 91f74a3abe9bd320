# Clock port that reaches a register's clock pin, through buffers, inverters and clock gates.
proc clock_domain { inst } {
    set iterm [$inst findITerm CLK]
    if { $iterm == "NULL" } {
        set iterm [$inst findITerm GATE_N]
    }
    for { set depth 0 } { $depth < 64 } { incr depth } {
        set net [$iterm getNet]
        if { $net == "NULL" } {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if { [$candidate isOutputSignal] } {
                set driver $candidate
            }
        }
        if { $driver == "" } {
            return ""
        }
        set source [$driver getInst]
        set iterm [$source findITerm CLK]
        if { $iterm == "NULL" } {
            set iterm [$source findITerm A]
        }
        if { $iterm == "NULL" } {
            return ""
        }
    }
    return ""
}

# Registers that take part in scan: every flip-flop outside the tck domain.
proc scan_registers { block } {
    set registers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if { ![regexp {^sg13g2_s?dfrbpq?_[0-9]+$} $master] } {
            continue
        }
        if { [clock_domain $inst] == "jtag_tck" } {
            continue
        }
        lappend registers $inst
    }
    return $registers
}
