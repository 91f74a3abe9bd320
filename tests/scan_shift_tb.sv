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

    // chain cells, their order and domains, from the tester description
    `include "scan_cells.svh"

    logic [MAX_CYCLES-1:0] stream [CHAINS];
    logic [MAX_CYCLES-1:0] observed [CHAINS];
    logic [CELLS-1:0]      previous_state;
    logic [CELLS-1:0]      expected_state;
    int                    cell_errors [CELLS];
    int                    cycles;
    int                    tail_start;
    int                    longest;
    int                    measured;
    int                    offset;
    int                    cycle;
    int                    wrong;
    logic                  good;
    logic                  checking = 1'b0;
    string                 domain_name [2] = '{"clk", "s_axi_aclk"};
    int                    failures;

    // a cell's expected value from its chain's stream at the given cycle
    function automatic logic streamed(int member, int at);
        int age;
        age = at - 1 - cell_position[member];
        if (age < 0) begin
            return 1'bx;
        end
        return stream[cell_chain[member]][age] ^ cell_inverted[member];
    endfunction

    // value that reaches a cell's scan input from the flop before it, or from scan_in
    function automatic logic fed(int member, logic [CELLS-1:0] state);
        int source;
        source = cell_feeder[member];
        if (source < 0) begin
            return scan_in[cell_chain[member]] ^ cell_inverted[member];
        end
        return state[source] ^ cell_inverted[source] ^ cell_inverted[member];
    endfunction

    // one clock cycle, scan_in set after the falling edge and outputs read 1 ns before the rising edge
    task automatic tester_cycle(input logic core, input logic axi);
        #(HALF_PERIOD - 1.0);
        for (int chain = 0; chain < CHAINS; chain++) begin
            observed[chain][cycle] = scan_out[chain];
        end
        if (checking) begin
            sample_cells();
            for (int member = 0; member < CELLS; member++) begin
                if (cell_state[member] !== streamed(member, cycle)) begin
                    cell_errors[member]++;
                end
            end
        end
        #1.0;
        clk = core;
        s_axi_aclk = axi;
        #HALF_PERIOD;
        clk = 1'b0;
        s_axi_aclk = 1'b0;
    endtask

    // one clock alone: its flops shift, the other domain's flops hold
    task automatic domain_pulse(input logic core, input logic axi, input string label);
        sample_cells();
        previous_state = cell_state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = cycle[0];
        end
        tester_cycle(core, axi);
        for (int member = 0; member < CELLS; member++) begin
            if (!cell_lockup[member]) begin
                expected_state[member] = (cell_domain[member] ? axi : core) ? fed(member, previous_state) : previous_state[member];
            end
        end
        for (int member = 0; member < CELLS; member++) begin
            if (cell_lockup[member]) begin
                expected_state[member] = fed(member, expected_state);
            end
        end
        #(HALF_PERIOD - 1.0);
        sample_cells();
        wrong = 0;
        for (int member = 0; member < CELLS; member++) begin
            if (cell_state[member] !== expected_state[member]) begin
                if (wrong < 10) begin
                    $display("FAIL %s alone: chain %0d cell %s, described in %s, reads %b, %b expected", label,
                             cell_chain[member], cell_name[member], domain_name[cell_domain[member]],
                             cell_state[member], expected_state[member]);
                end
                wrong++;
            end
        end
        $display("FIGURE scan_%s_alone_mismatches %0d", label, wrong);
        failures += wrong;
        #1.0;
        cycle++;
    endtask

    initial begin
        load_description();
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain_length[chain] > longest) begin
                longest = chain_length[chain];
            end
        end
        cycles = 2 * longest + 64;
        if (cycles + 2 > MAX_CYCLES) begin
            $display("FAIL chains longer than the testbench holds");
            $finish;
        end

        // random data, then alternating bits that fill every chain before the single-clock pulses
        tail_start = cycles - longest;
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (cycle = 0; cycle < MAX_CYCLES; cycle++) begin
                stream[chain][cycle] = cycle < tail_start ? $urandom % 2 : cycle % 2;
            end
        end
        for (int member = 0; member < CELLS; member++) begin
            cell_errors[member] = 0;
        end

        // shift, every cell checked once the longest chain is full
        for (cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = stream[chain][cycle];
            end
            checking = cycle >= longest;
            tester_cycle(1'b1, 1'b1);
        end
        checking = 1'b0;

        // length of every chain, from the offset at which scan_out repeats scan_in
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            measured = 0;
            for (offset = 1; offset < cycles / 2 && measured == 0; offset++) begin
                good = 1'b1;
                for (cycle = offset; cycle < cycles && good; cycle++) begin
                    good = observed[chain][cycle] === (stream[chain][cycle - offset] ^ chain_inverted[chain]);
                end
                if (good) begin
                    measured = offset;
                end
            end
            $display("FIGURE scan_chain_%0d_length %0d", chain, measured);
            if (measured != chain_length[chain]) begin
                $display("FAIL chain %0d shifts through %0d registers, the description gives %0d", chain, measured, chain_length[chain]);
                failures++;
            end
        end

        // order of the cells
        wrong = 0;
        for (int member = 0; member < CELLS; member++) begin
            if (cell_errors[member] > 0) begin
                if (wrong < 10) begin
                    $display("FAIL chain %0d cell %s at position %0d misses %0d of %0d values", cell_chain[member],
                             cell_name[member], cell_position[member], cell_errors[member], cycles - longest);
                end
                wrong++;
            end
        end
        $display("FIGURE scan_cells_checked %0d", CELLS);
        $display("FIGURE scan_cells_out_of_order %0d", wrong);
        failures += wrong;

        // clock domains
        cycle = cycles;
        domain_pulse(1'b1, 1'b0, "clk");
        domain_pulse(1'b0, 1'b1, "s_axi_aclk");

        if (failures == 0) begin
            $display("PASS %0d chains and %0d cells as described, %0d shift cycles", CHAINS, CELLS, cycles);
        end
        $finish;
    end

endmodule
