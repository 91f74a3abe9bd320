# Routes the touched nets of the WINDOW_PHASE change in a session read from DEF, in which every other
# net is special, with its shapes as special wires, so that the router can neither move nor reroute it.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(EDIT_DEF)
set block [ord::get_db_block]
set file [open $::env(TOUCHED)]
set touched [split [string trim [read $file]] \n]
close $file
set released {}
if { [file exists $::env(RELEASED)] } {
    set file [open $::env(RELEASED)]
    set released [split [string trim [read $file]] \n]
    close $file
}
set touched [concat $touched $released]

# held nets, with the patches that odb's path iterator leaves out
set tech [[ord::get_db] getTech]
set patches [dict create]
set file [open $::env(PATCHES)]
while { [gets $file line] >= 0 } {
    dict lappend patches [lindex $line 0] [lrange $line 1 end]
}
close $file
set held 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net getName] in $touched || $wire == "NULL" || [$net isSpecial] } {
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

    if { [dict exists $patches [$net getName]] } {
        foreach patch [dict get $patches [$net getName]] {
            lassign $patch layer x1 y1 x2 y2
            odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets: $held, touched nets: [llength $touched]"

# A held neighbour that the router cannot clear is released and routed again, on the same layers
proc violation_nets { report } {
    global touched
    set nets {}
    set file [open $report]
    while { [gets $file line] >= 0 } {
        if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
            foreach source [split [string trim $sources]] {
                if { [string match net:* $source] } {
                    set name [string range $source 4 end]
                    if { $name ni $touched && $name ni $nets } {
                        lappend nets $name
                    }
                }
            }
        }
    }
    close $file
    return $nets
}

set_routing_layers -signal $::env(ROUTING_LAYERS)
set allowed {}
foreach layer [$tech getLayers] {
    lappend allowed [$layer getName]
}
set allowed [lrange $allowed 0 [lsearch $allowed [lindex [split $::env(ROUTING_LAYERS) -] 1]]]
global_route -verbose
write_guides $::env(GUIDES)
detailed_route -output_drc $::env(ROUTE_DRC) -verbose 1 {*}[expr { [info exists ::env(ROUTE_ARGS)] ? $::env(ROUTE_ARGS) : "" }]

# held neighbours in violations: those wired only on the routing layers can be released in the next run
set releasable {}
foreach name [violation_nets $::env(ROUTE_DRC)] {
    set layers {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if { ![$box isVia] } {
                set layer [[$box getTechLayer] getName]
            } elseif { [$box getTechVia] != "NULL" } {
                set layer [[[$box getTechVia] getTopLayer] getName]
            } else {
                set layer [[[$box getBlockVia] getTopLayer] getName]
            }
            if { $layer ni $allowed && $layer ni $layers } {
                lappend layers $layer
            }
        }
    }
    if { [llength $layers] > 0 } {
        puts "held neighbour $name in a violation stays held, since it has wires on $layers"
    } else {
        puts "held neighbour $name in a violation can be released"
        lappend releasable $name
    }
}
set file [open $::env(RELEASABLE) w]
puts $file [join $releasable \n]
close $file

# spare cells that drive a touched net in a violation, for the next attempt to leave out
set file [open $::env(USED_SPARES)]
set used [split [string trim [read $file]] \n]
close $file
set spares {}
set file [open $::env(ROUTE_DRC)]
while { [gets $file line] >= 0 } {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
        foreach source [split [string trim $sources]] {
            if { [string match net:* $source] && [string range $source 4 end] in $touched } {
                set driver [[$block findNet [string range $source 4 end]] getFirstOutput]
                if { $driver != "NULL" && [[$driver getInst] getName] in $used && [[$driver getInst] getName] ni $spares } {
                    lappend spares [[$driver getInst] getName]
                }
            }
        }
    }
}
close $file
set file [open $::env(BLOCKED_SPARES) w]
puts $file [join $spares \n]
close $file
write_def $::env(ROUTED_DEF)
