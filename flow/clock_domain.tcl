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

# A spare register (flow/spare_cells.tcl) is named spare_* and a tie cell holds its clock pin.
proc is_spare { inst } {
    if { ![string match spare_* [$inst getName]] || [$inst findITerm CLK] == "NULL" } {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" } {
        return 0
    }
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
            return 1
        }
    }
    return 0
}

# Registers that take part in scan: every flip-flop outside the tck domain, spares aside.
proc scan_registers { block } {
    set registers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if { ![regexp {^sg13g2_s?dfrbpq?_[0-9]+$} $master] } {
            continue
        }
        if { [clock_domain $inst] == "jtag_tck" || [is_spare $inst] } {
            continue
        }
        lappend registers $inst
    }
    return $registers
}
