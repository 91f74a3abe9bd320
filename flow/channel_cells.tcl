set block [ord::get_db_block]

proc box_center { box } {
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Each snapshot bank faces its channel, and the channel keeps the cells that serve that bank alone:
# its collar and the registers on its input pins. Soft blockages keep every other cell out during
# global placement. The write-back subtraction stays where global placement puts it, at the mouth:
# moved into the channel as the bank's exclusive fan-in cone, it took setup at placement from -0.05
# to -3.65 ns, since its shared inputs then crossed the channel to every bank.
set banks {}
foreach macro [$block getInsts] {
    if { [[$macro getMaster] isBlock] && [regexp {^u_snap_([ab][0-3])[./]} [$macro getName] -> bank] } {
        dict set banks $bank $macro
    }
}
if { [dict size $banks] != 8 } {
    utl::error FLW 975 "expected 8 snapshot banks, found [dict size $banks]"
}

array unset ::member
dict for {bank macro} $banks {
    foreach inst [$block getInsts] {
        if { ![[$inst getMaster] isBlock] && [regexp "^u_snap_${bank}\\." [$inst getName]] } {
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
            if { [$driver isOutputSignal] && [$inst findITerm CLK] != "NULL" && ![[$inst getMaster] isBlock] } {
                set ::member($inst) $bank
                }
        }
    }
}

# Each cell goes to the middle of its bank's channel, at the mean x of the bank pins that it
# connects to, and detailed placement spreads them.
set moved 0
dict for {bank macro} $banks {
    set box [$macro getBBox]
    set orient [$macro getOrient]
    # 10 um past the 20 um halo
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
        # a few rows apart, so that legalization has room
        set offset [expr { ($step % 5) * 7560 * ($orient eq "R0" ? -1 : 1) }]
        $inst setLocation [expr { max([$box xMin], min([$box xMax] - 10000, $x)) }] [expr { $channel_y + $offset }]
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
puts "channel cells: $moved cells in the snapshot channels, $registers of them registers"
