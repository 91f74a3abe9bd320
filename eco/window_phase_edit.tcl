# The WINDOW_PHASE reset value in metal only: each changed bit gets a spare gate between its data logic
# and the flop's D pin, which forces the new value while the timed core reset is asserted.
if { ![info exists ::edit_in_session] } {
    read_db $::env(BASE_ODB)
}
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set old_value $::env(OLD_VALUE)
set new_value $::env(NEW_VALUE)
set register $::env(REGISTER)
set max_fanout 8

# cell functions from the Liberty, as Tcl expressions over the pin values
proc output_function { master } {
    foreach mterm [$master getMTerms] {
        if { [$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL" } {
            set cell [sta::find_liberty_cell [$master getName]]
            if { $cell eq "" || $cell eq "NULL" } {
                return {}
            }
            return [list [$mterm getName] [[$cell find_liberty_port [$mterm getName]] function]]
        }
    }
    return {}
}

proc evaluate { function pin_values } {
    set expression [string map {* " && " + " || " ^ " ^ "} $function]
    set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$values(\1)}]
    array set values $pin_values
    return [expr [subst -nocommands $expression]]
}

proc kind { master } {
    lassign [output_function $master] pin function
    switch -- [string map {" " ""} $function] {
        "A" { return buffer }
        "!A" { return inverter }
        "!(A*B)" { return nand }
        "!(A+B)" { return nor }
        "(!S*A0)+(S*A1)" { return mux }
        "0" { return tie_low }
        "1" { return tie_high }
    }
    return other
}

proc location { iterm } {
    set box [[$iterm getInst] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
    return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc loads { net } {
    set count 0
    foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
            incr count
        }
    }
    return $count
}

# the register's bits and their data logic
set bits {}
set quoted [string map {. \\. [ \\[ ] \\] $ \\$} $register]
set pattern "^${quoted}\\\[(\[0-9\]+)\\\]\\\$_S?DFFE?_PN(\[01\])P?_\$"
foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] } {
        continue
    }
    if { [regexp $pattern [string map {\\ ""} [$inst getName]] -> bit reset_bit] } {
        set old_bit [expr { ($old_value >> $bit) & 1 }]
        if { $reset_bit != $old_bit } {
            utl::error FLW 1101 "[$inst getName] resets to $reset_bit, not to bit $bit of $old_value"
        }
        dict set bits $bit $inst
    }
}
puts "register $register: [dict size $bits] bits"
set changed {}
foreach bit [lsort -integer [dict keys $bits]] {
    if { (($old_value ^ $new_value) >> $bit) & 1 } {
        lappend changed $bit
    }
}
if { [dict size $bits] == 0 || [llength $changed] == 0 } {
    utl::error FLW 1102 "no bit of $register to change"
}

# The register unit resets on the timed core reset, scan_mode ? rst_n : (stage2 | hold2) in the reset
# synchroniser. Its root is the first gate after hold2, and its tree is the buffers and inverters below.
proc find_register { name } {
    global block
    foreach inst [$block getInsts] {
        if { [[$inst getMaster] isSequential] && [string first "$name\$" [string map {\\ ""} [$inst getName]]] == 0 } {
            return $inst
        }
    }
    return "NULL"
}
set hold2 [find_register $::env(TIMED_RESET_HOLD)]
set stage2 [find_register $::env(TIMED_RESET_STAGE)]
if { $hold2 == "NULL" || $stage2 == "NULL" } {
    utl::error FLW 1103 "no timed reset registers $::env(TIMED_RESET_HOLD) and $::env(TIMED_RESET_STAGE)"
}
set net [[$hold2 findITerm Q] getNet]
set root ""
for { set depth 0 } { $depth < 4 && $root eq "" } { incr depth } {
    set next ""
    foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential] } {
            continue
        }
        set kind [kind [[$iterm getInst] getMaster]]
        if { $kind eq "inverter" || $kind eq "buffer" } {
            set next [[[$iterm getInst] findITerm [lindex [output_function [[$iterm getInst] getMaster]] 0]] getNet]
        } else {
            set root [$iterm getInst]
        }
    }
    set net $next
}
if { $root eq "" } {
    utl::error FLW 1104 "no gate of the timed reset after [$hold2 getName]"
}

