set block [ord::get_db_block]

proc box_center { box } {
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Each macro's collar and the registers that serve it alone sit beside its pins: for a snapshot bank
# that is inside its channel, which soft blockages keep free of every other cell during global
# placement. The write-back subtraction stays where global placement puts it, at the channel's mouth:
# moved into the channel as each bank's exclusive fan-in cone (4,338 cells), it took setup at
# placement from -0.05 to -3.65 ns, since its shared inputs then crossed the channel to every bank.
set banks {}
foreach macro [$block getInsts] {
    if { [[$macro getMaster] isBlock] && [regexp {^(u_[a-z0-9_]+)[./]} [$macro getName] -> prefix] } {
        dict set banks $prefix $macro
    }
}
if { [dict size $banks] != 12 } {
    utl::error FLW 975 "expected 12 macros, found [dict size $banks]"
}

# The collar by name, and the registers and gates on the macro's input pins. The members are a dict,
# whose order is that of their finding and so follows the database; an array keyed by database handles
# would give the order of the handles' addresses, which differ from one session to the next.
set ::member [dict create]
dict for {bank macro} $banks {
    foreach inst [$block getInsts] {
        if { ![[$inst getMaster] isBlock] && [string first "$bank." [$inst getName]] == 0 } {
            dict set ::member $inst $bank
        }
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK} } {
            continue
        }
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            if { ![$driver isOutputSignal] || [[$inst getMaster] isBlock] } {
                continue
            }
            if { [$inst findITerm CLK] != "NULL" } {
                dict set ::member $inst $bank
                continue
            }
            # Synthesis names the gates of the functional enables after no unit, so a gate whose every
            # load is this macro goes with it, and the register on its input then follows.
            set alone 1
            foreach output [$inst getITerms] {
                if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
                    foreach load [[$output getNet] getITerms] {
                        if { [$load isInputSignal] && [$load getInst] ne $macro } {
                            set alone 0
                        }
                    }
                    if { [[$output getNet] getBTermCount] > 0 } {
                        set alone 0
                    }
                }
            }
            if { $alone } {
                dict set ::member $inst $bank
            }
        }
    }
}

# then the registers whose every load is already the macro's, such as the enables into its collar
foreach inst [dict keys $::member] {
    set bank [dict get $::member $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getBTermCount] > 0 } {
            continue
        }
        foreach driver [$net getITerms] {
            set candidate [$driver getInst]
            if { ![$driver isOutputSignal] || [dict exists $::member $candidate] || [$candidate findITerm CLK] == "NULL" ||
                 [[$candidate getMaster] isBlock] } {
                continue
            }
            set exclusive 1
            foreach output [$candidate getITerms] {
                if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
                    continue
                }
                foreach load [[$output getNet] getITerms] {
                    set other [$load getInst]
                    if { [$load isInputSignal] && $other ne [dict get $banks $bank] &&
                         !([dict exists $::member $other] && [dict get $::member $other] eq $bank) } {
                        set exclusive 0
                    }
                }
            }
            if { $exclusive } {
                dict set ::member $candidate $bank
            }
        }
    }
}

# Each cell goes 10 um past the halo on the side that the macro's pins face, at the mean x of the
# macro pins that it connects to, and detailed placement spreads them.
set moved 0
dict for {bank macro} $banks {
    set box [$macro getBBox]
    set orient [$macro getOrient]
    if { $orient eq "R0" } {
        set channel_y [expr { [$box yMin] - 30000 }]
    } else {
        set channel_y [expr { [$box yMax] + 30000 }]
    }
    set cells {}
    dict for {inst owner} $::member {
        if { $owner eq $bank } {
            lappend cells $inst
        }
    }
    set step 0
    foreach inst $cells {
        set sum 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
                continue
            }
            foreach other [$net getITerms] {
                if { [$other getInst] eq $macro } {
                    lassign [box_center [$other getBBox]] x y
                    incr sum $x
                    incr count
                }
            }
        }
        if { $count == 0 } {
            lassign [box_center $box] x y
        } else {
            set x [expr { $sum / $count }]
        }
        # A few rows and sites apart, so that no two cells share a location: the reset tree is built before
        # legalization, and in run signoff-8 it left six such collar registers without a reset.
        set offset [expr { ($step % 5) * 7560 * ($orient eq "R0" ? -1 : 1) }]
        set shift [expr { ($step / 5) * 4800 }]
        $inst setLocation [expr { max([$box xMin], min([$box xMax] - 10000, $x + $shift)) }] [expr { $channel_y + $offset }]
        $inst setPlacementStatus PLACED
        incr step
        incr moved
    }
}
set registers 0
foreach inst [dict keys $::member] {
    if { [$inst findITerm CLK] != "NULL" } {
        incr registers
    }
}
puts "macro cells: $moved cells beside their macros, $registers of them registers"
