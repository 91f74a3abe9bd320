module lane_nco (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               pass_start,
    input  logic [15:0]        hyp_freq,
    input  logic               cosine_load,
    input  logic               sine_load,
    input  logic               advance,
    output logic signed [8:0]  cosine,
    output logic signed [8:0]  sine
);

    logic [15:0] frequency;
    logic [15:0] phase;
    logic [1:0]  region;
    logic [5:0]  position;
    logic [5:0]  table_address;
    logic [7:0]  magnitude;
    logic signed [8:0] value;

    // quarter-wave table, cos(x) taken as sin(x + 90 degrees)
    assign region        = phase[15:14] + {1'b0, cosine_load};
    assign position      = phase[13:8];
    assign table_address = region[0] ? ~position : position;
    assign value         = region[1] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

    lane_sine_table u_sine_table (
        .address(table_address),
        .data   (magnitude)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency <= '0;
            phase     <= '0;
            cosine    <= '0;
            sine      <= '0;
        end else begin
            if (pass_start) begin
                frequency <= hyp_freq;
                phase     <= '0;
            end else if (advance) begin
                phase <= phase + frequency;
            end

            if (cosine_load) begin
                cosine <= value;
            end

            if (sine_load) begin
                sine <= value;
            end
        end
    end

endmodule
