# Keep-outs over the spare groups while the detailed router runs, so that a later change in metal reaches
# every spare pin with every other net held.
#
# A spare cell's output is on no net, so the router runs other nets' Metal2 over it; with those wires held,
# as release 1.3's window change held them, a trial route found no access to the outputs of 40 of the 56
# groups (DRT-0300, shorts on Metal2 between a spare pin's via and a held wire over it), on release 1.2's
# layout and on release 1.4's first build alike. The keep-outs are:
#   - on Metal2, the one track over each spare output's largest shape, along that shape, 0.2 um wide as a
#     wire of the track, so that the tracks beside it and the cell's inputs keep their access;
#   - on Metal3, the group's extent, so that a new net leaves an output on Metal3 inside the group and
#     comes down to the next cell's input there. The tie nets, the group's only nets, leave the row on
#     Metal2 for the Metal3 tracks above or below it.
# They are obstructions in the database only while the router runs (flow/route.mk, flow/eco.tcl): added
# before it and removed after it, so the routed database carries none.
proc spare_groups_of { block } {
    set groups [dict create]
    foreach inst [$block getInsts] {
        if { [regexp {^spare_([0-9]+)_(.*)$} [$inst getName] -> group name] } {
            dict lappend groups $group $inst
        }
    }
    return $groups
}

# the shapes of an instance's pin in the block's coordinates
proc spare_pin_shapes { inst iterm } {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [$box getDX]
    set height [$box getDY]
    set orient [$inst getOrient]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set x1 [$shape xMin]
            set x2 [$shape xMax]
            set y1 [$shape yMin]
            set y2 [$shape yMax]
            switch $orient {
                R0 { }
                MX { lassign [list [expr { $height - $y2 }] [expr { $height - $y1 }]] y1 y2 }
                MY { lassign [list [expr { $width - $x2 }] [expr { $width - $x1 }]] x1 x2 }
                R180 {
                    lassign [list [expr { $height - $y2 }] [expr { $height - $y1 }]] y1 y2
                    lassign [list [expr { $width - $x2 }] [expr { $width - $x1 }]] x1 x2
                }
                default { utl::error FLW 991 "spare cell [$inst getName] stands in orientation $orient" }
            }
            lappend shapes [list [[$shape getTechLayer] getName] [expr { $x0 + $x1 }] [expr { $y0 + $y1 }] \
                [expr { $x0 + $x2 }] [expr { $y0 + $y2 }]]
        }
    }
    return $shapes
}

# the keep-outs as {layer x1 y1 x2 y2}, in database units
proc spare_keepout_boxes { block } {
    set tech [[ord::get_db] getTech]
    set metal2 [$tech findLayer Metal2]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [$metal2 getPitchX]
    set half [expr { [$metal2 getWidth] / 2 }]
    set offset 0
    foreach grid [$block getTrackGrids] {
        if { [[$grid getTechLayer] getName] eq "Metal2" } {
            set offset [lindex [$grid getGridX] 0]
        }
    }
    set boxes {}
    dict for {group insts} [spare_groups_of $block] {
        set x1 {}
        foreach inst $insts {
            set box [$inst getBBox]
            if { $x1 eq "" } {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            } else {
                set x1 [expr { min($x1, [$box xMin]) }]
                set y1 [expr { min($y1, [$box yMin]) }]
                set x2 [expr { max($x2, [$box xMax]) }]
                set y2 [expr { max($y2, [$box yMax]) }]
            }
            # the tie cells' outputs are routed with the group's tie nets
            if { [string match *_tie_* [$inst getName]] } {
                continue
            }
            foreach iterm [$inst getITerms] {
                if { ![$iterm isOutputSignal] } {
                    continue
                }
                set best ""
                set best_area 0
                foreach shape [spare_pin_shapes $inst $iterm] {
                    lassign $shape layer sx1 sy1 sx2 sy2
                    set area [expr { double($sx2 - $sx1) * ($sy2 - $sy1) }]
                    if { $layer eq "Metal1" && $area > $best_area } {
                        set best $shape
                        set best_area $area
                    }
                }
                if { $best eq "" } {
                    utl::error FLW 992 "no Metal1 shape on [$inst getName]/[[$iterm getMTerm] getName]"
                }
                lassign $best layer sx1 sy1 sx2 sy2
                # the Metal2 track nearest the shape's middle
                set track [expr { $offset + round((($sx1 + $sx2) / 2.0 - $offset) / double($pitch)) * $pitch }]
                lappend boxes [list Metal2 [expr { $track - $half }] $sy1 [expr { $track + $half }] $sy2]
            }
        }
        lappend boxes [list Metal3 $x1 $y1 $x2 $y2]
    }
    return $boxes
}

proc add_spare_keepouts { block } {
    set tech [[ord::get_db] getTech]
    set count 0
    foreach box [spare_keepout_boxes $block] {
        lassign $box layer x1 y1 x2 y2
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
        incr count
    }
    if { $count == 0 } {
        utl::error FLW 993 "no spare group to keep out"
    }
    puts "spare keep-outs: $count obstructions over [dict size [spare_groups_of $block]] spare groups"
}

# removes exactly the keep-outs that add_spare_keepouts made, and fails when one is missing
proc remove_spare_keepouts { block } {
    set wanted [dict create]
    foreach box [spare_keepout_boxes $block] {
        dict set wanted $box 1
    }
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if { [dict exists $wanted $key] } {
            odb::dbObstruction_destroy $obstruction
            dict unset wanted $key
            incr removed
        }
    }
    if { [dict size $wanted] > 0 } {
        utl::error FLW 994 "[dict size $wanted] spare keep-outs were not in the database, among them [lindex [dict keys $wanted] 0]"
    }
    puts "spare keep-outs: $removed obstructions removed"
}
