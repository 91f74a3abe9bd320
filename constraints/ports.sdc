source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival s_axi_aclk]
set tck_edge [at_mean_arrival jtag_tck]

# sample input
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$core_edge -max $sample_ns $sample_inputs
set_input_delay {*}$core_edge -min 0 $sample_inputs

# axi4-lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_edge -max $axi_ns $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max $axi_ns $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# interrupt
set_output_delay {*}$axi_edge -max $irq_ns [get_ports irq]
set_output_delay {*}$axi_edge -min 0 [get_ports irq]

# jtag, tdo launched on the falling edge
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck_edge -max $jtag_ns $jtag_inputs
set_input_delay {*}$tck_edge -min 0 $jtag_inputs
set_output_delay {*}$tck_edge -clock_fall -max $jtag_ns [get_ports jtag_tdo]
set_output_delay {*}$tck_edge -clock_fall -min 0 [get_ports jtag_tdo]

# scan, shifted by the core clock pin
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_edge -max $scan_ns $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_ns [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
