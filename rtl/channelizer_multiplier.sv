module channelizer_multiplier (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [15:0] operand,
    input  logic signed [15:0] coefficient,
    output logic signed [31:0] product
);

    logic signed [23:0] partial_high;
    logic signed [24:0] partial_low;

    // two partial products, summed in the next cycle to meet 115 MHz at the slow corner
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_high <= '0;
            partial_low <= '0;
            product <= '0;
        end else begin
            partial_high <= operand * $signed(coefficient[15:8]);
            partial_low <= operand * $signed({1'b0, coefficient[7:0]});
            product <= 32'(partial_high) * 32'sd256 + 32'(partial_low);
        end
    end

endmodule
