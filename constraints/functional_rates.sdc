set core_period 8.695
set axi_period 17.39
set tck_period 50.0

set sample_ns 3.5
set axi_ns 9.5
set irq_ns 4.3
set jtag_ns 25.0
set scan_ns 16.0
