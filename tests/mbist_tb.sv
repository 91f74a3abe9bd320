`timescale 1ns/10ps

module mbist_tb;

    localparam real CORE_PERIOD = 8.695;
    localparam real TCK_PERIOD = 50.0;
    localparam logic [3:0] IDCODE = 4'h1;
    localparam logic [3:0] MBIST_CTRL = 4'h8;
    localparam logic [3:0] MBIST_STATUS = 4'h9;
    localparam logic [31:0] IDCODE_VALUE = 32'h0A15_C001;
    localparam int CYCLE_LIMIT = 20000;
    localparam int TIMEOUT_CYCLES = 60000;

    logic        clk = 1'b0;
    logic        s_axi_aclk = 1'b0;
    logic        jtag_tck = 1'b0;
    logic        jtag_tms = 1'b1;
    logic        jtag_tdi = 1'b0;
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
        .jtag_tms     (jtag_tms),
        .jtag_tdi     (jtag_tdi),
        .jtag_tdo     (jtag_tdo),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    `include "stuck.svh"

    always #(CORE_PERIOD / 2.0) clk = ~clk;

    always @(posedge clk) begin
        s_axi_aclk <= ~s_axi_aclk;
    end

    always #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;

    int clk_cycles = 0;

    always @(posedge clk) begin
        clk_cycles <= clk_cycles + 1;
    end

    // the tester drives on the falling edge of tck and samples tdo on the rising edge
    task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
        @(negedge jtag_tck);
        jtag_tms = tms;
        jtag_tdi = tdi;
        @(posedge jtag_tck);
        tdo = jtag_tdo;
    endtask

    // from run-test/idle back to run-test/idle
    task automatic shift_ir(input logic [3:0] instruction);
        logic tdo;
        tck_cycle(1'b1, 1'b0, tdo);
        tck_cycle(1'b1, 1'b0, tdo);
        tck_cycle(1'b0, 1'b0, tdo);
        tck_cycle(1'b0, 1'b0, tdo);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            tck_cycle(bit_index == 3, instruction[bit_index], tdo);
        end
        tck_cycle(1'b1, 1'b0, tdo);
        tck_cycle(1'b0, 1'b0, tdo);
    endtask

    task automatic shift_dr(input int width, input logic [31:0] data_in, output logic [31:0] data_out);
        logic tdo;
        data_out = '0;
        tck_cycle(1'b1, 1'b0, tdo);
        tck_cycle(1'b0, 1'b0, tdo);
        tck_cycle(1'b0, 1'b0, tdo);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            tck_cycle(bit_index == width - 1, data_in[bit_index], tdo);
            data_out[bit_index] = tdo;
        end
        tck_cycle(1'b1, 1'b0, tdo);
        tck_cycle(1'b0, 1'b0, tdo);
    endtask

    logic [31:0] value;
    logic [11:0] expected_fail;
    int          request_cycle;
    int          run_cycles;
    int          failures = 0;

    // a run from the request to DONE, then DONE with the expected fail bits
    task automatic complete_run();
        logic [31:0] status;
        int          start;
        repeat (20) @(posedge clk);
        shift_ir(MBIST_CTRL);
        shift_dr(1, 32'd1, status);
        start = clk_cycles;
        shift_ir(MBIST_STATUS);
        status = '0;
        while (status[0] !== 1'b1 && clk_cycles - start < TIMEOUT_CYCLES) begin
            shift_dr(1, '0, status);
        end
        shift_dr(16, '0, status);
        if (status[15:0] !== {expected_fail, 4'b0001}) begin
            $display("FAIL MBIST_STATUS reads 0x%04h after a run, 0x%04h expected", status[15:0], {expected_fail, 4'b0001});
            failures++;
        end
    endtask

    // core reset ahead of Capture-DR, in ns
    function automatic real reset_lead(input int index);
        case (index)
            0: return 40.0;
            1: return 10.0;
            default: return 75.0;
        endcase
    endfunction

    initial begin
        if (!$value$plusargs("expect_fail=%h", expected_fail)) begin
            expected_fail = '0;
        end

        // all resets, then the tap to run-test/idle
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        jtag_trst_n = 1'b1;
        repeat (5) tck_cycle(1'b1, 1'b0, value[0]);
        tck_cycle(1'b0, 1'b0, value[0]);

        // identification
        shift_ir(IDCODE);
        shift_dr(32, '0, value);
        $display("FIGURE mbist_idcode 0x%08h", value);
        if (value !== IDCODE_VALUE) begin
            $display("FAIL IDCODE reads 0x%08h, 0x%08h expected", value, IDCODE_VALUE);
            failures++;
        end

        shift_ir(MBIST_STATUS);
        shift_dr(16, '0, value);
        if (value[15:0] !== 16'h0000) begin
            $display("FAIL MBIST_STATUS reads 0x%04h before the run, 0x0000 expected", value[15:0]);
            failures++;
        end

        // request, then poll done alone (the first bit out)
        shift_ir(MBIST_CTRL);
        shift_dr(1, 32'd1, value);
        request_cycle = clk_cycles;
        shift_ir(MBIST_STATUS);
        value = '0;
        while (value[0] !== 1'b1 && clk_cycles - request_cycle < TIMEOUT_CYCLES) begin
            shift_dr(1, '0, value);
            run_cycles = clk_cycles - request_cycle;
        end
        $display("FIGURE mbist_cycles %0d", run_cycles);
        if (value[0] !== 1'b1) begin
            $display("FAIL no DONE within %0d cycles of clk", TIMEOUT_CYCLES);
            failures++;
        end else if (run_cycles >= CYCLE_LIMIT) begin
            $display("FAIL the run takes %0d cycles of clk, the limit is %0d", run_cycles, CYCLE_LIMIT);
            failures++;
        end

        // result
        shift_dr(16, '0, value);
        $display("FIGURE mbist_status 0x%04h", value[15:0]);
        $display("FIGURE mbist_fail_bits 0x%03h", value[15:4]);
        if (value[3:0] !== 4'b0001) begin
            $display("FAIL status flags %b, DONE alone expected", value[3:0]);
            failures++;
        end
        if (value[15:4] !== expected_fail) begin
            $display("FAIL fail bits 0x%03h, 0x%03h expected", value[15:4], expected_fail);
            failures++;
        end

        // a core reset just ahead of a capture: the status reads as the run left it or shows no DONE
        for (int lead = 0; lead < 3; lead++) begin
            if (lead > 0) begin
                complete_run();
            end
            @(posedge jtag_tck);
            fork
                shift_dr(16, '0, value);
                begin
                    #(3.0 * TCK_PERIOD - reset_lead(lead));
                    rst_n = 1'b0;
                end
            join
            $display("FIGURE mbist_reset_%0dns_status 0x%04h", int'(reset_lead(lead)), value[15:0]);
            if (value[0] === 1'b1 && value[15:0] !== {expected_fail, 4'b0001}) begin
                $display("FAIL MBIST_STATUS reads 0x%04h with the core reset %0.0f ns ahead of Capture-DR, 0x%04h or no DONE expected",
                         value[15:0], reset_lead(lead), {expected_fail, 4'b0001});
                failures++;
            end
            shift_dr(16, '0, value);
            if (value[15:0] !== 16'h0008) begin
                $display("FAIL MBIST_STATUS reads 0x%04h in the core reset, 0x0008 expected", value[15:0]);
                failures++;
            end
            @(negedge clk);
            rst_n = 1'b1;
        end

        if (failures == 0) begin
            $display("PASS MBIST through the TAP, fail bits 0x%03h as expected", expected_fail);
        end
        $finish;
    end

endmodule