# a net's value from the timed reset's sources, through the gates between
proc net_value { net sources depth } {
    if { [dict exists $sources net:[$net getName]] } {
        return [dict get $sources net:[$net getName]]
    }
    foreach bterm [$net getBTerms] {
        if { [dict exists $sources port:[$bterm getName]] } {
            return [dict get $sources port:[$bterm getName]]
        }
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && $depth < 6 } {
        set inst [$driver getInst]
        if { [[$inst getMaster] isSequential] } {
            if { [dict exists $sources inst:[$inst getName]] } {
                return [dict get $sources inst:[$inst getName]]
            }
        } elseif { [output_function [$inst getMaster]] ne {} } {
            set values {}
            foreach iterm [$inst getITerms] {
                if { [$iterm isInputSignal] } {
                    lappend values [[$iterm getMTerm] getName] [net_value [$iterm getNet] $sources [expr { $depth + 1 }]]
                }
            }
            return [evaluate [lindex [output_function [$inst getMaster]] 1] $values]
        }
    }
    utl::error FLW 1105 "the timed reset's input [$net getName] comes from no known source"
}

lassign [output_function [$root getMaster]] root_pin root_function
set polarity ""
foreach stage_value {0 1} {
    foreach hold_value {0 1} {
        foreach pin_value {0 1} {
            set sources [dict create inst:[$stage2 getName] $stage_value inst:[$hold2 getName] $hold_value \
                port:$::env(SCAN_MODE_PORT) 0 port:$::env(RESET_PORT) $pin_value]
            set values {}
            foreach iterm [$root getITerms] {
                if { [$iterm isInputSignal] } {
                    lappend values [[$iterm getMTerm] getName] [net_value [$iterm getNet] $sources 0]
                }
            }
            set inverted [expr { [evaluate $root_function $values] ^ ($stage_value | $hold_value) }]
            if { $polarity eq "" } {
                set polarity $inverted
            } elseif { $polarity != $inverted } {
                utl::error FLW 1106 "[$root getName] is not the timed reset"
            }
        }
    }
}
set root_net [[$root findITerm $root_pin] getNet]
puts "timed reset: [$root getName] ([[$root getMaster] getName]) drives [$root_net getName], [expr { $polarity ? "active high" : "active low" }]"

# leaves of its tree: nets that feed logic other than the tree's own buffers, with their polarity
set leaves {}
set queue [list $root_net $polarity]
while { [llength $queue] > 0 } {
    set queue [lassign $queue net inverted]
    set logic 0
    foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
            continue
        }
        set inst [$iterm getInst]
        set kind [kind [$inst getMaster]]
        if { ![[$inst getMaster] isSequential] && ($kind eq "buffer" || $kind eq "inverter") } {
            lappend queue [[$inst findITerm [lindex [output_function [$inst getMaster]] 0]] getNet] \
                [expr { $kind eq "inverter" ? !$inverted : $inverted }]
        } else {
            set logic 1
        }
    }
    if { $logic } {
        lappend leaves $net $inverted
    }
}
puts "timed reset tree: [expr { [llength $leaves] / 2 }] leaf nets"

# free spares: dont_touch cells with every input on a tie cell and no load, but those that an earlier
# attempt could not route to
set excluded {}
if { [info exists ::env(EXCLUDED)] && [file exists $::env(EXCLUDED)] } {
    set file [open $::env(EXCLUDED)]
    set excluded [split [string trim [read $file]] \n]
    close $file
}
set spares {}
foreach inst [$block getInsts] {
    if { ![$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [$inst getName] in $excluded } {
        continue
    }
    set kind [kind [$inst getMaster]]
    if { $kind ni {inverter buffer nand nor mux} } {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
            set net [$iterm getNet]
            if { $net == "NULL" || [$net getFirstOutput] == "NULL" ||
                 [kind [[[$net getFirstOutput] getInst] getMaster]] ni {tie_low tie_high} } {
                set free 0
            }
        } elseif { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [loads [$iterm getNet]] > 0 } {
            set free 0
        }
    }
    if { $free } {
        lassign [$inst getLocation] x y
        lappend spares [list $y $x $inst $kind]
    }
}
# groups by nearness, since legalisation may spread a group over neighbouring rows
set count [llength $spares]
for { set i 0 } { $i < $count } { incr i } {
    set parent($i) $i
}
proc root_of { i } {
    upvar parent parent
    while { $parent($i) != $i } {
        set i $parent($i)
    }
    return $i
}
for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $spares $i] yi xi
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
        lassign [lindex $spares $j] yj xj
        if { abs($xi - $xj) + abs($yi - $yj) < 40 * $dbu } {
            set parent([root_of $j]) [root_of $i]
        }
    }
}
set members [dict create]
for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $spares $i] y x inst kind
    dict set members [root_of $i] $kind [concat [expr { [dict exists $members [root_of $i] $kind] ? [dict get $members [root_of $i] $kind] : {} }] $inst]
}
set groups [dict values $members]
puts "spares: [llength $spares] free cells in [llength $groups] groups"

