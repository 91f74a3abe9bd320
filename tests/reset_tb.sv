`timescale 1ns/10ps

module reset_tb;

    localparam real CORE_PERIOD = 8.695;
    localparam real TCK_PERIOD = 50.0;
    localparam int RESET_CYCLES = 16;
    localparam int SETTLE_CYCLES = 4;
    localparam int CHECK_CYCLES = 400;

    logic        clk = 1'b0;
    logic        s_axi_aclk = 1'b0;
    logic        jtag_tck = 1'b0;
    logic        rst_n = 1'b0;
    logic        s_axi_aresetn = 1'b0;
    logic        jtag_trst_n = 1'b0;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire         s_axi_bvalid;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_arready;
    wire         s_axi_rvalid;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         irq;
    wire         jtag_tdo;
    wire  [7:0]  scan_out;

    aisrx dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .smp_valid    (1'b0),
        .smp_i        (16'd0),
        .smp_q        (16'd0),
        .s_axi_aclk   (s_axi_aclk),
        .s_axi_aresetn(s_axi_aresetn),
        .s_axi_awvalid(1'b0),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr (12'd0),
        .s_axi_wvalid (1'b0),
        .s_axi_wready (s_axi_wready),
        .s_axi_wdata  (32'd0),
        .s_axi_wstrb  (4'd0),
        .s_axi_bvalid (s_axi_bvalid),
        .s_axi_bready (1'b0),
        .s_axi_bresp  (s_axi_bresp),
        .s_axi_arvalid(1'b0),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr (12'd0),
        .s_axi_rvalid (s_axi_rvalid),
        .s_axi_rready (1'b0),
        .s_axi_rdata  (s_axi_rdata),
        .s_axi_rresp  (s_axi_rresp),
        .irq          (irq),
        .jtag_tck     (jtag_tck),
        .jtag_trst_n  (jtag_trst_n),
        .jtag_tms     (1'b0),
        .jtag_tdi     (1'b0),
        .jtag_tdo     (jtag_tdo),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    // clk and s_axi_aclk edge-aligned, tck apart
    always #(CORE_PERIOD / 2.0) clk = ~clk;

    always @(posedge clk) begin
        s_axi_aclk <= ~s_axi_aclk;
    end

    always #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;

    int failures = 0;
    int unknown_signals = 0;
    logic [63:0] reported = '0;

    // each signal is reported once, at the first cycle in which it is unknown
    task automatic report_unknown(input int index, input string name, input logic [63:0] value);
        if (^value === 1'bx) begin
            if (!reported[index]) begin
                $display("FAIL %s is unknown at %0.1f ns: %b", name, $realtime, value);
                reported[index] = 1'b1;
                unknown_signals++;
            end
            failures++;
        end
    endtask

    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        jtag_trst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge clk);

        // every output port and every memory enable, at each falling edge
        repeat (CHECK_CYCLES) begin
            @(negedge clk);
            report_unknown(0, "s_axi_awready", s_axi_awready);
            report_unknown(1, "s_axi_wready", s_axi_wready);
            report_unknown(2, "s_axi_bvalid", s_axi_bvalid);
            report_unknown(3, "s_axi_bresp", s_axi_bresp);
            report_unknown(4, "s_axi_arready", s_axi_arready);
            report_unknown(5, "s_axi_rvalid", s_axi_rvalid);
            report_unknown(6, "s_axi_rdata", s_axi_rdata);
            report_unknown(7, "s_axi_rresp", s_axi_rresp);
            report_unknown(8, "irq", irq);
            report_unknown(9, "jtag_tdo", jtag_tdo);
            report_unknown(10, "scan_out", scan_out);
            `include "memory_enables.svh"
        end

        $display("FIGURE reset_unknown_signals %0d", unknown_signals);
        $display("FIGURE reset_checked_cycles %0d", CHECK_CYCLES);
        if (failures == 0) begin
            $display("PASS no output or memory enable unknown in %0d cycles after reset", CHECK_CYCLES);
        end
        $finish;
    end

endmodule
