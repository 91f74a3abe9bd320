module lane_filter (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               enable,
    input  logic [2:0]         step,
    input  logic               sample_take,
    input  logic [31:0]        sample_data,
    input  logic signed [8:0]  cosine,
    input  logic signed [8:0]  sine,
    input  logic [7:0]         first_tap,
    input  logic [7:0]         second_tap,
    input  logic               first_load,
    input  logic               second_load,
    input  logic               first_finish,
    input  logic               second_finish,
    output logic               symbol_start,
    output logic signed [17:0] symbol_real,
    output logic signed [17:0] symbol_imag
);

    // the four low bits of each input component are dropped
    logic signed [11:0] sample_real;
    logic signed [11:0] sample_imag;
    logic signed [11:0] filter_real;
    logic signed [11:0] filter_imag;
    logic signed [11:0] operand_a;
    logic signed [8:0]  operand_b;
    logic signed [20:0] product;

    // derotation sum, rounded and saturated to 12 bits
    logic signed [20:0] derotated;
    logic signed [20:0] derotated_next;
    logic signed [12:0] rounded;
    logic signed [11:0] limited;

    // matched filter accumulators of the two windows
    logic signed [17:0] accumulator [4];
    logic signed [17:0] accumulator_in;
    logic signed [17:0] accumulator_sum;
    logic signed [17:0] scaled_product;
    logic               accumulator_clear;
    logic [1:0]         accumulator_index;
    logic               finished_window;

    // multiplier schedule, one product a cycle
    always_comb begin
        case (step)
            3'd1: begin
                operand_a = sample_real;
                operand_b = cosine;
            end
            3'd2: begin
                operand_a = sample_imag;
                operand_b = sine;
            end
            3'd3: begin
                operand_a = sample_imag;
                operand_b = cosine;
            end
            3'd4: begin
                operand_a = sample_real;
                operand_b = sine;
            end
            3'd5: begin
                operand_a = filter_real;
                operand_b = {1'b0, first_tap};
            end
            3'd6: begin
                operand_a = filter_real;
                operand_b = {1'b0, second_tap};
            end
            3'd7: begin
                operand_a = filter_imag;
                operand_b = {1'b0, first_tap};
            end
            default: begin
                operand_a = filter_imag;
                operand_b = {1'b0, second_tap};
            end
        endcase
    end

    lane_multiplier #(
        .A_BITS  (12),
        .B_BITS  (9),
        .LOW_BITS(5)
    ) u_multiplier (
        .clk    (clk),
        .rst_n  (rst_n),
        .a      (operand_a),
        .b      (operand_b),
        .product(product)
    );

    always_comb begin
        case (step)
            3'd5:    derotated_next = derotated + product;
            3'd7:    derotated_next = derotated - product;
            default: derotated_next = product;
        endcase
    end

    assign rounded = 13'((derotated + 21'sd128) >>> 8);

    always_comb begin
        if (rounded > 13'sd2047) begin
            limited = 12'sd2047;
        end else if (rounded < -13'sd2048) begin
            limited = -12'sd2048;
        end else begin
            limited = rounded[11:0];
        end
    end

    // products of the sample two slots back arrive in steps 0 to 3
    assign accumulator_index = step[1:0];
    assign accumulator_clear = step[0] ? second_load : first_load;
    assign accumulator_in    = accumulator_clear ? 18'sd0 : accumulator[accumulator_index];
    assign scaled_product    = 18'(product >>> 5);
    assign accumulator_sum   = accumulator_in + scaled_product;

    // a finished window holds its sums until the window restarts
    assign symbol_real = finished_window ? accumulator[1] : accumulator[0];
    assign symbol_imag = finished_window ? accumulator[3] : accumulator[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_real     <= '0;
            sample_imag     <= '0;
            derotated       <= '0;
            filter_real     <= '0;
            filter_imag     <= '0;
            accumulator[0]  <= '0;
            accumulator[1]  <= '0;
            accumulator[2]  <= '0;
            accumulator[3]  <= '0;
            symbol_start    <= 1'b0;
            finished_window <= 1'b0;
        end else begin
            symbol_start <= 1'b0;

            if (sample_take) begin
                sample_real <= sample_data[31:20];
                sample_imag <= sample_data[15:4];
            end

            if (enable) begin
                if (step >= 3'd4) begin
                    derotated <= derotated_next;
                end

                if (step == 3'd6) begin
                    filter_real <= limited;
                end

                if (step == 3'd0) begin
                    filter_imag <= limited;
                end

                if (step <= 3'd3) begin
                    accumulator[accumulator_index] <= accumulator_sum;
                end

                if (step == 3'd4 && (first_finish || second_finish)) begin
                    symbol_start    <= 1'b1;
                    finished_window <= second_finish;
                end
            end
        end
    end

endmodule
