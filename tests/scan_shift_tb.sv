`timescale 1ns/10ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 8192;
    localparam real HALF_PERIOD = 20.0;

    logic        clk = 1'b0;
    logic        s_axi_aclk = 1'b0;
    logic        scan_en = 1'b1;
    logic        scan_mode = 1'b1;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;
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

    aisrx dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .smp_valid    (1'b0),
        .smp_i        (16'd0),
        .smp_q        (16'd0),
        .s_axi_aclk   (s_axi_aclk),
        .s_axi_aresetn(1'b1),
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
        .jtag_tck     (1'b0),
        .jtag_trst_n  (1'b0),
        .jtag_tms     (1'b0),
        .jtag_tdi     (1'b0),
        .jtag_tdo     (jtag_tdo),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // both tester clocks at 25 MHz, rising edges together
    always begin
        #HALF_PERIOD;
        clk = ~clk;
        s_axi_aclk = ~s_axi_aclk;
    end

    logic [MAX_CYCLES-1:0] stream [CHAINS];
    logic [MAX_CYCLES-1:0] observed [CHAINS];
    int                    expected [CHAINS];
    int                    inverted [CHAINS];
    int                    cycles;
    int                    longest;
    int                    measured;
    int                    value;
    int                    offset;
    int                    cycle;
    logic                  good;
    int                    failures;
    string                 name;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, value)) begin
                $display("FAIL no expected length for chain %0d", chain);
                $finish;
            end
            expected[chain] = value;
            name = $sformatf("inverted%0d=%%d", chain);
            value = 0;
            void'($value$plusargs(name, value));
            inverted[chain] = value;
            if (expected[chain] > longest) begin
                longest = expected[chain];
            end
            for (cycle = 0; cycle < MAX_CYCLES; cycle++) begin
                stream[chain][cycle] = $urandom % 2;
            end
        end
        cycles = 2 * longest + 64;
        if (cycles > MAX_CYCLES) begin
            $display("FAIL chains longer than the testbench holds");
            $finish;
        end

        // scan_in changes on the falling edge, scan_out is read just before the rising edge
        for (cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = stream[chain][cycle];
            end
            #(HALF_PERIOD - 1.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = scan_out[chain];
            end
        end

        // length and contents of every chain
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            // offset at which the output repeats the input
            measured = 0;
            for (offset = 1; offset < cycles / 2 && measured == 0; offset++) begin
                good = 1'b1;
                for (cycle = offset; cycle < cycles && good; cycle++) begin
                    good = observed[chain][cycle] === (stream[chain][cycle - offset] ^ inverted[chain][0]);
                end
                if (good) begin
                    measured = offset;
                end
            end
            $display("FIGURE scan_chain_%0d_length %0d", chain, measured);
            if (measured != expected[chain]) begin
                $display("FAIL chain %0d shifts through %0d registers, %0d expected", chain, measured, expected[chain]);
                failures++;
            end
        end
        if (failures == 0) begin
            $display("PASS %0d chains, %0d shift cycles", CHAINS, cycles);
        end
        $finish;
    end

endmodule
