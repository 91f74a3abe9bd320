module lane_viterbi (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pass_start,
    input  logic        metric_ready,
    input  logic        first_symbol,
    input  logic [63:0] metric,
    input  logic        pair_select,
    input  logic        final_select,
    output logic        decision_valid,
    output logic [3:0]  decision,
    output logic [1:0]  end_state
);

    localparam int BITS = 10;

    logic [BITS-1:0] path [4];
    logic [BITS-1:0] branch [8];
    logic [BITS-1:0] candidate [4][2];
    logic [BITS-1:0] first_sum [4];
    logic [BITS-1:0] first_majority [4];
    logic [BITS-1:0] first_carry [4];
    logic [BITS-1:0] second_sum [4];
    logic [BITS-1:0] second_majority [4];
    logic [BITS-1:0] second_carry [4];
    logic [BITS-1:0] compare [4];
    logic [3:0]      choose;
    logic            lower_pair;
    logic            upper_pair;
    logic [1:0]      lower_state;
    logic [1:0]      upper_state;
    logic [BITS-1:0] lower_difference;
    logic [BITS-1:0] upper_difference;
    logic [BITS-1:0] final_difference;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            branch[b] = BITS'($signed(metric[8*b +: 8]));
        end
    end

    // add-compare-select with modulo 2^10 path metrics, no normalisation
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            candidate[s][0] = path[2*(s%2)] + branch[2*s];
            candidate[s][1] = path[2*(s%2)+1] + branch[2*s+1];

            // candidate 0 minus candidate 1 in carry-save form, one carry-propagate add
            first_sum[s]       = path[2*(s%2)] ^ ~path[2*(s%2)+1] ^ branch[2*s];
            first_majority[s]  = (path[2*(s%2)] & ~path[2*(s%2)+1])
                               | (path[2*(s%2)] & branch[2*s])
                               | (~path[2*(s%2)+1] & branch[2*s]);
            first_carry[s]     = {first_majority[s][BITS-2:0], 1'b1};
            second_sum[s]      = first_sum[s] ^ first_carry[s] ^ ~branch[2*s+1];
            second_majority[s] = (first_sum[s] & first_carry[s])
                               | (first_sum[s] & ~branch[2*s+1])
                               | (first_carry[s] & ~branch[2*s+1]);
            second_carry[s]    = {second_majority[s][BITS-2:0], 1'b1};
            compare[s]         = second_sum[s] + second_carry[s];
            choose[s]          = compare[s][BITS-1];
        end
    end

    // best state at the end, the lower state on a tie
    assign lower_difference = path[0] - path[1];
    assign upper_difference = path[2] - path[3];
    assign lower_state      = {1'b0, lower_pair};
    assign upper_state      = {1'b1, upper_pair};
    assign final_difference = path[lower_state] - path[upper_state];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                path[s] <= '0;
            end
            decision_valid <= 1'b0;
            decision       <= '0;
            lower_pair     <= 1'b0;
            upper_pair     <= 1'b0;
            end_state      <= '0;
        end else if (pass_start) begin
            for (int s = 0; s < 4; s++) begin
                path[s] <= '0;
            end
            decision_valid <= 1'b0;
        end else begin
            decision_valid <= metric_ready;

            if (metric_ready) begin
                if (first_symbol) begin
                    decision <= 4'd0;
                end else begin
                    decision <= choose;
                    for (int s = 0; s < 4; s++) begin
                        path[s] <= candidate[s][choose[s]];
                    end
                end
            end

            if (pair_select) begin
                lower_pair <= lower_difference[BITS-1];
                upper_pair <= upper_difference[BITS-1];
            end

            if (final_select) begin
                end_state <= final_difference[BITS-1] ? upper_state : lower_state;
            end
        end
    end

endmodule
