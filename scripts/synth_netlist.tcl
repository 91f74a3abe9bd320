# flat netlist of the RTL for the simulations, mapped to the slow corner's cells
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

yosys read_liberty -lib $liberty
foreach macro {512x32 512x16 256x32} {
    yosys read_liberty -lib $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
yosys read_slang --top aisrx {*}[lsort [glob rtl/*.sv]]
yosys synth -flatten -top aisrx
yosys dfflibmap -liberty $liberty
yosys abc -liberty $liberty
yosys opt_clean -purge
yosys stat
yosys write_verilog -noattr $::env(NETLIST)