proc group_location { group } {
    set inst [lindex [dict values $group] 0 0]
    return [location [$inst findITerm [lindex [output_function [$inst getMaster]] 0]]]
}

# A bit that resets to 0 takes a MUX2 (S the reset, A1 the old data, A0 on its tie-low), else a NAND2
# and an inverter; a bit that resets to 1 takes D = NAND2(NOT old data, reset), with the reset active low.
set plan {}
foreach bit $changed {
    set flop [dict get $bits $bit]
    set d_pin [$flop findITerm D]
    set data [$d_pin getNet]
    set driver_location [location [$data getFirstOutput]]
    set flop_location [location $d_pin]
    set new_bit [expr { ($new_value >> $bit) & 1 }]
    set best ""
    set best_cost ""
    for { set index 0 } { $index < [llength $groups] } { incr index } {
        set group [lindex $groups $index]
        set cells {}
        if { $new_bit == 0 && [dict exists $group mux] && [llength [dict get $group mux]] > 0 } {
            set cells [list mux [lindex [dict get $group mux] 0]]
        } elseif { [dict exists $group nand] && [llength [dict get $group nand]] > 0 &&
                   [dict exists $group inverter] && [llength [dict get $group inverter]] > 0 } {
            set cells [list nand [lindex [dict get $group nand] 0] inverter [lindex [dict get $group inverter] 0]]
        } else {
            continue
        }
        set place [group_location $group]
        set cost [expr { [distance $place $driver_location] + [distance $place $flop_location] }]
        if { $best_cost eq "" || $cost < $best_cost } {
            set best_cost $cost
            set best [list $index $cells]
        }
    }
    if { $best eq "" } {
        utl::error FLW 1107 "no free spare for bit $bit"
    }
    lassign $best index cells
    set group [lindex $groups $index]
    foreach { kind inst } $cells {
        dict set group $kind [lrange [dict get $group $kind] 1 end]
    }
    lset groups $index $group
    lappend plan $bit $new_bit $index $cells $best_cost
}

# the local reset: a spare buffer, or an inverter on an active-high leaf, in the group nearest the gates,
# on the nearest leaf with a load to spare
set used_locations {}
foreach { bit new_bit index cells cost } $plan {
    lappend used_locations [group_location [lindex $groups $index]]
}
set centre [list [expr { [::tcl::mathop::+ {*}[lmap p $used_locations { lindex $p 0 }]] / [llength $used_locations] }] \
    [expr { [::tcl::mathop::+ {*}[lmap p $used_locations { lindex $p 1 }]] / [llength $used_locations] }]]
set best ""
set best_cost ""
foreach { net inverted } $leaves {
    if { [loads $net] >= $max_fanout } {
        continue
    }
    set kind [expr { $inverted ? "inverter" : "buffer" }]
    for { set index 0 } { $index < [llength $groups] } { incr index } {
        set group [lindex $groups $index]
        if { ![dict exists $group $kind] || [llength [dict get $group $kind]] == 0 } {
            continue
        }
        set place [group_location $group]
        set nearest ""
        foreach iterm [$net getITerms] {
            set d [distance $place [location $iterm]]
            if { $nearest eq "" || $d < $nearest } {
                set nearest $d
            }
        }
        set cost [expr { $nearest + 2 * [distance $place $centre] }]
        if { $best_cost eq "" || $cost < $best_cost } {
            set best_cost $cost
            set best [list $net $kind [lindex [dict get $group $kind] 0]]
        }
    }
}
if { $best eq "" } {
    utl::error FLW 1108 "no leaf of the timed reset with a load to spare near a free buffer"
}
lassign $best leaf reset_kind reset_cell

# the edit
set touched {}
proc reconnect { iterm net } {
    global touched
    set old [$iterm getNet]
    if { $old != "NULL" } {
        if { [lsearch -exact $touched $old] < 0 } {
            lappend touched $old
        }
        $iterm disconnect
    }
    $iterm connect $net
    if { [lsearch -exact $touched $net] < 0 } {
        lappend touched $net
    }
}
proc input_pins { inst } {
    return [lmap iterm [$inst getITerms] { if { [$iterm isInputSignal] } { set iterm } else continue }]
}
proc output_pin { inst } {
    return [$inst findITerm [lindex [output_function [$inst getMaster]] 0]]
}
proc new_net { name } {
    global block
    set net [odb::dbNet_create $block $name]
    if { $net == "NULL" } {
        utl::error FLW 1109 "net $name exists"
    }
    $net setSigType SIGNAL
    return $net
}

