if { ![file exists $::env(ODB)] } {
    puts "FAIL no database $::env(ODB)"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
# a net named like an instance stops every Verilog reader, so it is reported and renamed in this copy
set clashes 0
foreach net [$block getNets] {
    if { [$block findInst [$net getName]] != "NULL" } {
        puts "FAIL net and instance share the name [$net getName]"
        $net rename "[$net getName]_net"
        incr clashes
    }
}
write_verilog $::env(NETLIST)
exit [expr { $clashes > 0 }]
