source scripts/scan_trace.tcl

# chain list of a scan-stitched database, for the shift simulation
read_db $::env(ODB)
set block [ord::get_db_block]
if { [catch { trace_chains $block 8 } chains] } {
    puts "FAIL $chains"
    exit 1
}

set handle [open $::env(CHAINS) w]
set index 0
foreach members $chains {
    set flops 0
    foreach entry [lrange $members 0 end-1] {
        lassign $entry inst inversions
        set master [[$inst getMaster] getName]
        if { [string match sg13g2_sdfrbpq_* $master] } {
            incr flops
        }
        puts $handle "$index $flops $inversions [clock_domain $inst] $master [$inst getName]"
    }
    lassign [lindex $members end] gate inversions
    puts $handle "$index $flops $inversions - [[$gate getMaster] getName] [$gate getName]"
    puts "FIGURE scan_chain_${index}_registers $flops"
    incr index
}
close $handle
