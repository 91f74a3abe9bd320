module channelizer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        rx_enable,

    input  logic        smp_valid,
    input  logic [15:0] smp_i,
    input  logic [15:0] smp_q,

    output logic        chz_valid,
    output logic        chz_channel,
    output logic [31:0] chz_data,

    output logic        dline_men,
    output logic        dline_wen,
    output logic        dline_ren,
    output logic [7:0]  dline_addr,
    output logic [31:0] dline_din,
    input  logic [31:0] dline_rdata,

    input  logic        spare_req,
    input  logic        spare_we,
    input  logic [7:0]  spare_addr,
    input  logic [31:0] spare_wdata,
    output logic        spare_gnt,
    output logic        spare_rvalid,
    output logic [31:0] spare_rdata
);

    localparam int TAPS = 96;
    localparam int READ_STEPS = 2 * TAPS;
    localparam int LAST_GROUP = TAPS / 4 - 1;

    // input holding register
    logic        input_pending;
    logic [31:0] input_data;
    logic [6:0]  write_slot;
    logic [6:0]  next_slot;
    logic [1:0]  input_phase;

    // filter sequencing
    logic        busy;
    logic [7:0]  step;
    logic [6:0]  read_slot;
    logic        trigger_pending;
    logic [6:0]  pending_slot;
    logic        output_parity;
    logic [4:0]  history_groups;
    logic        sign;
    logic [4:0]  valid_groups;

    // memory port and run control
    logic        compute_read;
    logic        input_write;
    logic        trigger_write;
    logic        start_direct;
    logic        start_pending;
    logic        finish;

    // operand loading
    logic [1:0]  read_delay;
    logic        load_i;
    logic        load_q;
    logic [6:0]  load_tap;
    logic        tap_valid;
    logic [15:0] coefficient_value;
    logic signed [15:0] operand;
    logic signed [15:0] coefficient;
    logic [15:0] q_hold;

    // pipeline tags: valid, half, path, first, last
    logic        tag_valid [3];
    logic        tag_half [2];
    logic [2:0]  tag_path [2];
    logic        tag_first [2];
    logic        tag_last [3];

    // accumulation
    logic signed [31:0] product;
    logic        real_enable;
    logic        real_negative;
    logic        imaginary_enable;
    logic        imaginary_negative;
    logic [3:0]  next_enable;
    logic [3:0]  next_subtract;
    logic [3:0]  term_enable;
    logic [3:0]  term_subtract;
    logic        term_clear;
    logic signed [33:0] total [4];

    // output
    logic        settle;
    logic        emit_a;
    logic        emit_b;
    logic signed [16:0] select_real;
    logic signed [16:0] select_imaginary;
    logic [15:0] output_real;
    logic [15:0] output_imaginary;

    logic [1:0]  spare_read_delay;

    // datapath clock
    logic [2:0]  busy_history;
    logic        clock_enable;
    logic        gated_clk;

    // port arbitration: filter reads, then input writes, then the spare port
    assign compute_read = busy && (step < 8'(READ_STEPS)) && !step[0];
    assign input_write = input_pending && !compute_read;
    assign spare_gnt = spare_req && !compute_read && !input_write;
    assign trigger_write = input_write && (input_phase == 2'd3);
    assign next_slot = (write_slot == 7'(TAPS - 1)) ? '0 : write_slot + 7'd1;

    assign dline_men = compute_read || input_write || spare_gnt;
    assign dline_wen = input_write || (spare_gnt && spare_we);
    assign dline_ren = compute_read || (spare_gnt && !spare_we);
    assign dline_addr = compute_read ? {1'b0, read_slot} : (input_write ? {1'b0, write_slot} : spare_addr);
    assign dline_din = input_write ? input_data : spare_wdata;
    assign spare_rdata = dline_rdata;

    // inputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_pending <= 1'b0;
            input_data <= '0;
            write_slot <= '0;
            input_phase <= '0;
        end else if (!rx_enable) begin
            input_pending <= 1'b0;
            write_slot <= '0;
            input_phase <= '0;
        end else begin
            if (smp_valid) begin
                input_pending <= 1'b1;
                input_data <= {smp_i, smp_q};
            end else if (input_write) begin
                input_pending <= 1'b0;
            end
            if (input_write) begin
                write_slot <= next_slot;
                input_phase <= input_phase + 2'd1;
            end
        end
    end

    // one filter run per four inputs, started by the write of the fourth
    assign start_direct = trigger_write && !busy;
    assign start_pending = trigger_pending && !busy;
    assign finish = emit_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= '0;
            read_slot <= '0;
            trigger_pending <= 1'b0;
            pending_slot <= '0;
            sign <= 1'b0;
            valid_groups <= '0;
            output_parity <= 1'b0;
            history_groups <= '0;
        end else if (!rx_enable) begin
            busy <= 1'b0;
            step <= '0;
            trigger_pending <= 1'b0;
            output_parity <= 1'b0;
            history_groups <= '0;
        end else begin
            if (start_direct || start_pending) begin
                busy <= 1'b1;
                step <= '0;
                read_slot <= start_direct ? next_slot : pending_slot;
                sign <= output_parity;
                valid_groups <= history_groups;
            end else if (busy) begin
                step <= step + 8'd1;
                if (compute_read) begin
                    read_slot <= (read_slot == 7'(TAPS - 1)) ? '0 : read_slot + 7'd1;
                end
            end

            if (trigger_write && busy) begin
                trigger_pending <= 1'b1;
                pending_slot <= next_slot;
            end else if (start_pending) begin
                trigger_pending <= 1'b0;
            end

            if (finish) begin
                busy <= 1'b0;
                output_parity <= !output_parity;
                if (history_groups != 5'(LAST_GROUP)) begin
                    history_groups <= history_groups + 5'd1;
                end
            end
        end
    end

    // the history covers the multiplier and carry tail after an abort by rx_enable
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_history <= '0;
        end else begin
            busy_history <= {busy_history[1:0], busy};
        end
    end

    assign clock_enable = busy || (busy_history != '0);

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (clock_enable),
        .test_enable(scan_en),
        .gclk       (gated_clk)
    );

    // operand loading, I two cycles after each read and Q one cycle later
    assign load_i = read_delay[1];
    assign tap_valid = load_tap[6:2] <= valid_groups;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay <= '0;
            load_q <= 1'b0;
            load_tap <= '0;
        end else if (!rx_enable) begin
            read_delay <= '0;
            load_q <= 1'b0;
            load_tap <= '0;
        end else begin
            read_delay <= {read_delay[0], compute_read};
            load_q <= load_i;
            if (start_direct || start_pending) begin
                load_tap <= 7'(TAPS - 1);
            end else if (load_q) begin
                load_tap <= load_tap - 7'd1;
            end
        end
    end

    channelizer_coefficients u_coefficients (
        .tap        (load_tap),
        .coefficient(coefficient_value)
    );

    // taps older than the first input after enable read as zero
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand <= '0;
            coefficient <= '0;
            q_hold <= '0;
        end else if (load_i) begin
            operand <= tap_valid ? dline_rdata[31:16] : '0;
            q_hold <= tap_valid ? dline_rdata[15:0] : '0;
            coefficient <= coefficient_value;
        end else if (load_q) begin
            operand <= q_hold;
        end
    end

    // tags follow the operand through the multiplier
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 3; stage++) begin
                tag_valid[stage] <= 1'b0;
                tag_last[stage] <= 1'b0;
            end
            for (int stage = 0; stage < 2; stage++) begin
                tag_half[stage] <= 1'b0;
                tag_path[stage] <= '0;
                tag_first[stage] <= 1'b0;
            end
        end else begin
            tag_valid[0] <= rx_enable && (load_i || load_q);
            tag_half[0] <= load_q;
            tag_path[0] <= load_tap[2:0] + 3'd5;
            tag_first[0] <= load_i && (load_tap == 7'(TAPS - 1));
            tag_last[0] <= load_q && (load_tap == 7'd0);
            tag_half[1] <= tag_half[0];
            tag_path[1] <= tag_path[0];
            tag_first[1] <= tag_first[0];
            for (int stage = 1; stage < 3; stage++) begin
                tag_valid[stage] <= rx_enable && tag_valid[stage-1];
                tag_last[stage] <= tag_last[stage-1];
            end
        end
    end

    channelizer_multiplier u_multiplier (
        .clk        (gated_clk),
        .rst_n      (rst_n),
        .operand    (operand),
        .coefficient(coefficient),
        .product    (product)
    );

    // twiddle of bin 1 on this path, in steps of (1 + j) / sqrt(2), sign flipped on odd outputs
    assign real_enable = tag_path[1][1:0] != 2'b10;
    assign real_negative = ((tag_path[1] == 3'd3) || (tag_path[1] == 3'd4) || (tag_path[1] == 3'd5)) ^ sign;
    assign imaginary_enable = tag_path[1][1:0] != 2'b00;
    assign imaginary_negative = (tag_path[1][2] && (tag_path[1] != 3'd4)) ^ sign;

    // terms: 0 A real, 1 A imaginary, 2 B real, 3 B imaginary (A uses the conjugate twiddle)
    always_comb begin
        if (!tag_half[1]) begin
            next_enable = {imaginary_enable, real_enable, imaginary_enable, real_enable};
            next_subtract = {imaginary_negative, real_negative, !imaginary_negative, real_negative};
        end else begin
            next_enable = {real_enable, imaginary_enable, real_enable, imaginary_enable};
            next_subtract = {real_negative, !imaginary_negative, real_negative, imaginary_negative};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_enable <= '0;
            term_subtract <= '0;
            term_clear <= 1'b0;
        end else begin
            term_enable <= next_enable & {4{tag_valid[1]}};
            term_subtract <= next_subtract;
            term_clear <= tag_valid[1] && tag_first[1];
        end
    end

    for (genvar term = 0; term < 4; term++) begin : g_accumulator
        channelizer_accumulator u_accumulator (
            .clk     (gated_clk),
            .rst_n   (rst_n),
            .clear   (term_clear),
            .enable  (term_enable[term]),
            .subtract(term_subtract[term]),
            .product (product),
            .total   (total[term])
        );
    end

    // saturation, channel A then channel B, the accumulators already hold the rounding constant
    assign select_real = emit_a ? total[0][33:17] : total[2][33:17];
    assign select_imaginary = emit_a ? total[1][33:17] : total[3][33:17];
    assign output_real = saturate(select_real);
    assign output_imaginary = saturate(select_imaginary);

    function automatic logic [15:0] saturate(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'h7fff;
        end else if (value < -17'sd32768) begin
            return 16'h8000;
        end else begin
            return value[15:0];
        end
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 1'b0;
            emit_a <= 1'b0;
            emit_b <= 1'b0;
            chz_valid <= 1'b0;
        end else begin
            settle <= rx_enable && tag_valid[2] && tag_last[2];
            emit_a <= rx_enable && settle;
            emit_b <= rx_enable && emit_a;
            chz_valid <= rx_enable && (emit_a || emit_b);
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            chz_channel <= 1'b0;
            chz_data <= '0;
        end else if (emit_a || emit_b) begin
            chz_channel <= emit_b;
            chz_data <= {output_real, output_imaginary};
        end
    end

    // spare read data returns two cycles after the grant
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_read_delay <= '0;
        end else begin
            spare_read_delay <= {spare_read_delay[0], spare_gnt && !spare_we};
        end
    end

    assign spare_rvalid = spare_read_delay[1];

endmodule
