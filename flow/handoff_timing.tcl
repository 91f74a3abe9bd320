# One corner and one mode a session: with several corners loaded, every view gets the slow clock-to-output.
set corner $::env(CORNER)
set mode $::env(MODE)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$::env(CELL_CORNER).lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram/${macro}_$::env(MACRO_CORNER).lib
}
read_db $::env(ODB)

# The views leave the port's driver out, because the chip's own driver times each arc.
rename set_driving_cell {}
proc set_driving_cell { args } {}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS)/aisrx_$corner.spef

if { $corner eq "typ" } {
    write_sdc -no_timestamp $::env(VIEWS)/aisrx_$mode.sdc
}

# the chip's tree adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name aisrx_${mode}_$corner -cell_name aisrx $::env(VIEWS)/aisrx_${mode}_$corner.lib
