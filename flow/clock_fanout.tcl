# Liberty's fanout limit of 8 binds clock nets too. A tree net that the builder left wider is split
# between two new buffers, so that every load keeps the same number of stages.
proc split_wide_clock_nets { } {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if { [$net getSigType] ne "CLOCK" } {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if { [$iterm isInputSignal] } {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if { [llength $loads] <= 8 } {
            continue
        }
        set half [expr { ([llength $loads] + 1) / 2 }]
        foreach group [list [lrange $loads 0 [expr { $half - 1 }]] [lrange $loads $half end]] {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [get_pins $group] \
                -buffer_name clkbuf_split -net_name clock_split
        }
        incr split
    }
    puts "clock tree: $split clock nets over eight loads split"
}
