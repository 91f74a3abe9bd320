module lane_timing (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pass_start,
    input  logic [15:0] hyp_phase,
    input  logic        sample_present,
    input  logic        window_update,
    input  logic        first_lookup,
    input  logic        second_lookup,
    input  logic        flag_transfer,
    output logic [7:0]  first_tap,
    output logic [7:0]  second_tap,
    output logic        first_load,
    output logic        second_load,
    output logic        first_finish,
    output logic        second_finish
);

    localparam logic [7:0] STEP = 8'd24;
    localparam logic [7:0] MODULUS = 8'd125;
    localparam logic [3:0] LAST_TAP = 4'd9;

    // accumulator in 1/125 symbol, 24 per sample
    logic [14:0] initial_product;
    logic [6:0]  timing;
    logic [7:0]  advanced;
    logic [7:0]  wrapped;
    logic        wrap;
    logic [1:0]  new_phase;

    // two windows of ten taps, allocated in turn
    logic        next_window;
    logic [1:0]  active;
    logic [3:0]  tap_index [2];
    logic [1:0]  tap_phase [2];
    logic        lookup_window;
    logic [7:0]  tap_value;
    logic [1:0]  issue_load;
    logic [1:0]  issue_finish;

    assign initial_product = hyp_phase[15:8] * 7'd125;
    assign advanced        = {1'b0, timing} + STEP;
    assign wrap            = advanced >= MODULUS;
    assign wrapped         = advanced - MODULUS;

    always_comb begin
        if (wrapped >= 8'd18) begin
            new_phase = 2'd3;
        end else if (wrapped >= 8'd12) begin
            new_phase = 2'd2;
        end else if (wrapped >= 8'd6) begin
            new_phase = 2'd1;
        end else begin
            new_phase = 2'd0;
        end
    end

    assign lookup_window = second_lookup;

    lane_tap_table u_tap_table (
        .address({tap_phase[lookup_window], tap_index[lookup_window]}),
        .data   (tap_value)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timing        <= '0;
            next_window   <= 1'b0;
            active        <= '0;
            tap_index[0]  <= '0;
            tap_index[1]  <= '0;
            tap_phase[0]  <= '0;
            tap_phase[1]  <= '0;
            first_tap     <= '0;
            second_tap    <= '0;
            issue_load    <= '0;
            issue_finish  <= '0;
            first_load    <= 1'b0;
            second_load   <= 1'b0;
            first_finish  <= 1'b0;
            second_finish <= 1'b0;
        end else if (pass_start) begin
            timing        <= initial_product[14:8];
            next_window   <= 1'b0;
            active        <= '0;
            first_tap     <= '0;
            second_tap    <= '0;
            issue_load    <= '0;
            issue_finish  <= '0;
            first_load    <= 1'b0;
            second_load   <= 1'b0;
            first_finish  <= 1'b0;
            second_finish <= 1'b0;
        end else begin
            // window state for the sample being filtered
            if (window_update) begin
                timing <= wrap ? wrapped[6:0] : advanced[6:0];
                if (wrap) begin
                    next_window <= ~next_window;
                end
                for (int w = 0; w < 2; w++) begin
                    if (wrap && next_window == w[0]) begin
                        active[w]    <= 1'b1;
                        tap_index[w] <= '0;
                        tap_phase[w] <= new_phase;
                    end else if (active[w]) begin
                        if (tap_index[w] == LAST_TAP) begin
                            active[w] <= 1'b0;
                        end else begin
                            tap_index[w] <= tap_index[w] + 4'd1;
                        end
                    end
                end
            end

            // coefficients and flags, zero when no sample arrived
            if (first_lookup) begin
                first_tap <= (sample_present && active[0]) ? tap_value : 8'd0;
                for (int w = 0; w < 2; w++) begin
                    issue_load[w]   <= sample_present && active[w] && tap_index[w] == 4'd0;
                    issue_finish[w] <= sample_present && active[w] && tap_index[w] == LAST_TAP;
                end
            end

            if (second_lookup) begin
                second_tap <= (sample_present && active[1]) ? tap_value : 8'd0;
            end

            if (flag_transfer) begin
                first_load    <= issue_load[0];
                second_load   <= issue_load[1];
                first_finish  <= issue_finish[0];
                second_finish <= issue_finish[1];
            end
        end
    end

endmodule
