module channelizer_accumulator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clear,
    input  logic               enable,
    input  logic               subtract,
    input  logic signed [31:0] product,
    output logic signed [33:0] total
);

    // the carry between the halves is registered, so the upper half settles one cycle after the last update
    logic [16:0] lower;
    logic [16:0] upper;
    logic        carry;
    logic [33:0] addend;
    logic [16:0] lower_base;
    logic [16:0] upper_base;
    logic [17:0] lower_sum;
    logic [16:0] upper_sum;

    assign addend = enable ? (34'(product) ^ {34{subtract}}) : '0;

    // a new run starts from the rounding constant, half an output step
    assign lower_base = clear ? 17'h10000 : lower;
    assign upper_base = clear ? 17'h00000 : upper;

    assign lower_sum = 18'(lower_base) + 18'(addend[16:0]) + 18'(enable && subtract);
    assign upper_sum = upper_base + addend[33:17] + 17'(carry && !clear);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lower <= '0;
            upper <= '0;
            carry <= 1'b0;
        end else begin
            lower <= lower_sum[16:0];
            upper <= upper_sum;
            carry <= lower_sum[17];
        end
    end

    assign total = {upper, lower};

endmodule
