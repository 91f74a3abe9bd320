# the tester drives clk and s_axi_aclk in phase at 25 MHz
set core_period 40.0
set axi_period 40.0
set tck_period 50.0

# every port at the scan ports' budget, jtag at its own
set sample_ns 16.0
set axi_ns 16.0
set irq_ns 16.0
set jtag_ns 25.0
set scan_ns 16.0
