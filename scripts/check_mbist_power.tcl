set frequency_mhz 115.0
set corner typ_1p20V_25C

# march c- does five writes and five reads a word, one operation a cycle
set write_share 0.5
set read_share 0.5

if { ![file exists $::env(ODB)] } {
    puts "FAIL no database $::env(ODB)"
    exit 1
}

# energy in pJ of one BIST clock edge under a condition, and leakage in nW, from typical Liberty
proc liberty_figures { file } {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "pin(A_BIST_CLK)" $text]
    if { $start < 0 } {
        error "$file has no A_BIST_CLK pin"
    }
    set pin [string range $text $start [string first "pin(" $text [expr { $start + 10 }]]]
    set energies {}
    foreach {match condition energy} [regexp -all -inline {when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-0-9.eE]+)\)} $pin] {
        dict set energies [string map {" " ""} $condition] $energy
    }
    if { ![regexp -line {^\s*cell_leakage_power\s*:\s*([-0-9.eE]+)} $text -> leakage] } {
        error "$file has no cell leakage"
    }
    return [list $energies $leakage]
}

# group of each memory instance, from the top level's parameters
set handle [open $::env(TOP_RTL)]
set top [read $handle]
close $handle
set groups [dict create]
foreach {match group name} [regexp -all -inline {\.GROUP\((\d+)\)\s*\)\s*(\w+)\s*\(} $top] {
    dict set groups $name $group
}

read_db $::env(ODB)
set block [ord::get_db_block]
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set power [dict create 0 0.0 1 0.0]
set leakage_mw 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![[$inst getMaster] isBlock] } {
        continue
    }
    incr macros
    set name [lindex [split [$inst getName] .] 0]
    if { ![dict exists $groups $name] } {
        puts "FAIL macro [$inst getName] has no MBIST group in the top level"
        exit 1
    }
    lassign [liberty_figures $sram/${master}_$corner.lib] energies leakage
    set write [dict get $energies "A_BIST_MEN&A_BIST_WEN&!A_BIST_REN"]
    set read [dict get $energies "A_BIST_MEN&!A_BIST_WEN&A_BIST_REN"]
    set milliwatts [expr { ($write_share * $write + $read_share * $read) * $frequency_mhz / 1e3 }]
    set group [dict get $groups $name]
    dict set power $group [expr { [dict get $power $group] + $milliwatts }]
    set leakage_mw [expr { $leakage_mw + $leakage / 1e6 }]
}
if { $macros != 12 } {
    puts "FAIL $macros macros in the database, 12 expected"
    exit 1
}

# functional full load: sign-off's power once it has run, else the specification's estimate
set functional_mw 40.0
set source "estimate in the specification, section Power grid"
set clock_mw 0.0
if { [file exists $::env(POWER_REPORT)] } {
    set handle [open $::env(POWER_REPORT)]
    set report [read $handle]
    close $handle
    if { [regexp {"power_mw":\s*([0-9.eE+-]+)} $report -> figure] } {
        set functional_mw $figure
        set source "sign-off power of the workload, $::env(POWER_REPORT)"
        regexp {"clock_power_mw":\s*([0-9.eE+-]+)} $report -> clock_mw
    }
}

set worst [expr { max([dict get $power 0], [dict get $power 1]) }]
set total [expr { $worst + $leakage_mw + $clock_mw }]
puts "FIGURE mbist_group0_macro_power_mw [format %.2f [dict get $power 0]]"
puts "FIGURE mbist_group1_macro_power_mw [format %.2f [dict get $power 1]]"
puts "FIGURE mbist_macro_leakage_mw [format %.4f $leakage_mw]"
puts "FIGURE mbist_clock_power_mw [format %.2f $clock_mw]"
puts "FIGURE mbist_power_mw [format %.2f $total]"
puts "FIGURE functional_power_mw [format %.2f $functional_mw] ($source)"
if { $total > $functional_mw } {
    puts "FAIL MBIST draws [format %.2f $total] mW, above the functional full load of [format %.2f $functional_mw] mW"
    exit 1
}
puts "PASS MBIST power within the functional full load"