set used {}
set reset_net [new_net $::env(NET_PREFIX)_reset]
$reset_cell setDoNotTouch 0
reconnect [lindex [input_pins $reset_cell] 0] $leaf
reconnect [output_pin $reset_cell] $reset_net
lappend used $reset_cell
puts [format "reset: %s %s on %s (%d loads), %s" [$reset_cell getName] [[$reset_cell getMaster] getName] [$leaf getName] [loads $leaf] \
    [expr { $reset_kind eq "inverter" ? "inverting an active-high leaf" : "active low" }]]

foreach { bit new_bit index cells cost } $plan {
    set flop [dict get $bits $bit]
    set d_pin [$flop findITerm D]
    # The flop keeps its net, and with it the wire at its D pin; the old data logic drives a new net.
    set d_net [$d_pin getNet]
    set data [new_net $::env(NET_PREFIX)_data_$bit]
    reconnect [$d_net getFirstOutput] $data
    foreach { kind inst } $cells {
        $inst setDoNotTouch 0
        lappend used $inst
    }
    if { [dict exists $cells mux] } {
        set mux [dict get $cells mux]
        reconnect [$mux findITerm S] $reset_net
        reconnect [$mux findITerm A1] $data
        reconnect [output_pin $mux] $d_net
    } else {
        set nand [dict get $cells nand]
        set inverter [dict get $cells inverter]
        set inner [new_net $::env(NET_PREFIX)_inner_$bit]
        lassign [input_pins $nand] nand_a nand_b
        if { $new_bit == 1 } {
            reconnect [lindex [input_pins $inverter] 0] $data
            reconnect [output_pin $inverter] $inner
            reconnect $nand_a $inner
            reconnect $nand_b $reset_net
            reconnect [output_pin $nand] $d_net
        } else {
            # reset to 0 without a MUX2: D = NOT NAND2(old data, reset)
            reconnect $nand_a $data
            reconnect $nand_b $reset_net
            reconnect [output_pin $nand] $inner
            reconnect [lindex [input_pins $inverter] 0] $inner
            reconnect [output_pin $inverter] $d_net
        }
    }
    puts [format "bit %d: %s to %d, %s in the group at %s, %.1f um of detour" $bit [$flop getName] $new_bit \
        [join [lmap { kind inst } $cells { format "%s %s" [$inst getName] [[$inst getMaster] getName] }] " and "] \
        [lmap c [group_location [lindex $groups $index]] { format %.1f [expr { double($c) / $dbu }] }] [expr { double($cost) / $dbu }]]
}
foreach inst $used {
    $inst setDoNotTouch 1
}
set file [open $::env(USED_SPARES) w]
puts $file [join [lmap inst $used { $inst getName }] \n]
close $file

# fanout of every touched net, and cells left without a load
foreach net $touched {
    if { [loads $net] > $max_fanout } {
        utl::error FLW 1110 "[$net getName] has [loads $net] loads"
    }
}
foreach net $touched {
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [loads $net] == 0 } {
        puts "left without a load: [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
    }
}

# touched nets lose their wires, to be routed again on the lower layers
proc wire_layers { wire } {
    set layers {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while { [$paths getNextPath $path] } {
        while { [$paths getNextShape $item] } {
            set shape [odb::dbWirePathShape_shape_get $item]
            if { [$shape isVia] } {
                set via [$shape getTechVia]
                if { $via == "NULL" } {
                    set via [$shape getVia]
                }
                set name [$via getName]
            } else {
                set name [[$shape getTechLayer] getName]
            }
            if { $name ni $layers } {
                lappend layers $name
            }
        }
    }
    return [lsort $layers]
}
set names {}
foreach net $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
        puts "touched: [$net getName], [loads $net] loads, was on [wire_layers $wire]"
        if { !$::env(KEEP_WIRES) } {
            odb::dbWire_destroy $wire
        }
    } else {
        puts "touched: [$net getName], [loads $net] loads, new"
    }
    lappend names [$net getName]
}
puts "touched nets: [llength $names]"
set file [open $::env(TOUCHED) w]
puts $file [join $names \n]
close $file
if { ![info exists ::edit_in_session] } {
    write_db $::env(EDIT_ODB)
    write_def $::env(EDIT_DEF)
}
