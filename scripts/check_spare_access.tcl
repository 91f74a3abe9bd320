read_db $::env(ODB)
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out
file delete -force $out/trial.drc $out/trial.guide

set failures 0
proc fail { message } {
    global failures
    puts "FAIL $message"
    incr failures
}

# spare groups by number, cells in their order in flow/spare_cells.tcl
set order {inverter_0 inverter_1 inverter_2 inverter_3 nand_0 nand_1 nor_0 nor_1 mux buffer register}
set groups [dict create]
foreach inst [$block getInsts] {
    if { [regexp {^spare_([0-9]+)_(.*)$} [$inst getName] -> group name] } {
        dict set groups $group $name $inst
    }
}
if { [dict size $groups] == 0 } {
    fail "no spare group in $::env(ODB)"
    exit 1
}

# The trial is a change in metal as release 1.3's window change made it: every other net is held as
# special wires that the router can neither move nor reroute, and the spare nets, their wires removed,
# are routed on the lower layers. Nothing is written back, so dont_touch is cleared on the spares.
set held 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] } {
        continue
    }
    $net setDoNotTouch 0
    $net clearGuides
    if { [regexp {^spare_[0-9]+_(low|high|held)$} [$net getName]] } {
        if { $wire != "NULL" } {
            odb::dbWire_destroy $wire
        }
        continue
    }
    # a net without a wire, such as one between abutting pins, leaves the trial
    if { $wire == "NULL" } {
        odb::dbNet_destroy $net
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while { [$paths getNextPath $path] } {
        while { [$paths getNextShape $item] } {
            set shape [odb::dbWirePathShape_shape_get $item]
            if { [$shape isVia] } {
                set point [odb::dbWirePathShape_point_get $item]
                set via [$shape getTechVia]
                if { $via == "NULL" } {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
if { $held == 0 } {
    fail "$::env(ODB) has no routed net to hold"
    exit 1
}
dict for {group cells} $groups {
    foreach inst [dict values $cells] {
        $inst setDoNotTouch 0
    }
}

# Each cell's output drives the first input of the next cell in its group, the last cell's the first
# one's, so that every output pin is routed, and the tie nets keep the other inputs.
set trials 0
set pins 0
dict for {group cells} $groups {
    set chain {}
    foreach name $order {
        if { ![dict exists $cells $name] } {
            fail "spare group $group has no $name"
            continue
        }
        lappend chain [dict get $cells $name]
    }
    set count [llength $chain]
    for { set index 0 } { $index < $count } { incr index } {
        set driver [lindex $chain $index]
        set load [lindex $chain [expr { ($index + 1) % $count }]]
        set output ""
        set input ""
        foreach iterm [$driver getITerms] {
            if { [$iterm isOutputSignal] && $output eq "" } {
                set output $iterm
            }
        }
        foreach iterm [$load getITerms] {
            if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND CLOCK} && $input eq "" } {
                set input $iterm
            }
        }
        if { $output eq "" || $input eq "" } {
            fail "no output on [$driver getName] or no input on [$load getName]"
            continue
        }
        $input disconnect
        set net [odb::dbNet_create $block "trial_[$driver getName]"]
        $output connect $net
        $input connect $net
        incr trials
    }
    foreach inst [dict values $cells] {
        foreach iterm [$inst getITerms] {
            if { [$iterm getNet] == "NULL" } {
                if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
                    fail "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
                }
            } elseif { [[$iterm getNet] getSigType] ni {POWER GROUND} } {
                incr pins
            }
        }
    }
}

# The routed database keeps the access points of its own detailed route; the trial's router crashed
# while it stored its new ones over them (dbITerm::setAccessPoint), after a clean route.
set cleared 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if { [llength [$iterm getPrefAccessPoints]] > 0 } {
            $iterm clearPrefAccessPoints
            incr cleared
        }
    }
}
puts "spare access trial: $cleared pins' access points of the routed database cleared"
set_routing_layers -signal $::env(SPARE_ROUTING_LAYERS) -clock $::env(SPARE_ROUTING_LAYERS)
global_route -guide_file $out/trial.guide
# The router writes its report before it stores the access points, where it stops on a pin with
# none (DRT-0300), so that stop is a failure and the report is still read.
if { [catch { detailed_route -output_drc $out/trial.drc -verbose 1 -min_access_points 6 -droute_end_iter 20 } message] } {
    fail "the router stopped: $message"
}

# every spare net routed, no violation left
set unrouted 0
foreach net [$block getNets] {
    if { ![regexp {^spare_[0-9]+_(low|high|held)$} [$net getName]] && ![string match trial_* [$net getName]] } {
        continue
    }
    if { [$net getWire] == "NULL" } {
        incr unrouted
        if { $unrouted <= 10 } {
            fail "[$net getName] has no route"
        }
    }
}
# A violation counts where a spare net takes part. The held wires lack the patches that odb's path
# iterator leaves out, so violations among held nets alone are the trial's own and are only counted.
set violations 0
set held_only 0
set handle [open $out/trial.drc {RDONLY CREAT}]
while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*violation type: (.*)$} $line -> type] } {
        set sources ""
    } elseif { [regexp {^\s*srcs: (.*)$} $line -> sources] } {
    } elseif { [regexp {^\s*bbox = (.*)$} $line -> location] } {
        if { ![regexp {net:(spare_[0-9]+_(low|high|held)|trial_spare_)} $sources] } {
            incr held_only
            continue
        }
        incr violations
        if { $violations <= 10 } {
            fail "$type, [string trim $sources], $location"
        }
    }
}
close $handle
if { $violations > 10 } {
    fail "[expr { $violations - 10 }] more violations in $out/trial.drc"
}
if { $failures } {
    puts "spare access check: $failures failed, $violations violations at spare nets ($held_only among held nets alone) and $unrouted unrouted nets over $pins pins of [dict size $groups] groups"
    exit 1
}
puts "spare access check: passed, $pins pins of [dict size $groups] groups reached, $trials trial nets and the tie nets routed past $held held nets without violation ($held_only among held nets alone)"
