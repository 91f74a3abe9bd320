set block [ord::get_db_block]

proc box_center { box } {
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Each macro's collar and the registers that serve it alone sit beside its pins: for a snapshot bank
# that is inside its channel, which soft blockages keep free of every other cell during global
# placement. Each snapshot bank's write-back subtraction follows them (the last section).
set banks {}
foreach macro [$block getInsts] {
    if { [[$macro getMaster] isBlock] && [regexp {^(u_[a-z0-9_]+)[./]} [$macro getName] -> prefix] } {
        dict set banks $prefix $macro
    }
}
if { [dict size $banks] != 12 } {
    utl::error FLW 975 "expected 12 macros, found [dict size $banks]"
}

# the collar by name, and the registers and gates on the macro's input pins
array unset ::member
dict for {bank macro} $banks {
    foreach inst [$block getInsts] {
        if { ![[$inst getMaster] isBlock] && [string first "$bank." [$inst getName]] == 0 } {
            set ::member($inst) $bank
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
                set ::member($inst) $bank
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
                set ::member($inst) $bank
            }
        }
    }
}

# then the registers whose every load is already the macro's, such as the enables into its collar
foreach inst [array names ::member] {
    set bank $::member($inst)
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getBTermCount] > 0 } {
            continue
        }
        foreach driver [$net getITerms] {
            set candidate [$driver getInst]
            if { ![$driver isOutputSignal] || [info exists ::member($candidate)] || [$candidate findITerm CLK] == "NULL" ||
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
                         !([info exists ::member($other)] && $::member($other) eq $bank) } {
                        set exclusive 0
                    }
                }
            }
            if { $exclusive } {
                set ::member($candidate) $bank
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
    foreach {inst owner} [array get ::member] {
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
foreach inst [array names ::member] {
    if { [$inst findITerm CLK] != "NULL" } {
        incr registers
    }
}
puts "macro cells: $moved cells beside their macros, $registers of them registers"

# The write-back subtraction of each snapshot bank joins the bank in its channel. During global placement the
# bank's registers lie outside the channel, which the soft blockage keeps clear, and the subtraction settles
# beside them and the model sample's copy; once the registers move into the channel it is stranded there, in
# run signoff-16's first build 200 to 400 um from its capture and data-in registers, on the far side of its
# macro (-0.78 ns extracted, bank 4's data in). When a channel's banks shared one model register, the cone
# moved into the channel took placement setup to -3.65 ns, since that input then crossed to every bank. Each
# bank now keeps its own copy of the model sample, so the cone shares no input between banks: the cells whose every load
# is the bank's, back to and including the registers that feed them, move into the bank's half of the
# channel, each at the mean of the cells and macro pins it connects to there. Only the copy's load from the
# canceller and the shared selects then cross to the channel, through one register stage each.
proc cone_neighbours { inst macro } {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET} } {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if { $cell eq $inst } {
                continue
            }
            if { $cell eq $macro } {
                lappend points [box_center [$other getBBox]]
            } elseif { [info exists ::cone($cell)] } {
                lappend points $cell
            }
        }
    }
    return $points
}

