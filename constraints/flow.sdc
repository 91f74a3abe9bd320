source constraints/functional_rates.sdc
source constraints/clocks.sdc
source constraints/environment.sdc
source constraints/ports.sdc
source constraints/crossings.sdc

# scan_en and scan_mode stay free here so that the flow also repairs shift paths
# scan ports run at the 40 ns shift clock, four core periods
set_multicycle_path -setup 4 -from [get_ports {scan_en scan_mode scan_in[*]}] -to [get_clocks clk]
# hold stays at the launch edge
set_multicycle_path -hold 3 -from [get_ports {scan_en scan_mode scan_in[*]}] -to [get_clocks clk]
# the tester drives s_axi_aclk at the same 40 ns in shift, two axi periods at the functional rate
set_multicycle_path -setup 2 -from [get_ports {scan_en scan_mode scan_in[*]}] -to [get_clocks s_axi_aclk]
# hold stays at the launch edge, counted in axi periods
set_multicycle_path -hold -end 1 -from [get_ports {scan_en scan_mode scan_in[*]}] -to [get_clocks s_axi_aclk]
# scan outputs also shift at 40 ns
set_multicycle_path -setup 4 -to [get_ports {scan_out[*]}]
# hold stays at the launch edge
set_multicycle_path -hold 3 -to [get_ports {scan_out[*]}]

# scan_mode is held by case analysis in every mode, so its way through the core reset bypass into
# the tap's synchronizer never toggles against tck
set_false_path -from [get_ports scan_mode] -to [get_clocks jtag_tck]
