module lane_multiplier #(
    parameter int A_BITS = 12,
    parameter int B_BITS = 9,
    parameter int LOW_BITS = 0
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic signed [A_BITS-1:0]         a,
    input  logic signed [B_BITS-1:0]         b,
    output logic signed [A_BITS+B_BITS-1:0]  product
);

    localparam int PRODUCT_BITS = A_BITS + B_BITS;

    logic signed [A_BITS-1:0] a_register;
    logic signed [B_BITS-1:0] b_register;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_register <= '0;
            b_register <= '0;
        end else begin
            a_register <= a;
            b_register <= b;
        end
    end

    // LOW_BITS 0 gives the product two edges after the operands, otherwise three
    if (LOW_BITS == 0) begin : single

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                product <= '0;
            end else begin
                product <= a_register * b_register;
            end
        end

    end else begin : split

        localparam int HIGH_BITS = A_BITS + B_BITS - LOW_BITS;
        localparam int LOW_PRODUCT_BITS = A_BITS + LOW_BITS + 1;

        logic signed [B_BITS-LOW_BITS-1:0]  high_part;
        logic signed [LOW_BITS:0]           low_part;
        logic signed [HIGH_BITS-1:0]        high_product;
        logic signed [LOW_PRODUCT_BITS-1:0] low_product;
        logic signed [PRODUCT_BITS-1:0]     high_shifted;
        logic signed [PRODUCT_BITS-1:0]     low_extended;

        assign high_part    = b_register[B_BITS-1:LOW_BITS];
        assign low_part     = {1'b0, b_register[LOW_BITS-1:0]};
        assign high_shifted = {high_product, {LOW_BITS{1'b0}}};
        assign low_extended = PRODUCT_BITS'(low_product);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                high_product <= '0;
                low_product  <= '0;
                product      <= '0;
            end else begin
                high_product <= a_register * high_part;
                low_product  <= a_register * low_part;
                product      <= high_shifted + low_extended;
            end
        end

    end

endmodule
