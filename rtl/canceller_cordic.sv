module canceller_cordic (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [25:0] real_part,
    input  logic signed [25:0] imaginary_part,
    output logic               busy,
    output logic               done,
    output logic [19:0]        angle
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] SCALE = 2'd1;
    localparam logic [1:0] TURN = 2'd2;
    localparam logic [1:0] ROTATE = 2'd3;

    logic [1:0]         phase;
    logic signed [25:0] x;
    logic signed [25:0] y;
    logic signed [17:0] x_short;
    logic signed [17:0] y_short;
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;
    logic               too_wide;
    logic [3:0]         step;
    logic [17:0]        arctangent;

    // atan(2^-step) in 2^-20 cycles
    always_comb begin
        case (step)
            4'd0: arctangent = 18'd131072;
            4'd1: arctangent = 18'd77376;
            4'd2: arctangent = 18'd40884;
            4'd3: arctangent = 18'd20753;
            4'd4: arctangent = 18'd10417;
            4'd5: arctangent = 18'd5213;
            4'd6: arctangent = 18'd2607;
            4'd7: arctangent = 18'd1304;
            4'd8: arctangent = 18'd652;
            4'd9: arctangent = 18'd326;
            4'd10: arctangent = 18'd163;
            4'd11: arctangent = 18'd81;
            4'd12: arctangent = 18'd41;
            4'd13: arctangent = 18'd20;
            4'd14: arctangent = 18'd10;
            default: arctangent = 18'd5;
        endcase
    end

    // scaled to 16 bits, the rotation fits 18 bits
    assign too_wide = !((&x[25:15]) || !(|x[25:15])) || !((&y[25:15]) || !(|y[25:15]));
    assign x_short = 18'(x);
    assign y_short = 18'(y);
    assign x_shifted = x_short >>> step;
    assign y_shifted = y_short >>> step;
    assign busy = phase != IDLE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            done <= 1'b0;
            x <= '0;
            y <= '0;
            step <= '0;
            angle <= '0;
        end else begin
            done <= 1'b0;
            case (phase)
                IDLE: begin
                    if (start) begin
                        x <= real_part;
                        y <= imaginary_part;
                        angle <= '0;
                        step <= '0;
                        // a zero vector gives angle zero
                        if (real_part == '0 && imaginary_part == '0) begin
                            done <= 1'b1;
                        end else begin
                            phase <= SCALE;
                        end
                    end
                end
                SCALE: begin
                    if (too_wide) begin
                        x <= x >>> 1;
                        y <= y >>> 1;
                    end else begin
                        phase <= TURN;
                    end
                end
                TURN: begin
                    if (x[25]) begin
                        x <= -x;
                        y <= -y;
                        angle <= 20'h80000;
                    end
                    phase <= ROTATE;
                end
                default: begin
                    if (!y_short[17]) begin
                        x <= 26'(x_short + y_shifted);
                        y <= 26'(y_short - x_shifted);
                        angle <= angle + 20'(arctangent);
                    end else begin
                        x <= 26'(x_short - y_shifted);
                        y <= 26'(y_short + x_shifted);
                        angle <= angle - 20'(arctangent);
                    end
                    step <= step + 4'd1;
                    if (step == 4'd15) begin
                        phase <= IDLE;
                        done <= 1'b1;
                    end
                end
            endcase
        end
    end

endmodule