# The cells through which a register's output returns only to itself (its hold multiplexer, up to three
# levels), or "" when the cell also feeds anything else.
proc feeds_only { cell target depth } {
    if { $depth == 0 || [$cell findITerm CLK] != "NULL" || [[$cell getMaster] isBlock] } {
        return ""
    }
    set cells [list $cell]
    foreach output [$cell getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
            continue
        }
        if { [[$output getNet] getBTermCount] > 0 } {
            return ""
        }
        foreach load [[$output getNet] getITerms] {
            if { ![$load isInputSignal] || [$load getInst] eq $target } {
                continue
            }
            set more [feeds_only [$load getInst] $target [expr { $depth - 1 }]]
            if { $more eq "" } {
                return ""
            }
            lappend cells {*}$more
        }
    }
    return $cells
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cone_cells 0
set cone_registers 0
set taken [dict create]
dict for {bank macro} $banks {
    if { ![regexp {^u_snap_[ab][0-3]$} $bank] } {
        continue
    }
    array unset ::cone
    set seeds {}
    foreach {inst owner} [array get ::member] {
        if { $owner eq $bank } {
            lappend seeds [list [$inst getName] $inst]
        }
    }
    set queue {}
    foreach seed [lsort -index 0 $seeds] {
        set inst [lindex $seed 1]
        set ::cone($inst) fixed
        lappend queue $inst
    }
    set added {}
    for { set index 0 } { $index < [llength $queue] } { incr index } {
        set inst [lindex $queue $index]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net == "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK RESET} ||
                 [$net getBTermCount] > 0 } {
                continue
            }
            foreach driver [$net getITerms] {
                set candidate [$driver getInst]
                if { ![$driver isOutputSignal] || [info exists ::cone($candidate)] || [[$candidate getMaster] isBlock] ||
                     [info exists ::member($candidate)] } {
                    continue
                }
                set exclusive 1
                set holds {}
                foreach output [$candidate getITerms] {
                    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
                        continue
                    }
                    if { [[$output getNet] getBTermCount] > 0 } {
                        set exclusive 0
                        break
                    }
                    foreach load [[$output getNet] getITerms] {
                        set other [$load getInst]
                        if { ![$load isInputSignal] || $other eq $macro || [info exists ::cone($other)] ||
                             [[$load getMTerm] getName] in {SCD SCE} } {
                            continue
                        }
                        # a register's hold multiplexer, which feeds the register alone, goes with it
                        if { [$candidate findITerm CLK] != "NULL" } {
                            set hold [feeds_only $other $candidate 3]
                            if { $hold ne "" } {
                                lappend holds {*}$hold
                                continue
                            }
                        }
                        set exclusive 0
                        break
                    }
                }
                if { !$exclusive } {
                    set holds {}
                    continue
                }
                set ::cone($candidate) moved
                lappend added $candidate
                foreach hold $holds {
                    if { ![info exists ::cone($hold)] } {
                        set ::cone($hold) moved
                        lappend added $hold
                    }
                }
                set holds {}
                # a register ends the cone: what feeds it is timed over a cycle of its own
                if { [$candidate findITerm CLK] == "NULL" } {
                    lappend queue $candidate
                } else {
                    incr cone_registers
                }
            }
        }
    }

    # the bank's half of the channel, clear of the halo
    set box [$macro getBBox]
    if { [$macro getOrient] eq "R0" } {
        set low [expr { [$box yMin] - 65000 }]
        set high [expr { [$box yMin] - 22000 }]
    } else {
        set low [expr { [$box yMax] + 22000 }]
        set high [expr { [$box yMax] + 65000 }]
    }
    set left [expr { [$box xMin] + 5000 }]
    set right [expr { [$box xMax] - 15000 }]
    foreach inst $added {
        set position($inst) [list [expr { ($left + $right) / 2 }] [expr { ($low + $high) / 2 }]]
    }
    foreach inst [array names ::cone] {
        if { $::cone($inst) eq "fixed" } {
            set position($inst) [box_center [$inst getBBox]]
        }
    }
    foreach inst $added {
        set neighbours($inst) [cone_neighbours $inst $macro]
    }
    for { set round 0 } { $round < 40 } { incr round } {
        foreach inst $added {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach point $neighbours($inst) {
                if { [llength $point] == 1 } {
                    set point $position($point)
                }
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
                incr count
            }
            if { $count > 0 } {
                set position($inst) [list [expr { max($left, min($right, $sum_x / $count)) }] \
                    [expr { max($low, min($high, $sum_y / $count)) }]]
            }
        }
    }
    # distinct sites, since the reset tree is built before legalization
    foreach inst $added {
        lassign $position($inst) x y
        set column [expr { round(($x - [$core xMin]) / double($site_width)) }]
        set row [expr { round(($y - [$core yMin]) / double($row_height)) }]
        while { [dict exists $taken "$column,$row"] } {
            incr column 4
        }
        dict set taken "$column,$row" 1
        $inst setLocation [expr { [$core xMin] + $column * $site_width }] [expr { [$core yMin] + $row * $row_height }]
        $inst setPlacementStatus PLACED
        incr cone_cells
    }
    puts "macro cells: $bank write-back cone of [llength $added] cells"
}
puts "macro cells: $cone_cells write-back cells in the snapshot channels, $cone_registers of them registers"
