# Each bank's write-back subtraction follows its registers into the channel. Its inputs are the bank's own
# capture register and model-sample copy, so the cone has no input shared with another bank; left at the
# channel's mouth, it reached the far column's data registers through 0.7 mm of repeaters (3 ns at slow).
set block [ord::get_db_block]

proc is_register { inst } {
    return [expr { [$inst findITerm CLK] != "NULL" || [[$inst getMaster] isBlock] }]
}

proc loads_of { inst } {
    if { [info exists ::cone_loads($inst)] } {
        return $::cone_loads($inst)
    }
    set ::cone_loads($inst) [find_loads $inst]
    return $::cone_loads($inst)
}

proc find_loads { inst } {
    set loads {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isOutputSignal] || $net == "NULL" } {
            continue
        }
        if { [$net getBTermCount] > 0 } {
            return ""
        }
        foreach load [$net getITerms] {
            # the scan chain follows placement, so its pins bind nothing here
            if { [$load isInputSignal] && [[$load getMTerm] getName] ni {SCD SCE} } {
                lappend loads [$load getInst]
            }
        }
    }
    return $loads
}

# the gates within four levels ahead of a register's data pin
proc data_cone { register } {
    if { [info exists ::cone_hold($register)] } {
        return $::cone_hold($register)
    }
    set cone {}
    set front [list $register]
    for { set level 0 } { $level < 4 } { incr level } {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET} ||
                     [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD} } {
                    continue
                }
                foreach driver [$net getITerms] {
                    set gate [$driver getInst]
                    if { [$driver isOutputSignal] && ![is_register $gate] && [lsearch -exact $cone $gate] < 0 } {
                        lappend cone $gate
                        lappend next $gate
                    }
                }
            }
        }
        set front $next
    }
    set ::cone_hold($register) $cone
    return $cone
}

array unset ::cone_loads
array unset ::cone_hold
set cone_cells 0
set cone_registers 0
foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] || ![regexp {^u_snap_([ab])([0-3])[./]} [$macro getName] -> channel index] } {
        continue
    }
    set bank [expr { ($channel eq "b" ? 4 : 0) + $index }]
    set prefix "u_snapshot.g_bank\\\[$bank\\\].u_arbiter.din\\\["

    # exclusive fan-in of the data registers, stopping at registers that also serve elsewhere; a
    # register's own hold multiplexer, which only it reads, does not count against it
    array unset member
    foreach inst [$block getInsts] {
        if { [string first $prefix [$inst getName]] == 0 } {
            set member($inst) 1
        }
    }
    set grown 1
    while { $grown } {
        set grown 0
        foreach inst [array names member] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET} ||
                     [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD} } {
                    continue
                }
                foreach driver [$net getITerms] {
                    set candidate [$driver getInst]
                    if { ![$driver isOutputSignal] || [info exists member($candidate)] || [[$candidate getMaster] isBlock] } {
                        continue
                    }
                    set loads [loads_of $candidate]
                    if { $loads eq "" } {
                        continue
                    }
                    set exclusive 1
                    foreach load $loads {
                        if { [info exists member($load)] || [loads_of $load] eq [list $candidate] } {
                            continue
                        }
                        set exclusive 0
                        break
                    }
                    if { $exclusive } {
                        set member($candidate) 1
                        set grown 1
                    }
                }
            }
        }
        # registers that feed the cone and, besides it, only their own hold logic
        foreach inst [array names member] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET} } {
                    continue
                }
                foreach driver [$net getITerms] {
                    set register [$driver getInst]
                    if { ![$driver isOutputSignal] || [info exists member($register)] || [$register findITerm D] == "NULL" } {
                        continue
                    }
                    set hold [data_cone $register]
                    set exclusive 1
                    foreach load [loads_of $register] {
                        if { ![info exists member($load)] && [lsearch -exact $hold $load] < 0 } {
                            set exclusive 0
                            break
                        }
                    }
                    if { $exclusive } {
                        set member($register) 1
                        set grown 1
                    }
                }
            }
        }
    }

    # the channel band on the macro's pin side, within its columns
    set box [$macro getBBox]
    if { [$macro getOrient] eq "R0" } {
        set low [expr { [$box yMin] - 60000 }]
        set high [expr { [$box yMin] - 12000 }]
    } else {
        set low [expr { [$box yMax] + 12000 }]
        set high [expr { [$box yMax] + 60000 }]
    }
    set cells {}
    foreach inst [array names member] {
        if { [string first $prefix [$inst getName]] != 0 && ![[$inst getMaster] isBlock] } {
            lappend cells $inst
            if { [is_register $inst] } {
                incr cone_registers
            } else {
                incr cone_cells
            }
        }
    }

    # each cell at the mean of its neighbours, a few passes, kept inside the band
    for { set pass 0 } { $pass < 6 } { incr pass } {
        foreach inst $cells {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET} || [$net getITermCount] > 12 } {
                    continue
                }
                foreach other [$net getITerms] {
                    if { [$other getInst] eq $inst } {
                        continue
                    }
                    set other_box [[$other getInst] getBBox]
                    if { [[[$other getInst] getMaster] isBlock] } {
                        set other_box [$other getBBox]
                    }
                    set other_x [expr { ([$other_box xMin] + [$other_box xMax]) / 2 }]
                    set other_y [expr { ([$other_box yMin] + [$other_box yMax]) / 2 }]
                    # only the bank's own side counts: pulled towards shared inputs, the cells piled up at
                    # the column's edge and overflowed the horizontal tracks between the columns
                    if { $other_x < [$box xMin] || $other_x > [$box xMax] || $other_y < $low - 60000 || $other_y > $high + 60000 } {
                        continue
                    }
                    incr sum_x $other_x
                    incr sum_y $other_y
                    incr count
                }
            }
            if { $count == 0 } {
                set sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
                set sum_y [expr { ($low + $high) / 2 }]
                set count 1
            }
            set x [expr { max([$box xMin], min([$box xMax] - 5000, $sum_x / $count)) }]
            set y [expr { max($low, min($high, $sum_y / $count)) }]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
puts "bank cones: $cone_cells gates and $cone_registers registers moved beside their banks"
