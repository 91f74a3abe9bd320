module lane_metric (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               pass_start,
    input  logic               symbol_start,
    input  logic signed [17:0] symbol_real,
    input  logic signed [17:0] symbol_imag,
    output logic               metric_ready,
    output logic               first_symbol,
    output logic [63:0]        metric
);

    localparam int METRIC_SHIFT = 8;

    logic [4:0]         count;
    logic               first_pending;
    logic [16:0]        magnitude;
    logic [3:0]         shift_next;
    logic [3:0]         shift;
    logic signed [5:0]  shifted_real;
    logic signed [5:0]  shifted_imag;
    logic signed [5:0]  current_real;
    logic signed [5:0]  current_imag;
    logic signed [5:0]  previous_real;
    logic signed [5:0]  previous_imag;

    // differential product z(k) conj(z(k-1))
    logic signed [12:0] difference_real;
    logic signed [12:0] difference_imag;

    logic signed [12:0] operand_a;
    logic signed [5:0]  operand_b;
    logic signed [18:0] product;
    logic signed [18:0] held;
    logic signed [19:0] metric_sum;
    logic signed [19:0] metric_difference;
    logic [1:0]         issue_index;
    logic [1:0]         result_index;
    logic [7:0]         expected;
    logic signed [7:0]  branch_metric [8];

    // leading-one normalisation of z to 6-bit components
    assign magnitude = (symbol_real[16:0] ^ {17{symbol_real[17]}}) | (symbol_imag[16:0] ^ {17{symbol_imag[17]}});

    always_comb begin
        shift_next = 4'd0;
        for (int i = 5; i < 17; i++) begin
            if (magnitude[i]) begin
                shift_next = 4'(i - 4);
            end
        end
    end

    assign shifted_real = 6'(symbol_real >>> shift);
    assign shifted_imag = 6'(symbol_imag >>> shift);

    // products: four for z(k) conj(z(k-1)), then d times each expected value
    assign issue_index  = 2'((count - 5'd8) >> 1);
    assign result_index = 2'((count - 5'd11) >> 1);

    lane_expected_table u_expected_table (
        .address(issue_index),
        .data   (expected)
    );

    always_comb begin
        case (count)
            5'd2: begin
                operand_a = 13'(current_real);
                operand_b = previous_real;
            end
            5'd3: begin
                operand_a = 13'(current_imag);
                operand_b = previous_imag;
            end
            5'd4: begin
                operand_a = 13'(current_imag);
                operand_b = previous_real;
            end
            5'd5: begin
                operand_a = 13'(current_real);
                operand_b = previous_imag;
            end
            default: begin
                if (!count[0]) begin
                    operand_a = difference_real;
                    operand_b = 6'($signed(expected[7:4]));
                end else begin
                    operand_a = difference_imag;
                    operand_b = 6'($signed(expected[3:0]));
                end
            end
        endcase
    end

    lane_multiplier #(
        .A_BITS  (13),
        .B_BITS  (6),
        .LOW_BITS(0)
    ) u_multiplier (
        .clk    (clk),
        .rst_n  (rst_n),
        .a      (operand_a),
        .b      (operand_b),
        .product(product)
    );

    assign metric_sum        = 20'(held) + 20'(product);
    assign metric_difference = 20'(held) - 20'(product);
    assign metric_ready      = count == 5'd18;

    // branch index 4 u(k+1) + 2 u(k) + u(k-1), inverted branch 7 - index
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            metric[8*b +: 8] = branch_metric[b];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count           <= '0;
            first_pending   <= 1'b1;
            first_symbol    <= 1'b0;
            shift           <= '0;
            current_real    <= '0;
            current_imag    <= '0;
            previous_real   <= '0;
            previous_imag   <= '0;
            difference_real <= '0;
            difference_imag <= '0;
            held            <= '0;
            for (int b = 0; b < 8; b++) begin
                branch_metric[b] <= '0;
            end
        end else if (pass_start) begin
            count         <= '0;
            first_pending <= 1'b1;
            first_symbol  <= 1'b0;
        end else begin
            if (symbol_start) begin
                count <= 5'd1;
                shift <= shift_next;
            end else if (count == 5'd18) begin
                count <= 5'd0;
            end else if (count != 5'd0) begin
                count <= count + 5'd1;
            end

            if (count == 5'd1) begin
                current_real  <= shifted_real;
                current_imag  <= shifted_imag;
                previous_real <= current_real;
                previous_imag <= current_imag;
                first_symbol  <= first_pending;
                first_pending <= 1'b0;
            end

            case (count)
                5'd4: difference_real <= 13'(product);
                5'd5: difference_real <= difference_real + 13'(product);
                5'd6: difference_imag <= 13'(product);
                5'd7: difference_imag <= difference_imag - 13'(product);
                default: ;
            endcase

            if (count >= 5'd10 && count <= 5'd17) begin
                if (!count[0]) begin
                    held <= product;
                end else begin
                    case (result_index)
                        2'd0: begin
                            branch_metric[2] <= 8'(metric_sum >>> METRIC_SHIFT);
                            branch_metric[5] <= 8'(metric_difference >>> METRIC_SHIFT);
                        end
                        2'd1: begin
                            branch_metric[3] <= 8'(metric_sum >>> METRIC_SHIFT);
                            branch_metric[4] <= 8'(metric_difference >>> METRIC_SHIFT);
                        end
                        2'd2: begin
                            branch_metric[6] <= 8'(metric_sum >>> METRIC_SHIFT);
                            branch_metric[1] <= 8'(metric_difference >>> METRIC_SHIFT);
                        end
                        default: begin
                            branch_metric[7] <= 8'(metric_sum >>> METRIC_SHIFT);
                            branch_metric[0] <= 8'(metric_difference >>> METRIC_SHIFT);
                        end
                    endcase
                end
            end
        end
    end

endmodule
