module lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pass_start,
    input  logic        lane_active,
    input  logic [15:0] hyp_freq,
    input  logic [15:0] hyp_phase,
    input  logic        bc_valid,
    input  logic [31:0] bc_data,
    input  logic        bc_last,
    output logic        sym_valid,
    output logic [8:0]  sym_index,
    output logic [3:0]  sym_dec,
    output logic        pass_done,
    output logic [1:0]  end_state
);

    // the last decision leaves the viterbi 40 cycles after the last sample
    localparam logic [5:0] PAIR_COUNT = 6'd39;
    localparam logic [5:0] FINAL_COUNT = 6'd40;

    logic        running;
    logic        enabled;
    logic        waiting;
    logic [2:0]  step;
    logic        sample_take;
    logic        sample_taken;
    logic        sample_present;
    logic        draining;
    logic [5:0]  drain_count;
    logic        datapath_enable;
    logic        clock_enable;
    logic        gated_clk;
    logic        pair_select;
    logic        final_select;

    logic signed [8:0]  cosine;
    logic signed [8:0]  sine;
    logic [7:0]         first_tap;
    logic [7:0]         second_tap;
    logic               first_load;
    logic               second_load;
    logic               first_finish;
    logic               second_finish;
    logic               symbol_start;
    logic signed [17:0] symbol_real;
    logic signed [17:0] symbol_imag;
    logic               metric_ready;
    logic               first_symbol;
    logic [63:0]        metric;
    logic               decision_valid;
    logic [3:0]         decision;

    assign datapath_enable = running && enabled;
    assign sample_take     = datapath_enable && bc_valid;
    assign pair_select     = draining && drain_count == PAIR_COUNT;
    assign final_select    = draining && drain_count == FINAL_COUNT;

    // slot sequencing, step 0 is the cycle of bc_valid
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running        <= 1'b0;
            enabled        <= 1'b0;
            waiting        <= 1'b1;
            step           <= '0;
            sample_taken   <= 1'b0;
            sample_present <= 1'b0;
            draining       <= 1'b0;
            drain_count    <= '0;
            pass_done      <= 1'b0;
        end else if (pass_start) begin
            running        <= 1'b1;
            enabled        <= lane_active;
            waiting        <= 1'b1;
            step           <= '0;
            sample_taken   <= 1'b0;
            sample_present <= 1'b0;
            draining       <= 1'b0;
            drain_count    <= '0;
            pass_done      <= 1'b0;
        end else begin
            pass_done <= 1'b0;

            if (running) begin
                if (bc_valid) begin
                    step    <= 3'd1;
                    waiting <= 1'b0;
                end else if (!waiting) begin
                    step <= step + 3'd1;
                end

                if (sample_take) begin
                    sample_taken <= 1'b1;
                end else if (step == 3'd7) begin
                    sample_taken <= 1'b0;
                end

                if (step == 3'd7) begin
                    sample_present <= sample_taken;
                end

                if (bc_valid && bc_last) begin
                    draining    <= 1'b1;
                    drain_count <= '0;
                end else if (draining) begin
                    drain_count <= drain_count + 6'd1;
                end

                if (final_select) begin
                    running   <= 1'b0;
                    draining  <= 1'b0;
                    pass_done <= 1'b1;
                end
            end
        end
    end

    // datapath clock, held off while the lane is inactive and between passes
    assign clock_enable = pass_start || datapath_enable || draining || decision_valid;

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (clock_enable),
        .test_enable(scan_en),
        .gclk       (gated_clk)
    );

    lane_nco u_nco (
        .clk        (gated_clk),
        .rst_n      (rst_n),
        .pass_start (pass_start),
        .hyp_freq   (hyp_freq),
        .cosine_load(datapath_enable && step == 3'd0),
        .sine_load  (datapath_enable && step == 3'd1),
        .advance    (datapath_enable && step == 3'd2 && sample_taken),
        .cosine     (cosine),
        .sine       (sine)
    );

    lane_timing u_timing (
        .clk           (gated_clk),
        .rst_n         (rst_n),
        .pass_start    (pass_start),
        .hyp_phase     (hyp_phase),
        .sample_present(sample_present),
        .window_update (datapath_enable && step == 3'd3 && sample_present),
        .first_lookup  (datapath_enable && step == 3'd4),
        .second_lookup (datapath_enable && step == 3'd5),
        .flag_transfer (datapath_enable && step == 3'd7),
        .first_tap     (first_tap),
        .second_tap    (second_tap),
        .first_load    (first_load),
        .second_load   (second_load),
        .first_finish  (first_finish),
        .second_finish (second_finish)
    );

    lane_filter u_filter (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .enable       (datapath_enable),
        .step         (step),
        .sample_take  (sample_take),
        .sample_data  (bc_data),
        .cosine       (cosine),
        .sine         (sine),
        .first_tap    (first_tap),
        .second_tap   (second_tap),
        .first_load   (first_load),
        .second_load  (second_load),
        .first_finish (first_finish),
        .second_finish(second_finish),
        .symbol_start (symbol_start),
        .symbol_real  (symbol_real),
        .symbol_imag  (symbol_imag)
    );

    lane_metric u_metric (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .pass_start  (pass_start),
        .symbol_start(symbol_start),
        .symbol_real (symbol_real),
        .symbol_imag (symbol_imag),
        .metric_ready(metric_ready),
        .first_symbol(first_symbol),
        .metric      (metric)
    );

    lane_viterbi u_viterbi (
        .clk           (gated_clk),
        .rst_n         (rst_n),
        .pass_start    (pass_start),
        .metric_ready  (metric_ready),
        .first_symbol  (first_symbol),
        .metric        (metric),
        .pair_select   (pair_select),
        .final_select  (final_select),
        .decision_valid(decision_valid),
        .decision      (decision),
        .end_state     (end_state)
    );

    // symbol outputs
    assign sym_valid = decision_valid;
    assign sym_dec   = decision;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_index <= '0;
        end else if (pass_start) begin
            sym_index <= '0;
        end else if (decision_valid) begin
            sym_index <= sym_index + 9'd1;
        end
    end

endmodule
