# tck crossings pass two-flop synchronizers or are qualified by a synchronized flag
# bound tck to core paths by one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks jtag_tck] -to [get_clocks clk]
# bound core to tck paths by one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks jtag_tck]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]

# resets assert asynchronously and are released through synchronizers
# bound the core reset by one core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# removal at an asynchronous reset is not a timed relation
set_false_path -hold -from [get_ports rst_n]
# bound the axi reset by one axi period
set_max_delay -ignore_clock_latency $axi_period -from [get_ports s_axi_aresetn]
# removal at an asynchronous reset is not a timed relation
set_false_path -hold -from [get_ports s_axi_aresetn]
# bound the tap reset by half a tck period, for the falling-edge tdo register
set_max_delay -ignore_clock_latency [expr {$tck_period / 2.0}] -from [get_ports jtag_trst_n]
# removal at an asynchronous reset is not a timed relation
set_false_path -hold -from [get_ports jtag_trst_n]
