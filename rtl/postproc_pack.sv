module postproc_pack #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic [LANES-1:0]     sym_valid,
    input  logic [LANES*9-1:0]   sym_index,
    input  logic [LANES*4-1:0]   sym_dec,
    input  logic [LANES-1:0]     pass_done,
    input  logic [LANES*2-1:0]   end_state,

    input  logic                 pass_start,
    input  logic                 pass_channel,
    input  logic [31:0]          pass_first,
    input  logic [6:0]           pass_hyp_base,
    input  logic [LANES-1:0]     pass_lanes_active,
    input  logic [LANES*16-1:0]  lane_freq,
    input  logic [LANES*16-1:0]  lane_phase,
    input  logic                 round_start,
    input  logic [2:0]           round_index,

    input  logic                 mirror_valid,
    input  logic [8:0]           mirror_addr,
    input  logic [15:0]          mirror_data,

    output logic                 fill_men,
    output logic [8:0]           fill_addr,
    output logic [15:0]          fill_din,

    input  logic                 fill_take,
    output logic                 fill_ending,
    output logic                 fill_full,
    output logic [LANES-1:0]     filled_active,
    output logic [8:0]           filled_last,
    output logic [LANES-1:0]     filled_short,
    output logic [LANES*2-1:0]   filled_end_state
);

    localparam int INFO_WORDS = 3 + 2 * LANES;
    localparam logic [8:0] INFO_BASE = 9'd400;
    localparam logic [8:0] FREQ_BASE = 9'd404;
    localparam logic [8:0] PHASE_BASE = 9'd408;

    logic               filling;
    logic               start_request;
    logic               round_flag;
    logic               window_flag;
    logic [3:0]         info_step;
    logic               info_pending;
    logic [LANES-1:0]   lanes_done;
    logic               all_done;
    logic [LANES-1:0]   accepted;
    logic [LANES-1:0]   last_parity;

    logic [1:0]         slot_used;
    logic [1:0]         slot_dirty;
    logic [8:0]         slot_index [2];
    logic [15:0]        slot_data [2];

    logic [1:0]         slot_hit;
    logic [8:0]         slot_new_index [2];
    logic [15:0]        slot_next [2];
    logic               slot_write;
    logic               write_slot;

    logic [8:0]         info_addr;
    logic [15:0]        info_data;
    logic [31:0]        position_origin;

    assign info_pending = filling & (info_step != 4'(INFO_WORDS));
    assign all_done = &(lanes_done | ~filled_active);
    assign fill_ending = (filling & all_done) | fill_full;
    assign accepted = {LANES{filling}} & sym_valid & filled_active;

    // the slots end with the last two indices; a lane that ends one symbol early is short
    assign filled_last = (slot_index[1] > slot_index[0]) ? slot_index[1] : slot_index[0];
    assign filled_short = last_parity ^ {LANES{filled_last[0]}};

    // positions count from 6 samples before the pass's first sample
    assign position_origin = pass_first - 32'd6;

    // info block of the pass
    always_comb begin
        info_addr = INFO_BASE;
        info_data = {round_flag, window_flag, 1'b0, pass_channel, 4'(filled_active), 1'b0, pass_hyp_base};
        if (info_step == 4'd1) begin
            info_addr = INFO_BASE + 9'd1;
            info_data = position_origin[31:16];
        end else if (info_step == 4'd2) begin
            info_addr = INFO_BASE + 9'd2;
            info_data = position_origin[15:0];
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (info_step == 4'(3 + lane)) begin
                info_addr = FREQ_BASE + 9'(lane);
                info_data = lane_freq[16*lane +: 16];
            end
            if (info_step == 4'(3 + LANES + lane)) begin
                info_addr = PHASE_BASE + 9'(lane);
                info_data = lane_phase[16*lane +: 16];
            end
        end
    end

    // symbol slots by index parity; lanes of a pass are less than two symbols apart,
    // so the lanes that hit a slot in one cycle carry the same index
    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            slot_hit[slot] = 1'b0;
            slot_new_index[slot] = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                if (accepted[lane] && sym_index[9*lane] == slot[0]) begin
                    slot_hit[slot] = 1'b1;
                    slot_new_index[slot] = slot_new_index[slot] | sym_index[9*lane +: 9];
                end
            end
            slot_next[slot] = slot_data[slot];
            if (!slot_used[slot] || slot_index[slot] != slot_new_index[slot]) begin
                slot_next[slot] = '0;
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (accepted[lane] && sym_index[9*lane] == slot[0]) begin
                    slot_next[slot][4*lane +: 4] = sym_dec[4*lane +: 4];
                end
            end
        end
    end

    // memory request, mirror first
    assign slot_write = ~mirror_valid & ~info_pending & (slot_dirty != 2'b00);
    assign write_slot = ~slot_dirty[0];
    assign fill_men = mirror_valid | info_pending | (slot_dirty != 2'b00);

    always_comb begin
        if (mirror_valid) begin
            fill_addr = mirror_addr;
            fill_din = mirror_data;
        end else if (info_pending) begin
            fill_addr = info_addr;
            fill_din = info_data;
        end else begin
            fill_addr = slot_index[write_slot];
            fill_din = slot_data[write_slot];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filling <= 1'b0;
            fill_full <= 1'b0;
            start_request <= 1'b0;
            round_flag <= 1'b0;
            window_flag <= 1'b0;
            info_step <= '0;
            lanes_done <= '0;
            filled_active <= '0;
            last_parity <= '0;
            filled_end_state <= '0;
            slot_used <= '0;
            slot_dirty <= '0;
            slot_index[0] <= '0;
            slot_index[1] <= '0;
            slot_data[0] <= '0;
            slot_data[1] <= '0;
        end else begin
            if (info_pending && !mirror_valid) begin
                info_step <= info_step + 4'd1;
            end

            // a slot updated in the cycle of its write stays dirty
            for (int slot = 0; slot < 2; slot++) begin
                if (slot_hit[slot]) begin
                    slot_used[slot] <= 1'b1;
                    slot_dirty[slot] <= 1'b1;
                    slot_index[slot] <= slot_new_index[slot];
                    slot_data[slot] <= slot_next[slot];
                end else if (slot_write && write_slot == slot[0]) begin
                    slot_dirty[slot] <= 1'b0;
                end
            end

            for (int lane = 0; lane < LANES; lane++) begin
                if (accepted[lane]) begin
                    last_parity[lane] <= sym_index[9*lane];
                end
                if (filling && pass_done[lane]) begin
                    lanes_done[lane] <= 1'b1;
                    filled_end_state[2*lane +: 2] <= end_state[2*lane +: 2];
                end
            end

            if (filling && all_done && !info_pending && slot_dirty == 2'b00 && slot_hit == 2'b00) begin
                filling <= 1'b0;
                fill_full <= 1'b1;
            end
            if (fill_take) begin
                fill_full <= 1'b0;
            end

            // a pass waits until the trace side has taken the previous one
            if (pass_start) begin
                start_request <= 1'b1;
                round_flag <= round_start;
                window_flag <= round_start & (round_index == 3'd0);
            end
            if (start_request && !filling && !fill_full) begin
                start_request <= 1'b0;
                filling <= 1'b1;
                info_step <= '0;
                lanes_done <= '0;
                filled_active <= pass_lanes_active;
                last_parity <= '0;
                slot_index[0] <= '0;
                slot_index[1] <= '0;
                slot_used <= '0;
                slot_dirty <= '0;
            end
        end
    end

endmodule
