# clk and s_axi_aclk come from one source, the second divided by two outside with rising edges aligned
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name s_axi_aclk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports s_axi_aclk]
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
