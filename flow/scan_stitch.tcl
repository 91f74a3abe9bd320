source $::env(PROJECT_DIR)/flow/clock_domain.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8
set ::band_height [expr { 8 * 3.78 }]

proc center { inst } {
    set box [$inst getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2e3 }] [expr { ([$box yMin] + [$box yMax]) / 2e3 }]]
}

# Order registers along a serpentine of horizontal bands, starting at the south edge by the scan ports.
proc serpentine { registers } {
    set keyed {}
    foreach inst $registers {
        lassign [center $inst] x y
        set band [expr { int($y / $::band_height) }]
        set along [expr { $band % 2 ? -$x : $x }]
        lappend keyed [list $band $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

set core_registers {}
set axi_registers {}
foreach inst [scan_registers $block] {
    switch [clock_domain $inst] {
        clk { lappend core_registers $inst }
        s_axi_aclk { lappend axi_registers $inst }
        default { utl::error FLW 921 "scan register [$inst getName] has no known clock" }
    }
}
set core_registers [serpentine $core_registers]
set axi_registers [serpentine $axi_registers]

# axi registers as one segment, where the serpentine passes nearest to them
set sum_x 0.0
set sum_y 0.0
foreach inst $axi_registers {
    lassign [center $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
}
set sequence $core_registers
if { [llength $axi_registers] } {
    set axi_x [expr { $sum_x / [llength $axi_registers] }]
    set axi_y [expr { $sum_y / [llength $axi_registers] }]
    set nearest 0
    set best 1e12
    set index 0
    foreach inst $core_registers {
        lassign [center $inst] x y
        set distance [expr { abs($x - $axi_x) + abs($y - $axi_y) }]
        if { $distance < $best } {
            set best $distance
            set nearest $index
        }
        incr index
    }
    # A lockup latch joins the two domains, and a synchronizer's first stage must feed nothing but its
    # second: in run signoff-8 the latch after the core reset's first stage failed the crossing check.
    while { $nearest > 0 && [string match {*stage1$*} [[lindex $core_registers [expr { $nearest - 1 }]] getName]] } {
        incr nearest -1
    }
    if { [llength $axi_registers] > 1 && [string match {*stage1$*} [[lindex $axi_registers end] getName]] } {
        set axi_registers [lreplace $axi_registers end-1 end [lindex $axi_registers end] [lindex $axi_registers end-1]]
    }
    set sequence [linsert $core_registers $nearest {*}$axi_registers]
}

# Cut into eight chains that differ by one register at most. A chain never ends on a
# synchronizer's first stage, whose scan output would carry a metastable value.
set total [llength $sequence]
set chain_lists {}
set start 0
for { set chain 0 } { $chain < $chains } { incr chain } {
    set length [expr { $total / $chains + ($chain < $total % $chains ? 1 : 0) }]
    set members [lrange $sequence $start [expr { $start + $length - 1 }]]
    if { [string match {*stage1$*} [[lindex $members end] getName]] } {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    lappend chain_lists $members
    incr start $length
}

# one tie-high cell holds the lockup latches out of reset
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_net ""

set lockups 0
for { set chain 0 } { $chain < $chains } { incr chain } {
    set members [lindex $chain_lists $chain]
    set previous ""
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        if { $previous != "" && [clock_domain $previous] != [clock_domain $inst] } {
            # lockup latch, transparent while the launching clock is low
            if { $tie_net == "" } {
                set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
                set tie_net [odb::dbNet_create $block scan_lockup_tie_high]
                [$tie findITerm L_HI] connect $tie_net
                lassign [center $previous] x y
                $tie setLocation [expr { round($x * 1e3) }] [expr { round($y * 1e3) }]
                $tie setPlacementStatus PLACED
            }
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
            set latch_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm Q] connect $latch_net
            lassign [center $previous] x y
            $latch setLocation [expr { round($x * 1e3) }] [expr { round($y * 1e3) }]
            $latch setPlacementStatus PLACED
            set net $latch_net
            incr lockups
        }
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        set previous $inst
    }

    # chain end into the open input of the gate that drives scan_out, past any port buffers
    set gate [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
    while { $gate != "NULL" && [string match sg13g2_buf_* [[[$gate getInst] getMaster] getName]] } {
        set gate [[[[$gate getInst] findITerm A] getNet] getFirstOutput]
    }
    if { $gate == "NULL" || [[[$gate getInst] getMaster] getName] != "sg13g2_and2_1" } {
        utl::error FLW 922 "no scan-out gate drives scan_out\[$chain\]"
    }
    set gate [$gate getInst]
    set gate_input [$gate findITerm A]
    set tie_low [$gate_input getNet]
    $gate_input disconnect
    $gate_input connect $net
    if { $tie_low != "NULL" && [llength [$tie_low getITerms]] == 1 } {
        set tie_cell [[lindex [$tie_low getITerms] 0] getInst]
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $tie_low
    }
    puts "scan: chain $chain has [llength $members] registers"
}
puts "scan: $total registers in $chains chains, $lockups lockup latches"

# port buffers, since the scan ports had no switching logic when the flow buffered the ports
set buffer_master [$db findMaster sg13g2_buf_2]
set core [$block getCoreArea]
proc place_at_port { inst port core master } {
    set box [$port getBBox]
    $inst setLocation [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }] \
        [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $inst setPlacementStatus PLACED
}
for { set chain 0 } { $chain < $chains } { incr chain } {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set loads [$net getITerms]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    place_at_port $buffer $port $core $buffer_master

    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set driver [$net getFirstOutput]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set unbuffered [odb::dbNet_create $block "scan_out_unbuffered_$chain"]
    $driver disconnect
    $driver connect $unbuffered
    [$buffer findITerm A] connect $unbuffered
    [$buffer findITerm X] connect $net
    place_at_port $buffer $port $core $buffer_master
}
