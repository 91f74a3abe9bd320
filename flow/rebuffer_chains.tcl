# Setup repair can string dozens of single-load buffers (rebuffer*) in series on a path that it then
# fails to mend; such a chain only adds delay. Every rebuffer* cell whose input net has no other load
# and whose output drives exactly one pin is taken out, and the nets on both sides are joined.
proc remove_rebuffer_chains { } {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if { ![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch] } {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if { $input == "NULL" || $output == "NULL" || [llength [$output getBTerms]] > 0 } {
            continue
        }
        if { [$input getITermCount] == 2 && [$output getITermCount] == 2 } {
            lappend names [$inst getName]
        }
    }
    puts "rebuffer chains: [llength $names] series buffers taken out"
    # remove_buffers with no names strips every buffer, clock trees included
    if { [llength $names] > 0 } {
        remove_buffers {*}$names
    }
}
