module canceller_divider (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [47:0] dividend,
    input  logic [31:0]        divisor,
    output logic               busy,
    output logic               done,
    output logic signed [17:0] quotient
);

    // the rounded quotient (a + b/2) / b is formed as (floor(2a / b) + 1) / 2
    logic [47:0] numerator;
    logic [31:0] denominator;
    logic [32:0] remainder;
    logic [32:0] shifted;
    logic [33:0] trial;
    logic [18:0] doubled;
    logic        overflow;
    logic        negative;
    logic [5:0]  count;
    logic        prepare;
    logic [19:0] rounded;
    logic [16:0] magnitude;

    assign shifted = {remainder[31:0], numerator[47]};
    assign trial = {1'b0, shifted} - {2'b00, denominator};
    assign rounded = {1'b0, doubled} + 20'd1;
    assign magnitude = (overflow || (rounded[19:18] != 2'b00)) ? 17'h1FFFF : rounded[17:1];

    // a zero divisor gives zero
    always_comb begin
        if (denominator == '0) begin
            quotient = '0;
        end else if (negative) begin
            quotient = -18'(magnitude);
        end else begin
            quotient = 18'(magnitude);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            numerator <= '0;
            denominator <= '0;
            remainder <= '0;
            doubled <= '0;
            overflow <= 1'b0;
            negative <= 1'b0;
            count <= '0;
            prepare <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                numerator <= dividend;
                negative <= dividend[47];
                denominator <= divisor;
                remainder <= '0;
                doubled <= '0;
                overflow <= 1'b0;
                count <= 6'd47;
                prepare <= 1'b1;
                busy <= 1'b1;
            end else if (prepare) begin
                // magnitude of the dividend, doubled
                numerator <= {(negative ? 47'(-numerator) : numerator[46:0]), 1'b0};
                prepare <= 1'b0;
            end else if (busy) begin
                if (!trial[33]) begin
                    remainder <= trial[32:0];
                end else begin
                    remainder <= shifted;
                end
                doubled <= {doubled[17:0], !trial[33]};
                overflow <= overflow || doubled[18];
                numerator <= {numerator[46:0], 1'b0};
                count <= count - 6'd1;
                if (count == 6'd0) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
