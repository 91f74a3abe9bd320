module postproc_trace #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 fill_full,
    input  logic                 fill_ending,
    output logic                 fill_take,
    input  logic [LANES-1:0]     filled_active,
    input  logic [8:0]           filled_last,
    input  logic [LANES-1:0]     filled_short,
    input  logic [LANES*2-1:0]   filled_end_state,

    output logic                 trace_select,
    output logic                 trace_men,
    output logic                 trace_wen,
    output logic [8:0]           trace_addr,
    output logic [15:0]          trace_din,
    input  logic [15:0]          trace_rdata,
    output logic                 mirror_valid,

    output logic                 pp_busy,
    output logic                 pp_pass_done,
    output logic [7:0]           pp_new_count,

    output logic                 fifo_push,
    output logic [31:0]          fifo_wdata,
    input  logic [9:0]           fifo_space,
    output logic                 msg_drop,

    output logic                 rec_wr_valid,
    input  logic                 rec_wr_ready,
    output logic                 rec_wr_channel,
    output logic [31:0]          rec_wr_data,
    input  logic [1:0]           rec_free
);

    localparam logic [8:0] INFO_ADDR = 9'd400;
    localparam logic [8:0] FREQ_BASE = 9'd404;
    localparam logic [8:0] PHASE_BASE = 9'd408;
    localparam logic [8:0] TABLE_BASE = 9'd448;
    localparam logic [4:0] TABLE_ENTRIES = 5'd16;

    // second bit of the start flag, since the first may lie before the pass's first symbol,
    // and the record's 24 training bits before the first
    localparam logic [8:0] FLAG_LEAD = 9'd6;
    localparam logic [8:0] RECORD_LEAD = 9'd31;

    localparam logic [4:0] IDLE = 5'd0;
    localparam logic [4:0] START = 5'd1;
    localparam logic [4:0] TRACE = 5'd2;
    localparam logic [4:0] LANE_NEXT = 5'd3;
    localparam logic [4:0] LANE_TIMING = 5'd4;
    localparam logic [4:0] SCAN = 5'd5;
    localparam logic [4:0] STAMP = 5'd6;
    localparam logic [4:0] DUPLICATE = 5'd7;
    localparam logic [4:0] DECIDE = 5'd8;
    localparam logic [4:0] MESSAGE_HEAD = 5'd9;
    localparam logic [4:0] MESSAGE_BODY = 5'd10;
    localparam logic [4:0] RECORD_CHECK = 5'd11;
    localparam logic [4:0] RECORD_HEAD = 5'd12;
    localparam logic [4:0] RECORD_BODY = 5'd13;
    localparam logic [4:0] ENTRY = 5'd14;
    localparam logic [4:0] RESUME = 5'd15;
    localparam logic [4:0] DONE = 5'd16;

    localparam logic [3:0] TAG_NONE = 4'd0;
    localparam logic [3:0] TAG_TRACE = 4'd1;
    localparam logic [3:0] TAG_READER = 4'd2;
    localparam logic [3:0] TAG_INFO = 4'd3;
    localparam logic [3:0] TAG_FIRST_HIGH = 4'd4;
    localparam logic [3:0] TAG_FIRST_LOW = 4'd5;
    localparam logic [3:0] TAG_FREQ = 4'd6;
    localparam logic [3:0] TAG_PHASE = 4'd7;
    localparam logic [3:0] TAG_CHECK = 4'd8;
    localparam logic [3:0] TAG_START = 4'd9;

    logic [4:0]          state;
    logic [3:0]          step;

    // pass
    logic [LANES-1:0]    active;
    logic [8:0]          last;
    logic [LANES-1:0]    short;
    logic [LANES*2-1:0]  final_state;
    logic                channel;
    logic [6:0]          hyp_base;
    logic [2:0]          lane;
    logic [8:0]          lane_last;
    logic                lane_end;

    // memory request and return
    logic [3:0]          request_tag;
    logic [3:0]          tag [3];
    logic [15:0]         rdata;

    // traceback
    logic [9:0]          issue_symbol;
    logic [8:0]          return_symbol;
    logic [1:0]          return_count;
    logic [LANES*2-1:0]  trellis;
    logic [LANES*2-1:0]  trellis_next;
    logic [LANES-1:0]    traced_bits;
    logic [3*LANES-1:0]  traced_group;
    logic [4*LANES-1:0]  traced_next;
    logic                group_write;

    // scan and frame
    logic [8:0]          symbol;
    logic                prime;
    logic [8:0]          frame_start;
    logic [8:0]          frame_end;
    logic [11:0]         stamp_low;
    logic                is_new;
    logic                recorded;
    logic [8:0]          record_first;
    logic [8:0]          record_span;
    logic [7:0]          record_last;

    // duplicate table
    logic [4:0]          table_count [2];
    logic [5:0]          table_issue;
    logic [4:0]          table_return;
    logic                entry_near;
    logic                entry_recorded;
    logic [11:0]         entry_start;
    logic                hit;
    logic [3:0]          hit_index;
    logic [11:0]         distance;
    logic                near;
    logic [8:0]          table_base;
    logic [4:0]          count_now;

    // words out
    logic [31:0]         word;
    logic                word_carry;
    logic [16:0]         word_sum;
    logic [4:0]          word_bits;
    logic [3:0]          word_count;
    logic [8:0]          remaining;

    // units
    logic                reader_enable;
    logic                reader_seek;
    logic [8:0]          seek_symbol;
    logic                reader_request;
    logic [8:0]          reader_addr;
    logic                reader_consume;
    logic                bit_valid;
    logic                bit_value;
    logic                hdlc_step;
    logic                hdlc_prime;
    logic                hdlc_collect;
    logic                data;
    logic                emit;
    logic                flag;
    logic                good;
    logic [7:0]          length;
    logic [15:0]         check;
    logic                first_low_request;
    logic                first_high_request;
    logic                position_start;
    logic [8:0]          position_symbol;
    logic                position_busy;
    logic                quotient_valid;
    logic                quotient_bit;

    postproc_reader #(
        .LANES(LANES)
    ) u_reader (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (reader_enable),
        .seek        (reader_seek),
        .seek_symbol (seek_symbol),
        .lane        (lane[1:0]),
        .read_request(reader_request),
        .read_addr   (reader_addr),
        .read_valid  (tag[2] == TAG_READER),
        .read_data   (rdata[4*LANES-1:0]),
        .consume     (reader_consume),
        .bit_valid   (bit_valid),
        .bit_value   (bit_value)
    );

    postproc_hdlc u_hdlc (
        .clk      (clk),
        .rst_n    (rst_n),
        .step     (hdlc_step),
        .prime    (hdlc_prime),
        .bit_value(bit_value),
        .collect  (hdlc_collect),
        .hunt     (state == LANE_TIMING),
        .restart  (state == RESUME),
        .data     (data),
        .emit     (emit),
        .flag     (flag),
        .good     (good),
        .length   (length),
        .check    (check)
    );

    postproc_position u_position (
        .clk           (clk),
        .rst_n         (rst_n),
        .timing_start  (tag[2] == TAG_PHASE),
        .phase         (rdata),
        .position_start(position_start),
        .symbol        (position_symbol),
        .record        (state == RECORD_HEAD),
        .busy          (position_busy),
        .quotient_valid(quotient_valid),
        .quotient_bit  (quotient_bit)
    );

    assign lane_end = (symbol == lane_last);
    assign table_base = TABLE_BASE + {3'b000, channel, 5'b00000};
    assign count_now = table_count[channel];
    assign pp_busy = fill_ending | (state != IDLE);
    assign fill_take = (state == IDLE) & fill_full;
    assign fifo_wdata = word;
    assign rec_wr_data = word;
    assign rec_wr_channel = channel;
    assign record_first = (frame_start >= RECORD_LEAD) ? frame_start - RECORD_LEAD : 9'd0;
    assign record_span = frame_end - record_first;
    assign record_last = record_span[8] ? 8'hFF : record_span[7:0];

    // the pass's first sample is added to the quotient a half at a time
    assign word_sum = {1'b0, rdata} + ((tag[2] == TAG_FIRST_LOW) ? {1'b0, word[31:16]} : {16'd0, word_carry});

    // traceback of every lane from the returning survivor word
    always_comb begin
        for (int index = 0; index < LANES; index++) begin
            logic [1:0] current;
            current = (return_count == {1'b0, short[index]}) ? final_state[2*index +: 2] : trellis[2*index +: 2];
            traced_bits[index] = current[0];
            trellis_next[2*index +: 2] = {current[0], rdata[4*index + 32'(current)]};
        end
        traced_next = {traced_group, traced_bits};
    end

    assign group_write = (state == TRACE) & (tag[2] == TAG_TRACE) & (return_symbol[1:0] == 2'b00);

    // entry start within 16 samples either way, modulo 4096
    assign distance = stamp_low - rdata[11:0];
    assign near = (distance[11:4] == 8'h00) | (distance == 12'h010) | (distance[11:4] == 8'hFF);

    // symbol stream control
    always_comb begin
        reader_enable = 1'b0;
        reader_consume = 1'b0;
        hdlc_step = 1'b0;
        hdlc_prime = 1'b0;
        hdlc_collect = 1'b0;
        case (state)
            SCAN: begin
                reader_enable = 1'b1;
                reader_consume = bit_valid & ~lane_end;
                hdlc_prime = reader_consume & prime;
                hdlc_step = reader_consume & ~prime;
                hdlc_collect = 1'b1;
            end
            MESSAGE_BODY: begin
                reader_enable = 1'b1;
                reader_consume = bit_valid & ~fifo_push & (remaining != 9'd0);
                hdlc_prime = reader_consume & prime;
                hdlc_step = reader_consume & ~prime;
            end
            RECORD_BODY: begin
                reader_enable = 1'b1;
                reader_consume = bit_valid & ~rec_wr_valid & (remaining != 9'd0);
            end
            default: begin
                reader_enable = 1'b0;
            end
        endcase
    end

    // memory requests, sampled by the macro at the end of the cycle
    always_comb begin
        trace_men = 1'b0;
        trace_wen = 1'b0;
        trace_addr = '0;
        trace_din = '0;
        request_tag = TAG_NONE;
        case (state)
            START: begin
                if (step == 4'd0) begin
                    trace_men = 1'b1;
                    trace_addr = INFO_ADDR;
                    request_tag = TAG_INFO;
                end
            end
            TRACE: begin
                if (group_write) begin
                    trace_men = 1'b1;
                    trace_wen = 1'b1;
                    trace_addr = return_symbol;
                    trace_din = 16'(traced_next);
                end else if (!issue_symbol[9]) begin
                    trace_men = 1'b1;
                    trace_addr = issue_symbol[8:0];
                    request_tag = TAG_TRACE;
                end
            end
            LANE_NEXT: begin
                if (lane != 3'(LANES) && active[lane[1:0]]) begin
                    trace_men = 1'b1;
                    trace_addr = PHASE_BASE + {6'd0, lane};
                    request_tag = TAG_PHASE;
                end
            end
            DUPLICATE: begin
                if (table_issue != {count_now, 1'b0}) begin
                    trace_men = 1'b1;
                    trace_addr = table_base + {3'd0, table_issue};
                    request_tag = table_issue[0] ? TAG_CHECK : TAG_START;
                end
            end
            STAMP, MESSAGE_HEAD, RECORD_HEAD: begin
                if (step == 4'd0 && state != STAMP) begin
                    trace_men = 1'b1;
                    trace_addr = FREQ_BASE + {6'd0, lane};
                    request_tag = TAG_FREQ;
                end else if (first_low_request) begin
                    trace_men = 1'b1;
                    trace_addr = INFO_ADDR + 9'd2;
                    request_tag = TAG_FIRST_LOW;
                end else if (first_high_request) begin
                    trace_men = 1'b1;
                    trace_addr = INFO_ADDR + 9'd1;
                    request_tag = TAG_FIRST_HIGH;
                end
            end
            ENTRY: begin
                if (is_new && count_now != TABLE_ENTRIES && step == 4'd0) begin
                    trace_men = 1'b1;
                    trace_wen = 1'b1;
                    trace_addr = table_base + {3'd0, count_now[3:0], 1'b0};
                    trace_din = {recorded, 3'b000, stamp_low};
                end else if (is_new && count_now != TABLE_ENTRIES && step == 4'd1) begin
                    trace_men = 1'b1;
                    trace_wen = 1'b1;
                    trace_addr = table_base + {3'd0, count_now[3:0], 1'b1};
                    trace_din = check;
                end else if (!is_new && step == 4'd0) begin
                    trace_men = 1'b1;
                    trace_wen = 1'b1;
                    trace_addr = table_base + {3'd0, hit_index, 1'b0};
                    trace_din = {1'b1, 3'b000, entry_start};
                end
            end
            default: begin
                if (reader_request) begin
                    trace_men = 1'b1;
                    trace_addr = reader_addr;
                    request_tag = TAG_READER;
                end
            end
        endcase
    end

    // table entries go to both buffers, so that the next pass finds them
    assign mirror_valid = (state == ENTRY) & trace_wen;

    // read data is registered here, two cycles after the macro samples the request;
    // reader data in flight is dropped on a seek
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag[0] <= TAG_NONE;
            tag[1] <= TAG_NONE;
            tag[2] <= TAG_NONE;
            rdata <= '0;
        end else begin
            tag[0] <= request_tag;
            tag[1] <= (reader_seek && tag[0] == TAG_READER) ? TAG_NONE : tag[0];
            tag[2] <= (reader_seek && tag[1] == TAG_READER) ? TAG_NONE : tag[1];
            rdata <= trace_rdata;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= '0;
            trace_select <= 1'b1;
            active <= '0;
            last <= '0;
            short <= '0;
            final_state <= '0;
            channel <= 1'b0;
            hyp_base <= '0;
            lane <= '0;
            lane_last <= '0;
            issue_symbol <= '0;
            return_symbol <= '0;
            return_count <= '0;
            trellis <= '0;
            traced_group <= '0;
            symbol <= '0;
            prime <= 1'b0;
            frame_start <= '0;
            frame_end <= '0;
            stamp_low <= '0;
            is_new <= 1'b0;
            recorded <= 1'b0;
            table_count[0] <= '0;
            table_count[1] <= '0;
            table_issue <= '0;
            table_return <= '0;
            entry_near <= 1'b0;
            entry_recorded <= 1'b0;
            entry_start <= '0;
            hit <= 1'b0;
            hit_index <= '0;
            word <= '0;
            word_carry <= 1'b0;
            word_bits <= '0;
            word_count <= '0;
            remaining <= '0;
            pp_pass_done <= 1'b0;
            pp_new_count <= '0;
            fifo_push <= 1'b0;
            msg_drop <= 1'b0;
            rec_wr_valid <= 1'b0;
        end else begin
            pp_pass_done <= 1'b0;
            fifo_push <= 1'b0;
            msg_drop <= 1'b0;

            // returning words
            case (tag[2])
                TAG_INFO: begin
                    channel <= rdata[12];
                    hyp_base <= rdata[6:0];
                    if (rdata[15]) begin
                        pp_new_count <= '0;
                    end
                    if (rdata[14]) begin
                        table_count[rdata[12]] <= '0;
                    end
                end
                TAG_FIRST_LOW: begin
                    word[31:16] <= word_sum[15:0];
                    word_carry <= word_sum[16];
                end
                TAG_FIRST_HIGH: begin
                    word <= {word_sum[15:0], word[31:16]};
                end
                // an entry's start and record flag, then its check sequence
                TAG_START: begin
                    entry_near <= near;
                    if (!hit) begin
                        entry_recorded <= rdata[15];
                        entry_start <= rdata[11:0];
                    end
                end
                TAG_CHECK: begin
                    table_return <= table_return + 5'd1;
                    if (!hit && entry_near && rdata == check) begin
                        hit <= 1'b1;
                        hit_index <= table_return[3:0];
                    end
                end
                default: begin
                end
            endcase

            if (quotient_valid) begin
                word <= {word[30:0], quotient_bit};
            end

            case (state)
                IDLE: begin
                    step <= '0;
                    if (fill_full) begin
                        trace_select <= ~trace_select;
                        active <= filled_active;
                        last <= filled_last;
                        short <= filled_short;
                        final_state <= filled_end_state;
                        state <= START;
                    end
                end

                START: begin
                    step <= step + 4'd1;
                    if (step == 4'd2) begin
                        issue_symbol <= {1'b0, last};
                        return_symbol <= last;
                        return_count <= '0;
                        state <= TRACE;
                    end
                end

                TRACE: begin
                    if (!group_write && !issue_symbol[9]) begin
                        issue_symbol <= issue_symbol - 10'd1;
                    end
                    if (tag[2] == TAG_TRACE) begin
                        if (return_count != 2'd2) begin
                            return_count <= return_count + 2'd1;
                        end
                        trellis <= trellis_next;
                        traced_group <= traced_next[3*LANES-1:0];
                        return_symbol <= return_symbol - 9'd1;
                        if (return_symbol == 9'd0) begin
                            lane <= '0;
                            state <= LANE_NEXT;
                        end
                    end
                end

                LANE_NEXT: begin
                    step <= '0;
                    if (lane == 3'(LANES)) begin
                        state <= DONE;
                    end else if (!active[lane[1:0]]) begin
                        lane <= lane + 3'd1;
                    end else begin
                        state <= LANE_TIMING;
                    end
                end

                LANE_TIMING: begin
                    step <= step + 4'd1;
                    lane_last <= last - {8'd0, short[lane[1:0]]};
                    if (step >= 4'd3 && !position_busy) begin
                        symbol <= '0;
                        prime <= 1'b1;
                        frame_start <= '0;
                        state <= SCAN;
                    end
                end

                // the lane ends once its last symbol has been taken
                SCAN: begin
                    step <= '0;
                    if (lane_end) begin
                        lane <= lane + 3'd1;
                        state <= LANE_NEXT;
                    end else if (bit_valid) begin
                        prime <= 1'b0;
                        if (!prime) begin
                            symbol <= symbol + 9'd1;
                            if (good) begin
                                frame_end <= symbol + 9'd1;
                                state <= STAMP;
                            end else if (flag) begin
                                frame_start <= symbol + 9'd1;
                            end
                        end
                    end
                end

                STAMP: begin
                    if (step != 4'd1 || !position_busy) begin
                        step <= step + 4'd1;
                    end
                    if (step == 4'd5) begin
                        stamp_low <= word[27:16];
                        table_issue <= '0;
                        table_return <= '0;
                        hit <= 1'b0;
                        state <= DUPLICATE;
                    end
                end

                DUPLICATE: begin
                    if (table_issue != {count_now, 1'b0}) begin
                        table_issue <= table_issue + 6'd1;
                    end
                    if (table_return == count_now && table_issue == {count_now, 1'b0} && tag[0] == TAG_NONE && tag[1] == TAG_NONE && tag[2] == TAG_NONE) begin
                        state <= DECIDE;
                    end
                end

                DECIDE: begin
                    step <= '0;
                    is_new <= ~hit;
                    if (!hit) begin
                        pp_new_count <= pp_new_count + 8'd1;
                        if (fifo_space >= 10'd8) begin
                            state <= MESSAGE_HEAD;
                        end else begin
                            msg_drop <= 1'b1;
                            state <= RECORD_CHECK;
                        end
                    end else if (!entry_recorded && rec_free[channel]) begin
                        recorded <= 1'b1;
                        state <= RECORD_HEAD;
                    end else begin
                        state <= RESUME;
                    end
                end

                // hypothesis word, then time stamp
                MESSAGE_HEAD: begin
                    if (step != 4'd5 || !position_busy) begin
                        step <= step + 4'd1;
                    end
                    if (step == 4'd3) begin
                        word <= {channel, hyp_base + 7'(lane), length, rdata};
                        fifo_push <= 1'b1;
                    end
                    if (step == 4'd9) begin
                        fifo_push <= 1'b1;
                    end
                    if (step == 4'd10) begin
                        prime <= 1'b1;
                        remaining <= {1'b0, length};
                        word_bits <= '0;
                        word_count <= '0;
                        state <= MESSAGE_BODY;
                    end
                end

                MESSAGE_BODY: begin
                    step <= '0;
                    // whole words of padding go out in one cycle
                    if (fifo_push) begin
                        if (word_count == 4'd6) begin
                            state <= RECORD_CHECK;
                        end
                    end else if (remaining == 9'd0 && word_bits == 5'd0) begin
                        word <= '0;
                        fifo_push <= 1'b1;
                        word_count <= word_count + 4'd1;
                    end else if (remaining == 9'd0 || (reader_consume && !prime && emit)) begin
                        word <= {word[30:0], (remaining != 9'd0) & data};
                        word_bits <= word_bits + 5'd1;
                        if (remaining != 9'd0) begin
                            remaining <= remaining - 9'd1;
                        end
                        if (word_bits == 5'd31) begin
                            fifo_push <= 1'b1;
                            word_count <= word_count + 4'd1;
                        end
                    end
                    if (reader_consume) begin
                        prime <= 1'b0;
                    end
                end

                RECORD_CHECK: begin
                    step <= '0;
                    recorded <= rec_free[channel];
                    if (rec_free[channel]) begin
                        state <= RECORD_HEAD;
                    end else begin
                        state <= ENTRY;
                    end
                end

                // hypothesis word, then start with fraction
                RECORD_HEAD: begin
                    case (step)
                        4'd3: begin
                            word <= {channel, 7'd0, record_last, rdata};
                            rec_wr_valid <= 1'b1;
                            step <= 4'd4;
                        end
                        4'd4: begin
                            if (rec_wr_ready) begin
                                rec_wr_valid <= 1'b0;
                                step <= 4'd5;
                            end
                        end
                        4'd6: begin
                            if (!position_busy) begin
                                step <= 4'd7;
                            end
                        end
                        4'd9: begin
                            rec_wr_valid <= 1'b1;
                            step <= 4'd10;
                        end
                        4'd10: begin
                            if (rec_wr_ready) begin
                                rec_wr_valid <= 1'b0;
                                remaining <= {1'b0, record_last} + 9'd1;
                                word_bits <= '0;
                                word_count <= '0;
                                state <= RECORD_BODY;
                            end
                        end
                        default: begin
                            step <= step + 4'd1;
                        end
                    endcase
                end

                RECORD_BODY: begin
                    step <= '0;
                    if (rec_wr_valid) begin
                        if (rec_wr_ready) begin
                            rec_wr_valid <= 1'b0;
                            if (word_count == 4'd8) begin
                                state <= ENTRY;
                            end
                        end
                    end else if (remaining == 9'd0 && word_bits == 5'd0) begin
                        word <= '0;
                        rec_wr_valid <= 1'b1;
                        word_count <= word_count + 4'd1;
                    end else if (remaining == 9'd0 || reader_consume) begin
                        word <= {word[30:0], (remaining != 9'd0) & bit_value};
                        word_bits <= word_bits + 5'd1;
                        if (remaining != 9'd0) begin
                            remaining <= remaining - 9'd1;
                        end
                        if (word_bits == 5'd31) begin
                            rec_wr_valid <= 1'b1;
                            word_count <= word_count + 4'd1;
                        end
                    end
                end

                ENTRY: begin
                    step <= step + 4'd1;
                    if (!is_new || count_now == TABLE_ENTRIES || step == 4'd1) begin
                        if (is_new && count_now != TABLE_ENTRIES) begin
                            table_count[channel] <= count_now + 5'd1;
                        end
                        state <= RESUME;
                    end
                end

                RESUME: begin
                    if (frame_end == lane_last) begin
                        lane <= lane + 3'd1;
                        state <= LANE_NEXT;
                    end else begin
                        symbol <= frame_end;
                        frame_start <= frame_end;
                        prime <= 1'b1;
                        state <= SCAN;
                    end
                end

                DONE: begin
                    pp_pass_done <= 1'b1;
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // unit controls
    assign reader_seek = ((state == LANE_TIMING) & (step >= 4'd3) & ~position_busy)
                       | ((state == MESSAGE_HEAD) & (step == 4'd10))
                       | ((state == RECORD_HEAD) & (step == 4'd10) & rec_wr_ready)
                       | ((state == RESUME) & (frame_end != lane_last));

    always_comb begin
        seek_symbol = '0;
        if (state == MESSAGE_HEAD) begin
            seek_symbol = frame_start;
        end else if (state == RECORD_HEAD) begin
            seek_symbol = record_first;
        end else if (state == RESUME) begin
            seek_symbol = frame_end;
        end
    end

    assign first_low_request = ((state == STAMP) & (step == 4'd1) & ~position_busy)
                             | ((state == MESSAGE_HEAD) & (step == 4'd5) & ~position_busy)
                             | ((state == RECORD_HEAD) & (step == 4'd6) & ~position_busy);
    assign first_high_request = (state == MESSAGE_HEAD) & (step == 4'd6);

    assign position_start = ((state == STAMP) & (step == 4'd0))
                          | ((state == MESSAGE_HEAD) & (step == 4'd4))
                          | ((state == RECORD_HEAD) & (step == 4'd5));
    assign position_symbol = (state == RECORD_HEAD) ? record_first : frame_start - FLAG_LEAD;

endmodule
