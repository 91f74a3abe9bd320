module canceller_multiplier (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [17:0] a,
    input  logic signed [9:0]  b,
    output logic signed [27:0] product
);

    logic signed [17:0] operand_a;
    logic signed [9:0]  operand_b;
    logic signed [23:0] low;
    logic signed [22:0] high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a <= '0;
            operand_b <= '0;
            low <= '0;
            high <= '0;
            product <= '0;
        end else begin
            operand_a <= a;
            operand_b <= b;

            // partial products of the two five-bit halves of b
            low <= operand_a * $signed({1'b0, operand_b[4:0]});
            high <= operand_a * $signed(operand_b[9:5]);

            product <= 28'(low) + (28'(high) <<< 5);
        end
    end

endmodule
