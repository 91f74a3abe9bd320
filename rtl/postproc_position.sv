module postproc_position (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        timing_start,
    input  logic [15:0] phase,

    input  logic        position_start,
    input  logic [8:0]  symbol,
    input  logic        record,

    output logic        busy,
    output logic        quotient_valid,
    output logic        quotient_bit
);

    // positions count 1/24 sample, which is 1/125 symbol
    localparam logic [15:0] SYMBOL_UNITS = 16'd125;
    localparam logic [5:0] SAMPLE_UNITS = 6'd24;

    // start of a bit 4 samples after its strobe position, plus half a sample to round;
    // centre of a bit half a symbol after its start. Positions count from 6 samples before
    // the pass's first sample, so that a flag starting before that sample stays positive,
    // and the stamp is taken from the flag's second bit, one symbol less.
    localparam logic [15:0] ORIGIN_UNITS = 16'd144;
    localparam logic [15:0] STAMP_UNITS = 16'd108 - SYMBOL_UNITS + ORIGIN_UNITS;
    localparam logic [15:0] RECORD_UNITS = 16'd158 + ORIGIN_UNITS;

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] TIMING = 3'd1;
    localparam logic [2:0] MULTIPLY = 3'd2;
    localparam logic [2:0] SUBTRACT = 3'd3;
    localparam logic [2:0] OFFSET = 3'd4;
    localparam logic [2:0] DIVIDE = 3'd5;

    logic [2:0]  step;
    logic [5:0]  count;
    logic [15:0] value;
    logic [7:0]  timing;
    logic [4:0]  remainder;
    logic        record_select;
    logic [7:0]  timing_sum;
    logic [15:0] augend;
    logic [15:0] addend;
    logic        carry;
    logic [15:0] sum;
    logic [5:0]  trial;
    logic        fits;

    assign busy = (step != IDLE);

    // timing start of the lane, floor(phase * 125 / 2^16), one phase bit a cycle
    assign timing_sum = timing + (value[0] ? 8'd125 : 8'd0);

    always_comb begin
        augend = value;
        addend = '0;
        carry = 1'b0;
        case (step)
            MULTIPLY: begin
                augend = value << 1;
                addend = symbol[8 - count[3:0]] ? SYMBOL_UNITS : 16'd0;
            end
            SUBTRACT: begin
                addend = {8'hFF, ~timing};
                carry = 1'b1;
            end
            OFFSET: begin
                addend = record_select ? RECORD_UNITS : STAMP_UNITS;
            end
            default: begin
                addend = '0;
            end
        endcase
        sum = augend + addend + {15'd0, carry};
    end

    // long division by 24, sixteen integer and sixteen fraction quotient bits
    assign trial = {remainder, (count < 6'd16) ? value[15] : 1'b0};
    assign fits = (trial >= SAMPLE_UNITS);
    assign quotient_valid = (step == DIVIDE);
    assign quotient_bit = fits;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= IDLE;
            count <= '0;
            value <= '0;
            timing <= '0;
            remainder <= '0;
            record_select <= 1'b0;
        end else begin
            case (step)
                IDLE: begin
                    count <= '0;
                    remainder <= '0;
                    if (timing_start) begin
                        value <= phase;
                        timing <= '0;
                        step <= TIMING;
                    end else if (position_start) begin
                        value <= '0;
                        record_select <= record;
                        step <= MULTIPLY;
                    end
                end

                TIMING: begin
                    timing <= timing_sum >> 1;
                    value <= value >> 1;
                    count <= count + 6'd1;
                    if (count == 6'd15) begin
                        step <= IDLE;
                    end
                end

                MULTIPLY: begin
                    value <= sum;
                    count <= count + 6'd1;
                    if (count == 6'd8) begin
                        step <= SUBTRACT;
                    end
                end

                SUBTRACT: begin
                    value <= sum;
                    step <= OFFSET;
                end

                OFFSET: begin
                    value <= sum;
                    count <= '0;
                    step <= DIVIDE;
                end

                DIVIDE: begin
                    value <= value << 1;
                    remainder <= fits ? 5'(trial - SAMPLE_UNITS) : trial[4:0];
                    count <= count + 6'd1;
                    if (count == 6'd31) begin
                        step <= IDLE;
                    end
                end

                default: begin
                    step <= IDLE;
                end
            endcase
        end
    end

endmodule
