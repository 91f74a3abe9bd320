module canceller #(
    parameter int READ_LATENCY = 2,
    parameter int QUEUE_DEPTH = 4,
    parameter int DOPPLER_LAG = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cx_start,
    input  logic        cx_channel,
    output logic        cx_done,
    output logic        cx_busy,

    input  logic [31:0] wr_count,
    input  logic [31:0] safe_index,

    input  logic [3:0]  rec_count_a,
    input  logic [3:0]  rec_count_b,
    output logic        rec_rd_req,
    output logic        rec_rd_channel,
    output logic [2:0]  rec_rd_slot,
    output logic [3:0]  rec_rd_word,
    input  logic        rec_rd_gnt,
    input  logic        rec_rd_valid,
    input  logic [31:0] rec_rd_data,
    output logic        rec_clear,
    output logic        rec_clear_channel,

    output logic        cx_rd_req,
    output logic        cx_rd_channel,
    output logic [31:0] cx_rd_index,
    output logic        cx_rd_subtract,
    output logic [35:0] cx_rd_model,
    input  logic        cx_rd_gnt,
    input  logic        cx_rd_valid,
    input  logic [31:0] cx_rd_data
);

    localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
    localparam int LAG_BITS = $clog2(DOPPLER_LAG);
    localparam int TIMING_SHIFT = 18;

    localparam logic [3:0] IDLE = 4'd0;
    localparam logic [3:0] HEADER = 4'd1;
    localparam logic [3:0] SETUP = 4'd2;
    localparam logic [3:0] PASS = 4'd3;
    localparam logic [3:0] DOPPLER = 4'd4;
    localparam logic [3:0] TIMING = 4'd5;
    localparam logic [3:0] ADJUST = 4'd6;
    localparam logic [3:0] AMPLITUDE_REAL = 4'd7;
    localparam logic [3:0] AMPLITUDE_IMAGINARY = 4'd8;
    localparam logic [3:0] NEXT = 4'd9;
    localparam logic [3:0] CLEAR = 4'd10;

    localparam logic [3:0] TARGET_A = 4'd0;
    localparam logic [3:0] TARGET_B = 4'd1;
    localparam logic [3:0] TARGET_C = 4'd2;
    localparam logic [3:0] TARGET_D = 4'd3;
    localparam logic [3:0] TARGET_SQUARE = 4'd4;
    localparam logic [3:0] TARGET_NEAR_REAL = 4'd5;
    localparam logic [3:0] TARGET_NEAR_IMAGINARY = 4'd6;
    localparam logic [3:0] TARGET_FAR_REAL = 4'd7;
    localparam logic [3:0] TARGET_FAR_IMAGINARY = 4'd8;
    localparam logic [3:0] TARGET_SPREAD = 4'd9;
    localparam logic [3:0] TARGET_NUMERATOR = 4'd10;
    localparam logic [3:0] TARGET_ENERGY = 4'd11;

    localparam logic [2:0] SEGMENT_IDLE = 3'd0;
    localparam logic [2:0] SEGMENT_DRAIN = 3'd1;
    localparam logic [2:0] SEGMENT_CHECK = 3'd2;
    localparam logic [2:0] SEGMENT_NORMALIZE = 3'd3;
    localparam logic [2:0] SEGMENT_PRODUCTS = 3'd4;
    localparam logic [2:0] SEGMENT_WAIT = 3'd5;
    localparam logic [2:0] SEGMENT_CLEAR = 3'd6;

    localparam logic [4:0] TAG_NONE = 5'd0;
    localparam logic [4:0] TAG_REAL_FIRST = 5'd1;
    localparam logic [4:0] TAG_REAL_SECOND = 5'd2;
    localparam logic [4:0] TAG_IMAGINARY_FIRST = 5'd3;
    localparam logic [4:0] TAG_IMAGINARY_SECOND = 5'd4;
    localparam logic [4:0] TAG_SQUARE = 5'd5;
    localparam logic [4:0] TAG_SUM_C = 5'd6;
    localparam logic [4:0] TAG_SUM_D = 5'd7;
    localparam logic [4:0] TAG_MODEL_FIRST = 5'd8;
    localparam logic [4:0] TAG_MODEL_REAL = 5'd9;
    localparam logic [4:0] TAG_MODEL_IMAGINARY = 5'd10;
    localparam logic [4:0] TAG_NEAR_REAL = 5'd11;
    localparam logic [4:0] TAG_NEAR_IMAGINARY_ADD = 5'd12;
    localparam logic [4:0] TAG_NEAR_IMAGINARY_SUBTRACT = 5'd13;
    localparam logic [4:0] TAG_FAR_REAL = 5'd14;
    localparam logic [4:0] TAG_FAR_IMAGINARY_ADD = 5'd15;
    localparam logic [4:0] TAG_FAR_IMAGINARY_SUBTRACT = 5'd16;
    localparam logic [4:0] TAG_SPREAD_LOW = 5'd17;
    localparam logic [4:0] TAG_SPREAD_HIGH = 5'd18;
    localparam logic [4:0] TAG_NUMERATOR_FIRST = 5'd19;
    localparam logic [4:0] TAG_NUMERATOR_SUBTRACT = 5'd20;
    localparam logic [4:0] TAG_ENERGY_FIRST = 5'd21;
    localparam logic [4:0] TAG_ENERGY_ADD = 5'd22;

    logic [3:0]         state;
    logic [1:0]         pass;
    logic               pass_start;
    logic               channel;
    logic [3:0]         record_total;
    logic [2:0]         record_slot;
    logic [3:0]         drain;

    // datapath clock
    logic [3:0]         busy_history;
    logic               clock_enable;
    logic               gated_clk;

    // record header and start time
    logic               header_word;
    logic               header_waiting;
    logic [8:0]         bit_count;
    logic [31:0]        start_word;
    logic [15:0]        behind;
    logic [20:0]        fraction_scaled;
    logic [31:0]        whole;
    logic [4:0]         fraction;
    logic signed [7:0]  adjust_fraction;
    logic [17:0]        freq;
    logic [31:0]        first_index;
    logic signed [9:0]  last_symbol;

    // regenerator
    logic               regen_word_req;
    logic [3:0]         regen_word_index;
    logic               regen_word_gnt;
    logic               regen_word_valid;
    logic               regen_valid;
    logic               regen_pop;
    logic signed [9:0]  regen_cosine;
    logic signed [9:0]  regen_sine;
    logic signed [9:0]  regen_weight;
    logic               regen_interior;
    logic               regen_last;

    // snapshot reads
    logic               read_done;
    logic signed [9:0]  read_symbol;
    logic signed [7:0]  read_offset;
    logic signed [7:0]  read_stepped_offset;
    logic               read_advance;
    logic signed [9:0]  read_stepped_symbol;
    logic [31:0]        read_index;
    logic [15:0]        safe_distance;
    logic [15:0]        count_distance;
    logic               read_interior;
    logic               following_interior;
    logic               read_usable;
    logic               following_usable;
    logic               read_ready;
    logic               read_moved;
    logic               current_need;
    logic               following_need;
    logic               read_need;
    logic               read_credit;
    logic               read_try;
    logic               read_skip;
    logic               read_issue;
    logic [READ_LATENCY-1:0] pipe_valid;
    logic [READ_LATENCY-1:0] pipe_skip;
    logic               pipe_exit;
    logic               pipe_exit_skip;
    logic [QUEUE_BITS:0] space;
    logic [QUEUE_BITS:0] pending_model;

    // sample queue, snapshot words in the estimation passes and model samples in the subtraction pass
    logic [35:0]        queue_data [QUEUE_DEPTH];
    logic               queue_skip [QUEUE_DEPTH];
    logic [QUEUE_BITS-1:0] queue_head;
    logic [QUEUE_BITS-1:0] queue_tail;
    logic [QUEUE_BITS:0] queue_count;
    logic               queue_push;
    logic [35:0]        queue_push_data;
    logic               queue_push_skip;
    logic               queue_pop;
    logic [35:0]        queue_head_data;

    // sample slots
    logic               slot_active;
    logic [2:0]         slot_cycle;
    logic [2:0]         slot_final;
    logic               slot_end;
    logic               slot_start;
    logic               slot_used;
    logic               slot_last;
    logic               segment_end;
    logic               compute_done;
    logic [10:0]        compute_position;
    logic signed [15:0] operand_real;
    logic signed [15:0] operand_imaginary;
    logic signed [9:0]  cosine;
    logic signed [9:0]  sine;
    logic signed [9:0]  weight;

    // multiplier and its tags
    logic signed [17:0] multiply_a;
    logic signed [9:0]  multiply_b;
    logic signed [27:0] product;
    logic [4:0]         issue_tag;
    logic               issue_used;
    logic [4:0]         tag [3];
    logic               tag_used [3];
    logic signed [27:0] first_product;
    logic               pair_negate;
    logic signed [28:0] pair_rounding;
    logic signed [28:0] pair_total;
    logic signed [17:0] scaled_pair;
    logic signed [17:0] model_pair;
    logic signed [17:0] scaled_product;

    // accumulators
    logic               accumulate;
    logic [3:0]         target;
    logic               negate;
    logic               restart;
    logic               shift;
    logic               spread;
    logic               next_accumulate;
    logic [3:0]         next_target;
    logic               next_negate;
    logic               next_restart;
    logic               next_shift;
    logic               next_spread;
    logic signed [36:0] addend;
    logic signed [36:0] selected;
    logic signed [36:0] total;
    logic signed [36:0] accumulator_a;
    logic signed [36:0] accumulator_b;
    logic signed [30:0] accumulator_c;
    logic signed [30:0] accumulator_d;
    logic signed [13:0] weight_sum;
    logic [20:0]        square_sum;
    logic [5:0]         segment_count;
    logic signed [17:0] model_real_hold;
    logic signed [25:0] near_real;
    logic signed [25:0] near_imaginary;
    logic signed [25:0] far_real;
    logic signed [25:0] far_imaginary;
    logic signed [9:0]  history_real [DOPPLER_LAG];
    logic signed [9:0]  history_imaginary [DOPPLER_LAG];
    logic               history_full [DOPPLER_LAG];
    logic signed [23:0] timing_sum;
    logic [31:0]        spread_sum;
    logic signed [28:0] numerator;
    logic [19:0]        segment_energy;
    logic [2:0]         segment_state;
    logic [3:0]         segment_step;
    logic [1:0]         segment_wait;
    logic               normalize_more;
    logic               normalize_large;
    logic signed [9:0]  correlation_real;
    logic signed [9:0]  correlation_imaginary;
    logic signed [17:0] timing_real;
    logic signed [17:0] timing_imaginary;
    logic signed [12:0] doppler_offset;
    logic signed [6:0]  correction;
    logic signed [17:0] amplitude_real;
    logic signed [17:0] amplitude_imaginary;

    // divider, cordic
    logic               divide_start;
    logic               divide_busy;
    logic               divide_done;
    logic               divide_pending;
    logic               divide_segment;
    logic signed [17:0] quotient;
    logic signed [47:0] divide_dividend;
    logic [31:0]        divide_divisor;
    logic               cordic_start;
    logic               cordic_busy;
    logic               cordic_done;
    logic               cordic_far;
    logic [19:0]        angle;
    logic signed [19:0] near_angle;
    logic               far_zero;
    logic signed [23:0] turns_sum;
    logic signed [3:0]  turns;
    logic signed [23:0] far_sum;

    assign cx_busy = state != IDLE;

    // datapath clock, the history covers a short drain after the return to idle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_history <= '0;
        end else begin
            busy_history <= {busy_history[2:0], cx_busy};
        end
    end

    assign clock_enable = cx_busy || (busy_history != '0);

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (clock_enable),
        .test_enable(scan_en),
        .gclk       (gated_clk)
    );

    assign cx_rd_channel = channel;
    assign rec_rd_channel = channel;
    assign rec_rd_slot = record_slot;
    assign rec_clear_channel = channel;

    // record words
    assign rec_rd_req = ((state == HEADER) && !header_waiting) || ((state == PASS) && regen_word_req);
    assign rec_rd_word = (state == HEADER) ? {3'b000, header_word} : regen_word_index;
    assign regen_word_gnt = (state == PASS) && rec_rd_gnt;
    assign regen_word_valid = (state == PASS) && rec_rd_valid;

    // start time as a whole sample and 1/24 sample, the whole part extended from the write count
    assign behind = wr_count[15:0] - start_word[31:16];
    assign fraction_scaled = {1'b0, start_word[15:0], 4'b0000} + {2'b00, start_word[15:0], 3'b000} + 21'd32768;
    assign first_index = whole - 32'd50;

    // the span runs over both ramps, except the ramp-down of a record of 256 bits, whose frame may go on
    assign last_symbol = (bit_count == 9'd256) ? 10'sd256 : $signed({1'b0, bit_count}) + 10'sd8;

    canceller_regenerator u_regenerator (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .start       (pass_start),
        .fraction    (fraction),
        .freq        (freq),
        .bit_count   (bit_count),
        .word_req    (regen_word_req),
        .word_index  (regen_word_index),
        .word_gnt    (regen_word_gnt),
        .word_valid  (regen_word_valid),
        .word_data   (rec_rd_data),
        .out_valid   (regen_valid),
        .out_pop     (regen_pop),
        .out_cosine  (regen_cosine),
        .out_sine    (regen_sine),
        .out_weight  (regen_weight),
        .out_interior(regen_interior),
        .out_last    (regen_last)
    );

    // read issue, ahead of the slots in the estimation passes and behind them in the subtraction pass
    assign read_stepped_offset = read_offset + 8'sd24;
    assign read_advance = read_stepped_offset > 8'sd62;
    assign read_stepped_symbol = read_advance ? read_symbol + 10'sd1 : read_symbol;
    assign read_interior = (read_symbol >= 10'sd1) && (read_symbol <= $signed({1'b0, bit_count}) - 10'sd2);
    assign following_interior = (read_stepped_symbol >= 10'sd1) && (read_stepped_symbol <= $signed({1'b0, bit_count}) - 10'sd2);

    // the current and the following index are checked a cycle ahead of the decision
    // safe_index can advance by one before the read is granted, so a sample is used only above it
    assign safe_distance = read_index[15:0] - safe_index[15:0] - 16'd1;
    assign count_distance = wr_count[15:0] - 16'd1 - read_index[15:0];
    assign read_usable = !safe_distance[15] && !count_distance[15];
    assign following_usable = (!safe_distance[15] || (safe_distance == 16'hffff)) && !count_distance[15] && (count_distance != '0);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_need <= 1'b0;
            following_need <= 1'b0;
            read_moved <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            current_need <= read_usable && ((pass == 2'd3) || read_interior);
            following_need <= following_usable && ((pass == 2'd3) || following_interior);
            read_moved <= read_issue && !pass_start;
            read_ready <= !pass_start;
        end
    end

    // one read outstanding, its request held until the registered grant returns
    assign read_need = read_moved ? following_need : current_need;
    assign read_credit = (pass == 2'd3) ? (pending_model != '0) : (space != '0);
    assign read_try = (state == PASS) && !pass_start && read_ready && !read_done && read_credit && !cx_rd_req;
    assign read_skip = read_try && !read_need;
    assign read_issue = read_skip || cx_rd_gnt;
    assign cx_rd_index = read_index;
    assign cx_rd_subtract = pass == 2'd3;
    assign pipe_exit = pipe_valid[READ_LATENCY-1];
    assign pipe_exit_skip = pipe_skip[READ_LATENCY-1];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            cx_rd_req <= 1'b0;
        end else if (pass_start || cx_rd_gnt) begin
            cx_rd_req <= 1'b0;
        end else if (read_try && read_need) begin
            cx_rd_req <= 1'b1;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
            read_symbol <= '0;
            read_offset <= '0;
            read_index <= '0;
            pipe_valid <= '0;
            pipe_skip <= '0;
        end else if (pass_start) begin
            read_done <= 1'b0;
            read_symbol <= -10'sd10;
            read_offset <= 8'sd38 - 8'(fraction);
            read_index <= first_index;
            pipe_valid <= '0;
            pipe_skip <= '0;
        end else begin
            pipe_valid <= {pipe_valid[READ_LATENCY-2:0], read_issue};
            pipe_skip <= {pipe_skip[READ_LATENCY-2:0], read_skip};
            if (read_issue) begin
                read_index <= read_index + 32'd1;
                read_offset <= read_advance ? read_stepped_offset - 8'sd125 : read_stepped_offset;
                read_symbol <= read_stepped_symbol;
                read_done <= read_stepped_symbol > last_symbol;
            end
        end
    end

    // queue
    assign queue_pop = (pass == 2'd3) ? pipe_exit : slot_start;
    assign queue_head_data = queue_data[queue_head];

    always_comb begin
        if (pass == 2'd3) begin
            queue_push = tag_used[2] && (tag[2] == TAG_MODEL_IMAGINARY);
            queue_push_data = {model_real_hold, model_pair};
            queue_push_skip = 1'b0;
        end else begin
            queue_push = pipe_exit;
            queue_push_data = {4'b0000, cx_rd_data};
            queue_push_skip = pipe_exit_skip;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
            for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
                queue_data[entry] <= '0;
                queue_skip[entry] <= 1'b0;
            end
        end else if (pass_start) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
        end else begin
            if (queue_push) begin
                queue_data[queue_tail] <= queue_push_data;
                queue_skip[queue_tail] <= queue_push_skip;
                queue_tail <= queue_tail + 1'b1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 1'b1;
            end
            queue_count <= queue_count + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(queue_pop);
        end
    end

    // credits: reads ahead of the slots, or model samples ahead of the reads
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            space <= '0;
            pending_model <= '0;
        end else if (pass_start) begin
            space <= (QUEUE_BITS+1)'(QUEUE_DEPTH);
            pending_model <= '0;
        end else if (pass == 2'd3) begin
            space <= space - (QUEUE_BITS+1)'(slot_start) + (QUEUE_BITS+1)'(pipe_exit);
            pending_model <= pending_model + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(read_issue);
        end else begin
            space <= space - (QUEUE_BITS+1)'(read_issue) + (QUEUE_BITS+1)'(slot_start);
        end
    end

    // model sample of the next read to leave the pipe, which the snapshot subtracts and writes back
    assign cx_rd_model = queue_data[queue_head + QUEUE_BITS'(pipe_exit)];

    // sample slots of eight, six and four cycles
    always_comb begin
        case (pass)
            2'd1: slot_final = 3'd7;
            2'd2: slot_final = 3'd5;
            default: slot_final = 3'd3;
        endcase
    end

    assign slot_end = slot_active && (slot_cycle == slot_final);
    assign segment_end = (pass == 2'd1) && (compute_position[4:0] == 5'd31);
    assign slot_start = (state == PASS) && !pass_start && !compute_done && (segment_state == SEGMENT_IDLE)
                        && (!slot_active || (slot_end && !slot_last && !segment_end))
                        && regen_valid && ((pass == 2'd3) ? (space != '0) : (queue_count != '0));
    assign regen_pop = slot_start;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active <= 1'b0;
            slot_cycle <= '0;
            slot_used <= 1'b0;
            slot_last <= 1'b0;
            compute_done <= 1'b0;
            compute_position <= '0;
            operand_real <= '0;
            operand_imaginary <= '0;
            cosine <= '0;
            sine <= '0;
            weight <= '0;
        end else if (pass_start) begin
            slot_active <= 1'b0;
            slot_cycle <= '0;
            slot_last <= 1'b0;
            compute_done <= 1'b0;
            compute_position <= '1;
        end else if (slot_start) begin
            slot_active <= 1'b1;
            slot_cycle <= '0;
            slot_used <= (pass == 2'd3) || !queue_skip[queue_head];
            slot_last <= regen_last;
            compute_position <= compute_position + 11'd1;
            operand_real <= queue_head_data[31:16];
            operand_imaginary <= queue_head_data[15:0];
            cosine <= regen_cosine;
            sine <= regen_sine;
            weight <= regen_weight;
        end else if (slot_end) begin
            slot_active <= 1'b0;
            compute_done <= slot_last;
        end else if (slot_active) begin
            slot_cycle <= slot_cycle + 3'd1;
        end
    end

    // normalized segment sums
    assign correlation_real = 10'(accumulator_a);
    assign correlation_imaginary = 10'(accumulator_b);
    assign timing_real = 18'(accumulator_c);
    assign timing_imaginary = 18'(accumulator_d);

    // one product a cycle
    always_comb begin
        issue_tag = TAG_NONE;
        issue_used = 1'b1;
        multiply_a = '0;
        multiply_b = '0;
        if (slot_active) begin
            issue_used = slot_used;
            case ({pass, slot_cycle})
                {2'd1, 3'd0}, {2'd2, 3'd0}: begin
                    issue_tag = TAG_REAL_FIRST;
                    multiply_a = 18'(operand_real);
                    multiply_b = cosine;
                end
                {2'd1, 3'd1}, {2'd2, 3'd1}: begin
                    issue_tag = TAG_REAL_SECOND;
                    multiply_a = 18'(operand_imaginary);
                    multiply_b = sine;
                end
                {2'd1, 3'd2}, {2'd2, 3'd2}: begin
                    issue_tag = TAG_IMAGINARY_FIRST;
                    multiply_a = 18'(operand_imaginary);
                    multiply_b = cosine;
                end
                {2'd1, 3'd3}, {2'd2, 3'd3}: begin
                    issue_tag = TAG_IMAGINARY_SECOND;
                    multiply_a = 18'(operand_real);
                    multiply_b = sine;
                end
                {2'd1, 3'd4}: begin
                    issue_tag = TAG_SQUARE;
                    multiply_a = 18'(weight);
                    multiply_b = weight;
                end
                {2'd1, 3'd5}: begin
                    issue_tag = TAG_SUM_C;
                    multiply_a = scaled_product;
                    multiply_b = weight;
                end
                {2'd1, 3'd7}: begin
                    issue_tag = TAG_SUM_D;
                    multiply_a = scaled_product;
                    multiply_b = weight;
                end
                {2'd2, 3'd4}: begin
                    issue_tag = TAG_SUM_C;
                    multiply_a = 18'(cosine);
                    multiply_b = cosine;
                end
                {2'd2, 3'd5}: begin
                    issue_tag = TAG_SUM_C;
                    multiply_a = 18'(sine);
                    multiply_b = sine;
                end
                {2'd3, 3'd0}: begin
                    issue_tag = TAG_MODEL_FIRST;
                    multiply_a = amplitude_real;
                    multiply_b = cosine;
                end
                {2'd3, 3'd1}: begin
                    issue_tag = TAG_MODEL_REAL;
                    multiply_a = amplitude_imaginary;
                    multiply_b = sine;
                end
                {2'd3, 3'd2}: begin
                    issue_tag = TAG_MODEL_FIRST;
                    multiply_a = amplitude_real;
                    multiply_b = sine;
                end
                {2'd3, 3'd3}: begin
                    issue_tag = TAG_MODEL_IMAGINARY;
                    multiply_a = amplitude_imaginary;
                    multiply_b = cosine;
                end
                default: begin
                    issue_tag = TAG_NONE;
                end
            endcase
        end else if (segment_state == SEGMENT_PRODUCTS) begin
            case (segment_step)
                4'd0: begin
                    issue_tag = history_full[0] ? TAG_NEAR_REAL : TAG_NONE;
                    multiply_a = 18'(correlation_real);
                    multiply_b = history_real[0];
                end
                4'd1: begin
                    issue_tag = history_full[0] ? TAG_NEAR_REAL : TAG_NONE;
                    multiply_a = 18'(correlation_imaginary);
                    multiply_b = history_imaginary[0];
                end
                4'd2: begin
                    issue_tag = history_full[0] ? TAG_NEAR_IMAGINARY_ADD : TAG_NONE;
                    multiply_a = 18'(correlation_imaginary);
                    multiply_b = history_real[0];
                end
                4'd3: begin
                    issue_tag = history_full[0] ? TAG_NEAR_IMAGINARY_SUBTRACT : TAG_NONE;
                    multiply_a = 18'(correlation_real);
                    multiply_b = history_imaginary[0];
                end
                4'd4: begin
                    issue_tag = history_full[DOPPLER_LAG-1] ? TAG_FAR_REAL : TAG_NONE;
                    multiply_a = 18'(correlation_real);
                    multiply_b = history_real[DOPPLER_LAG-1];
                end
                4'd5: begin
                    issue_tag = history_full[DOPPLER_LAG-1] ? TAG_FAR_REAL : TAG_NONE;
                    multiply_a = 18'(correlation_imaginary);
                    multiply_b = history_imaginary[DOPPLER_LAG-1];
                end
                4'd6: begin
                    issue_tag = history_full[DOPPLER_LAG-1] ? TAG_FAR_IMAGINARY_ADD : TAG_NONE;
                    multiply_a = 18'(correlation_imaginary);
                    multiply_b = history_real[DOPPLER_LAG-1];
                end
                4'd7: begin
                    issue_tag = history_full[DOPPLER_LAG-1] ? TAG_FAR_IMAGINARY_SUBTRACT : TAG_NONE;
                    multiply_a = 18'(correlation_real);
                    multiply_b = history_imaginary[DOPPLER_LAG-1];
                end
                4'd8: begin
                    issue_tag = TAG_SPREAD_LOW;
                    multiply_a = 18'(weight_sum);
                    multiply_b = {3'b000, weight_sum[6:0]};
                end
                4'd9: begin
                    issue_tag = TAG_SPREAD_HIGH;
                    multiply_a = 18'(weight_sum);
                    multiply_b = 10'($signed(weight_sum[13:7]));
                end
                4'd10: begin
                    issue_tag = TAG_NUMERATOR_FIRST;
                    multiply_a = timing_imaginary;
                    multiply_b = correlation_real;
                end
                4'd11: begin
                    issue_tag = TAG_NUMERATOR_SUBTRACT;
                    multiply_a = timing_real;
                    multiply_b = correlation_imaginary;
                end
                4'd12: begin
                    issue_tag = TAG_ENERGY_FIRST;
                    multiply_a = 18'(correlation_real);
                    multiply_b = correlation_real;
                end
                default: begin
                    issue_tag = TAG_ENERGY_ADD;
                    multiply_a = 18'(correlation_imaginary);
                    multiply_b = correlation_imaginary;
                end
            endcase
        end
    end

    canceller_multiplier u_multiplier (
        .clk    (gated_clk),
        .rst_n  (rst_n),
        .a      (multiply_a),
        .b      (multiply_b),
        .product(product)
    );

    // products of a pair, the first held until the second lands, with the rounding constant
    assign pair_negate = (tag[2] == TAG_IMAGINARY_SECOND) || (tag[2] == TAG_MODEL_REAL);
    assign pair_rounding = (pass == 2'd3) ? 29'sd512 : 29'sd256;
    assign pair_total = 29'(first_product) + (pair_negate ? ~29'(product) : 29'(product)) + 29'(pair_negate) + pair_rounding;
    assign scaled_pair = 18'(pair_total >>> 9);
    assign model_pair = 18'(pair_total >>> 10);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 3; stage++) begin
                tag[stage] <= TAG_NONE;
                tag_used[stage] <= 1'b0;
            end
        end else begin
            tag[0] <= issue_tag;
            tag_used[0] <= issue_used;
            for (int stage = 1; stage < 3; stage++) begin
                tag[stage] <= tag[stage-1];
                tag_used[stage] <= tag_used[stage-1];
            end
        end
    end

    // one adder for every sum, the product negated or shifted as the tag asks, decoded a stage ahead
    always_comb begin
        next_accumulate = tag_used[1];
        next_target = TARGET_A;
        next_negate = 1'b0;
        next_restart = 1'b0;
        next_shift = 1'b0;
        case (tag[1])
            TAG_REAL_FIRST, TAG_REAL_SECOND: next_target = TARGET_A;
            TAG_IMAGINARY_FIRST: next_target = TARGET_B;
            TAG_IMAGINARY_SECOND: begin
                next_target = TARGET_B;
                next_negate = 1'b1;
            end
            TAG_SQUARE: next_target = TARGET_SQUARE;
            TAG_SUM_C: next_target = TARGET_C;
            TAG_SUM_D: next_target = TARGET_D;
            TAG_NEAR_REAL: next_target = TARGET_NEAR_REAL;
            TAG_NEAR_IMAGINARY_ADD: next_target = TARGET_NEAR_IMAGINARY;
            TAG_NEAR_IMAGINARY_SUBTRACT: begin
                next_target = TARGET_NEAR_IMAGINARY;
                next_negate = 1'b1;
            end
            TAG_FAR_REAL: next_target = TARGET_FAR_REAL;
            TAG_FAR_IMAGINARY_ADD: next_target = TARGET_FAR_IMAGINARY;
            TAG_FAR_IMAGINARY_SUBTRACT: begin
                next_target = TARGET_FAR_IMAGINARY;
                next_negate = 1'b1;
            end
            TAG_SPREAD_LOW: begin
                next_target = TARGET_SPREAD;
                next_negate = 1'b1;
            end
            TAG_SPREAD_HIGH: begin
                next_target = TARGET_SPREAD;
                next_negate = 1'b1;
                next_shift = 1'b1;
            end
            TAG_NUMERATOR_FIRST: begin
                next_target = TARGET_NUMERATOR;
                next_restart = 1'b1;
            end
            TAG_NUMERATOR_SUBTRACT: begin
                next_target = TARGET_NUMERATOR;
                next_negate = 1'b1;
            end
            TAG_ENERGY_FIRST: begin
                next_target = TARGET_ENERGY;
                next_restart = 1'b1;
            end
            TAG_ENERGY_ADD: next_target = TARGET_ENERGY;
            default: next_accumulate = 1'b0;
        endcase
        // a full segment adds 32 times its sum of squared weights to the spread
        next_spread = (segment_state == SEGMENT_DRAIN) && (segment_wait == 2'd1) && (segment_count == 6'd32);
        if (next_spread) begin
            next_accumulate = 1'b1;
            next_target = TARGET_SPREAD;
            next_negate = 1'b0;
            next_restart = 1'b0;
            next_shift = 1'b0;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulate <= 1'b0;
            target <= TARGET_A;
            negate <= 1'b0;
            restart <= 1'b0;
            shift <= 1'b0;
            spread <= 1'b0;
        end else begin
            accumulate <= next_accumulate;
            target <= next_target;
            negate <= next_negate;
            restart <= next_restart;
            shift <= next_shift;
            spread <= next_spread;
        end
    end

    always_comb begin
        if (spread) begin
            addend = {11'd0, square_sum, 5'd0};
        end else if (shift) begin
            addend = 37'(product) <<< 7;
        end else begin
            addend = 37'(product);
        end
        case (target)
            TARGET_A: selected = accumulator_a;
            TARGET_B: selected = accumulator_b;
            TARGET_C: selected = 37'(accumulator_c);
            TARGET_D: selected = 37'(accumulator_d);
            TARGET_SQUARE: selected = {16'd0, square_sum};
            TARGET_NEAR_REAL: selected = 37'(near_real);
            TARGET_NEAR_IMAGINARY: selected = 37'(near_imaginary);
            TARGET_FAR_REAL: selected = 37'(far_real);
            TARGET_FAR_IMAGINARY: selected = 37'(far_imaginary);
            TARGET_SPREAD: selected = {5'd0, spread_sum};
            TARGET_NUMERATOR: selected = 37'(numerator);
            default: selected = {17'd0, segment_energy};
        endcase
        if (restart) begin
            selected = '0;
        end
        total = selected + (negate ? ~addend : addend) + 37'(negate);
    end

    // segment steps of the first pass
    // a value fits n bits when its bits above n - 1 all equal the sign
    assign normalize_more = !((&accumulator_a[36:9]) || !(|accumulator_a[36:9]))
                            || !((&accumulator_b[36:9]) || !(|accumulator_b[36:9]))
                            || !((&accumulator_c[30:17]) || !(|accumulator_c[30:17]))
                            || !((&accumulator_d[30:17]) || !(|accumulator_d[30:17]));
    assign normalize_large = !((&accumulator_a[36:13]) || !(|accumulator_a[36:13]))
                             || !((&accumulator_b[36:13]) || !(|accumulator_b[36:13]))
                             || !((&accumulator_c[30:21]) || !(|accumulator_c[30:21]))
                             || !((&accumulator_d[30:21]) || !(|accumulator_d[30:21]));

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_state <= SEGMENT_IDLE;
            segment_step <= '0;
            segment_wait <= '0;
        end else if (pass_start) begin
            segment_state <= SEGMENT_IDLE;
        end else begin
            case (segment_state)
                SEGMENT_IDLE: begin
                    if (slot_end && segment_end) begin
                        segment_state <= SEGMENT_DRAIN;
                        segment_wait <= 2'd3;
                    end
                end
                SEGMENT_DRAIN: begin
                    segment_wait <= segment_wait - 2'd1;
                    if (segment_wait == 2'd1) begin
                        segment_state <= SEGMENT_CHECK;
                    end
                end
                SEGMENT_CHECK: begin
                    segment_state <= (segment_count == 6'd32) ? SEGMENT_NORMALIZE : SEGMENT_CLEAR;
                    segment_step <= '0;
                end
                SEGMENT_NORMALIZE: begin
                    if (!normalize_more) begin
                        segment_state <= SEGMENT_PRODUCTS;
                    end
                end
                SEGMENT_PRODUCTS: begin
                    segment_step <= segment_step + 4'd1;
                    if (segment_step == 4'd13) begin
                        segment_state <= SEGMENT_WAIT;
                        segment_wait <= 2'd3;
                    end
                end
                SEGMENT_WAIT: begin
                    if (segment_wait != 2'd0) begin
                        segment_wait <= segment_wait - 2'd1;
                    end else if (!divide_busy && !divide_pending) begin
                        segment_state <= SEGMENT_CLEAR;
                    end
                end
                default: begin
                    segment_state <= SEGMENT_IDLE;
                end
            endcase
        end
    end

    // accumulators
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator_a <= '0;
            accumulator_b <= '0;
            accumulator_c <= '0;
            accumulator_d <= '0;
            weight_sum <= '0;
            square_sum <= '0;
            segment_count <= '0;
            first_product <= '0;
            scaled_product <= '0;
            model_real_hold <= '0;
            near_real <= '0;
            near_imaginary <= '0;
            far_real <= '0;
            far_imaginary <= '0;
            for (int lag = 0; lag < DOPPLER_LAG; lag++) begin
                history_real[lag] <= '0;
                history_imaginary[lag] <= '0;
                history_full[lag] <= 1'b0;
            end
            spread_sum <= '0;
            numerator <= '0;
            segment_energy <= '0;
        end else if (pass_start) begin
            accumulator_a <= '0;
            accumulator_b <= '0;
            accumulator_c <= '0;
            accumulator_d <= '0;
            weight_sum <= '0;
            square_sum <= '0;
            segment_count <= '0;
            if (pass == 2'd1) begin
                near_real <= '0;
                near_imaginary <= '0;
                far_real <= '0;
                far_imaginary <= '0;
                for (int lag = 0; lag < DOPPLER_LAG; lag++) begin
                    history_full[lag] <= 1'b0;
                end
                spread_sum <= '0;
            end
        end else begin
            if (slot_start && (pass == 2'd1) && !queue_skip[queue_head]) begin
                weight_sum <= weight_sum + 14'(regen_weight);
                segment_count <= segment_count + 6'd1;
            end

            if (tag_used[2]) begin
                case (tag[2])
                    TAG_REAL_FIRST, TAG_IMAGINARY_FIRST, TAG_MODEL_FIRST: first_product <= product;
                    TAG_REAL_SECOND, TAG_IMAGINARY_SECOND: scaled_product <= scaled_pair;
                    TAG_MODEL_REAL: model_real_hold <= model_pair;
                    default: begin
                    end
                endcase
            end

            if (accumulate) begin
                case (target)
                    TARGET_A: accumulator_a <= total;
                    TARGET_B: accumulator_b <= total;
                    TARGET_C: accumulator_c <= 31'(total);
                    TARGET_D: accumulator_d <= 31'(total);
                    TARGET_SQUARE: square_sum <= 21'(total);
                    TARGET_NEAR_REAL: near_real <= 26'(total);
                    TARGET_NEAR_IMAGINARY: near_imaginary <= 26'(total);
                    TARGET_FAR_REAL: far_real <= 26'(total);
                    TARGET_FAR_IMAGINARY: far_imaginary <= 26'(total);
                    TARGET_SPREAD: spread_sum <= 32'(total);
                    TARGET_NUMERATOR: numerator <= 29'(total);
                    default: segment_energy <= 20'(total);
                endcase
            end

            case (segment_state)
                // history of normalized sums for the near and far lags
                SEGMENT_CHECK: begin
                    if (segment_count != 6'd32) begin
                        for (int lag = DOPPLER_LAG - 1; lag > 0; lag--) begin
                            history_real[lag] <= history_real[lag-1];
                            history_imaginary[lag] <= history_imaginary[lag-1];
                            history_full[lag] <= history_full[lag-1];
                        end
                        history_full[0] <= 1'b0;
                    end
                end
                SEGMENT_NORMALIZE: begin
                    if (normalize_more) begin
                        if (normalize_large) begin
                            accumulator_a <= accumulator_a >>> 4;
                            accumulator_b <= accumulator_b >>> 4;
                            accumulator_c <= accumulator_c >>> 4;
                            accumulator_d <= accumulator_d >>> 4;
                        end else begin
                            accumulator_a <= accumulator_a >>> 1;
                            accumulator_b <= accumulator_b >>> 1;
                            accumulator_c <= accumulator_c >>> 1;
                            accumulator_d <= accumulator_d >>> 1;
                        end
                    end
                end
                SEGMENT_PRODUCTS: begin
                    if (segment_step == 4'd13) begin
                        for (int lag = DOPPLER_LAG - 1; lag > 0; lag--) begin
                            history_real[lag] <= history_real[lag-1];
                            history_imaginary[lag] <= history_imaginary[lag-1];
                            history_full[lag] <= history_full[lag-1];
                        end
                        history_real[0] <= correlation_real;
                        history_imaginary[0] <= correlation_imaginary;
                        history_full[0] <= 1'b1;
                    end
                end
                SEGMENT_CLEAR: begin
                    accumulator_a <= '0;
                    accumulator_b <= '0;
                    accumulator_c <= '0;
                    accumulator_d <= '0;
                    weight_sum <= '0;
                    square_sum <= '0;
                    segment_count <= '0;
                end
                default: begin
                end
            endcase
        end
    end

    // divider requests, one at a time
    assign divide_segment = (segment_state == SEGMENT_WAIT) && (segment_wait == 2'd0) && !divide_busy && !divide_pending;
    assign divide_start = divide_segment
                          || (((state == TIMING) || (state == AMPLITUDE_REAL) || (state == AMPLITUDE_IMAGINARY)) && !divide_pending);

    always_comb begin
        if (state == PASS) begin
            divide_dividend = 48'(numerator) <<< 15;
            divide_divisor = 32'(segment_energy);
        end else if (state == TIMING) begin
            divide_dividend = 48'(timing_sum) <<< TIMING_SHIFT;
            divide_divisor = spread_sum;
        end else if (state == AMPLITUDE_REAL) begin
            divide_dividend = 48'(accumulator_a) <<< 10;
            divide_divisor = 32'(accumulator_c);
        end else begin
            divide_dividend = 48'(accumulator_b) <<< 10;
            divide_divisor = 32'(accumulator_c);
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_pending <= 1'b0;
            timing_sum <= '0;
            amplitude_real <= '0;
            amplitude_imaginary <= '0;
        end else begin
            if (pass_start && (pass == 2'd1)) begin
                timing_sum <= '0;
            end
            if (divide_start) begin
                divide_pending <= 1'b1;
            end
            if (divide_done) begin
                divide_pending <= 1'b0;
                case (state)
                    PASS: timing_sum <= timing_sum + 24'(quotient);
                    AMPLITUDE_REAL: amplitude_real <= quotient;
                    AMPLITUDE_IMAGINARY: amplitude_imaginary <= quotient;
                    default: begin
                    end
                endcase
            end
        end
    end

    canceller_divider u_divider (
        .clk     (gated_clk),
        .rst_n   (rst_n),
        .start   (divide_start),
        .dividend(divide_dividend),
        .divisor (divide_divisor),
        .busy    (divide_busy),
        .done    (divide_done),
        .quotient(quotient)
    );

    canceller_cordic u_cordic (
        .clk           (gated_clk),
        .rst_n         (rst_n),
        .start         (cordic_start),
        .real_part     (cordic_far ? far_real : near_real),
        .imaginary_part(cordic_far ? far_imaginary : near_imaginary),
        .busy          (cordic_busy),
        .done          (cordic_done),
        .angle         (angle)
    );

    // the far lag refines the near one, which resolves its ambiguity
    assign far_zero = (far_real == '0) && (far_imaginary == '0);
    assign turns_sum = 24'(near_angle) * 24'(DOPPLER_LAG) - 24'($signed(angle)) + 24'sd524288;
    assign turns = 4'(turns_sum >>> 20);
    assign far_sum = 24'($signed(angle)) + (24'(turns) <<< 20) + 24'(DOPPLER_LAG * 64);

    // burst sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            pass <= 2'd1;
            pass_start <= 1'b0;
            channel <= 1'b0;
            record_total <= '0;
            record_slot <= '0;
            header_word <= 1'b0;
            header_waiting <= 1'b0;
            bit_count <= 9'd1;
            start_word <= '0;
            whole <= '0;
            fraction <= '0;
            adjust_fraction <= '0;
            freq <= '0;
            drain <= '0;
            cordic_start <= 1'b0;
            cordic_far <= 1'b0;
            near_angle <= '0;
            doppler_offset <= '0;
            correction <= '0;
            rec_clear <= 1'b0;
            cx_done <= 1'b0;
        end else begin
            pass_start <= 1'b0;
            cordic_start <= 1'b0;
            rec_clear <= 1'b0;
            cx_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (cx_start) begin
                        channel <= cx_channel;
                        record_total <= cx_channel ? rec_count_b : rec_count_a;
                        record_slot <= '0;
                        header_word <= 1'b0;
                        header_waiting <= 1'b0;
                        state <= ((cx_channel ? rec_count_b : rec_count_a) == 4'd0) ? CLEAR : HEADER;
                    end
                end
                HEADER: begin
                    if (!header_waiting && rec_rd_gnt) begin
                        header_waiting <= 1'b1;
                    end
                    if (header_waiting && rec_rd_valid) begin
                        header_waiting <= 1'b0;
                        if (!header_word) begin
                            bit_count <= {1'b0, rec_rd_data[23:16]} + 9'd1;
                            freq <= {rec_rd_data[15:0], 2'b00};
                            header_word <= 1'b1;
                        end else begin
                            start_word <= rec_rd_data;
                            header_word <= 1'b0;
                            state <= SETUP;
                        end
                    end
                end
                SETUP: begin
                    whole <= wr_count - 32'(behind);
                    fraction <= fraction_scaled[20:16];
                    pass <= 2'd1;
                    pass_start <= 1'b1;
                    state <= PASS;
                end
                PASS: begin
                    if (!pass_start && compute_done) begin
                        case (pass)
                            2'd1: begin
                                // last products land three cycles after the slot
                                if ((segment_state == SEGMENT_IDLE) && !divide_busy && !divide_pending) begin
                                    if (drain == 4'd3) begin
                                        drain <= '0;
                                        cordic_start <= 1'b1;
                                        state <= DOPPLER;
                                    end else begin
                                        drain <= drain + 4'd1;
                                    end
                                end
                            end
                            2'd2: begin
                                if (drain == 4'd3) begin
                                    drain <= '0;
                                    state <= AMPLITUDE_REAL;
                                end else begin
                                    drain <= drain + 4'd1;
                                end
                            end
                            default: begin
                                if (read_done && (pipe_valid == '0) && (queue_count == '0)) begin
                                    state <= NEXT;
                                end
                            end
                        endcase
                    end
                end
                DOPPLER: begin
                    if (cordic_done && !cordic_far) begin
                        near_angle <= angle;
                        cordic_far <= 1'b1;
                        cordic_start <= 1'b1;
                    end else if (cordic_done) begin
                        cordic_far <= 1'b0;
                        if (far_zero) begin
                            doppler_offset <= 13'((near_angle + 20'sd64) >>> 7);
                        end else begin
                            doppler_offset <= 13'(far_sum >>> (7 + LAG_BITS));
                        end
                        state <= TIMING;
                    end
                end
                TIMING: begin
                    if (divide_done) begin
                        if (quotient > 18'sd48) begin
                            correction <= 7'sd48;
                        end else if (quotient < -18'sd48) begin
                            correction <= -7'sd48;
                        end else begin
                            correction <= 7'(quotient);
                        end
                        state <= ADJUST;
                    end
                end
                ADJUST: begin
                    // one whole sample per cycle until the fraction is in range
                    if (drain == 4'd0) begin
                        freq <= freq + 18'(doppler_offset);
                        adjust_fraction <= $signed({3'b000, fraction}) - 8'(correction);
                        drain <= 4'd1;
                    end else if (adjust_fraction < 8'sd0) begin
                        adjust_fraction <= adjust_fraction + 8'sd24;
                        whole <= whole - 32'd1;
                    end else if (adjust_fraction >= 8'sd24) begin
                        adjust_fraction <= adjust_fraction - 8'sd24;
                        whole <= whole + 32'd1;
                    end else begin
                        drain <= '0;
                        fraction <= 5'(adjust_fraction);
                        pass <= 2'd2;
                        pass_start <= 1'b1;
                        state <= PASS;
                    end
                end
                AMPLITUDE_REAL: begin
                    if (divide_done) begin
                        state <= AMPLITUDE_IMAGINARY;
                    end
                end
                AMPLITUDE_IMAGINARY: begin
                    if (divide_done) begin
                        pass <= 2'd3;
                        pass_start <= 1'b1;
                        state <= PASS;
                    end
                end
                NEXT: begin
                    if (4'(record_slot) + 4'd1 >= record_total) begin
                        state <= CLEAR;
                    end else begin
                        record_slot <= record_slot + 3'd1;
                        state <= HEADER;
                    end
                end
                default: begin
                    rec_clear <= 1'b1;
                    cx_done <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
