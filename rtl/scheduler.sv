module scheduler #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 cfg_enable,
  input  logic                 cfg_force_rounds,
  input  logic [31:0]          cfg_slot_ref,
  input  logic                 cfg_slot_ref_write,
  input  logic [10:0]          cfg_window_phase,
  input  logic [6:0]           cfg_hyp_count,
  input  logic [2:0]           cfg_phase_log2,
  input  logic [3:0]           cfg_rounds,
  input  logic [15:0]          cfg_dopp_start,
  input  logic [15:0]          cfg_dopp_step,

  input  logic                 bist_active,
  input  logic                 bist_end,

  input  logic [31:0]          wr_count,
  output logic                 bc_start,
  output logic                 bc_channel,
  output logic [31:0]          bc_first,
  output logic [10:0]          bc_count,

  output logic                 pass_start,
  output logic                 pass_channel,
  output logic [31:0]          pass_first,
  output logic [6:0]           pass_hyp_base,
  output logic [LANES-1:0]     pass_lanes_active,
  output logic [LANES*16-1:0]  lane_freq,
  output logic [LANES*16-1:0]  lane_phase,
  output logic                 round_start,
  output logic [2:0]           round_index,
  input  logic                 lane_pass_done,

  input  logic                 pp_busy,
  input  logic                 pp_pass_done,
  input  logic [7:0]           pp_new_count,

  output logic                 cx_start,
  output logic                 cx_channel,
  input  logic                 cx_done,
  input  logic                 cx_busy,

  output logic                 searching,
  output logic                 slot_valid,
  output logic                 window_done,
  output logic                 window_skipped,
  output logic [10:0]          lost_a,
  output logic [10:0]          lost_b,
  output logic [31:0]          slot_cycles
);

  localparam logic [31:0] WINDOW_LENGTH = 32'd1536;

  // a pass starts no further back than 1998 samples behind wr_count, because 48 samples
  // can arrive during a pass at the shortest input spacing and two more wait in the write buffer
  localparam logic [31:0] RING_SLACK = 32'd1998;

  localparam int LANE_BITS = $clog2(LANES);

  typedef enum logic [2:0] {
    TRACK_OFF,
    TRACK_PHASE,
    TRACK_CARRY,
    TRACK_SETTLE,
    TRACK_WAIT,
    TRACK_STEP
  } track_state_t;

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_SELECT,
    SEARCH_OLDEST,
    SEARCH_DIFF,
    SEARCH_FIRST,
    SEARCH_PARAM,
    SEARCH_ISSUE,
    SEARCH_DRAIN
  } search_state_t;

  track_state_t  track_state;
  search_state_t search_state;

  logic        run_enable;
  logic [1:0]  slot_phase;
  logic [31:0] window_start;
  logic [10:0] window_step;
  logic [16:0] window_low_sum;
  logic        window_carry;
  logic [31:0] sample_count;
  logic [16:0] reach_low;
  logic [15:0] reach_high;
  logic [15:0] reach_high_borrow;
  logic [1:0]  reach_plain;
  logic [1:0]  reach_borrow;
  logic [1:0]  reach;
  logic [1:0]  reach_held;
  logic        sample_step;
  logic        window_reached;
  logic        window_armed;
  logic        catch_up;
  logic        close_event;

  logic [31:0] search_start;
  logic [3:0]  rounds;
  logic [31:0] first_difference;
  logic        lost_negative;
  logic        lost_expired;
  logic [10:0] lost_samples;
  logic        slot_low_full;

  logic [7:0]  gen_hyp;
  logic [6:0]  gen_index;
  logic [15:0] gen_freq;
  logic [15:0] gen_phase;
  logic [6:0]  phase_mask;
  logic        gen_active;
  logic [LANE_BITS-1:0] lane_count;

  logic        round_running;
  logic        round_first_pass;
  logic        current_channel;
  logic [3:0]  channel_round [2];
  logic [1:0]  finished;
  logic [1:0]  round_open;
  logic [1:0]  cancel_pending;
  logic        aborted;
  logic        lanes_busy;
  logic        cx_running;

  logic [1:0]  pp_count;
  logic        pp_head_channel;
  logic        pp_head_last;
  logic        pp_tail_channel;
  logic        pp_tail_last;
  logic        pp_pop;
  logic        pp_push;
  logic        pp_push_last;

  logic        search_force_rounds;
  logic [6:0]  search_hyp_count;
  logic [2:0]  search_phase_log2;
  logic [3:0]  search_rounds;
  logic [15:0] search_dopp_start;
  logic [15:0] search_dopp_step;

  logic        other_channel;
  logic        other_ready;
  logic        current_ready;
  logic        round_end;
  logic        round_end_channel;
  logic        drained;

  assign run_enable = cfg_enable & ~bist_active;
  assign rounds     = (search_rounds > 4'd8) ? 4'd8 : search_rounds;

  // search configuration, taken when a window closes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_force_rounds <= 1'b0;
      search_hyp_count    <= 7'd32;
      search_phase_log2   <= 3'd1;
      search_rounds       <= 4'd8;
      search_dopp_start   <= 16'hEE73;
      search_dopp_step    <= 16'd599;
    end else if (search_state == SEARCH_IDLE && close_event) begin
      search_force_rounds <= cfg_force_rounds;
      search_hyp_count    <= cfg_hyp_count;
      search_phase_log2   <= cfg_phase_log2;
      search_rounds       <= cfg_rounds;
      search_dopp_start   <= cfg_dopp_start;
      search_dopp_step    <= cfg_dopp_step;
    end
  end

  // slot grid, a window closes once its last sample is written

  // The long wire from the snapshot ends at a copy of wr_count and at a flag that marks a new
  // sample. The compare runs on the copy and on the copy plus one and the flag picks the result,
  // so wr_count must never advance by more than one a cycle.
  function automatic logic [1:0] reach_test(input logic [15:0] high, input logic [15:0] low);
    reach_test[0] = !high[15] && (high != '0 || low >= WINDOW_LENGTH[15:0]);
    if (high != '0) begin
      reach_test[1] = !high[15] && !(high == 16'h7FFF && low == 16'hFFFF);
    end else begin
      reach_test[1] = low >= WINDOW_LENGTH[15:0] - 16'd1;
    end
  endfunction

  // upper half with and without the lower borrow
  assign reach_low         = {1'b0, sample_count[15:0]} - {1'b0, window_start[15:0]};
  assign reach_high        = sample_count[31:16] - window_start[31:16];
  assign reach_high_borrow = sample_count[31:16] + ~window_start[31:16];
  assign reach_plain       = reach_test(reach_high, reach_low[15:0]);
  assign reach_borrow      = reach_test(reach_high_borrow, reach_low[15:0]);
  assign reach             = reach_low[16] ? reach_borrow : reach_plain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      sample_step  <= 1'b0;
      reach_held   <= '0;
    end else begin
      sample_count <= wr_count;
      sample_step  <= wr_count[0] ^ sample_count[0];
      reach_held   <= reach;
    end
  end

  assign window_reached = sample_step ? reach_held[1] : reach_held[0];

  assign close_event = (track_state == TRACK_WAIT) & window_reached & ~catch_up & window_armed;

  // one adder applies the phase after a SLOT_REF write and steps from slot to slot,
  // which are 1333 1/3 samples apart
  always_comb begin
    if (track_state == TRACK_PHASE) begin
      window_step = cfg_window_phase;
    end else if (slot_phase == 2'd2) begin
      window_step = 11'd1334;
    end else begin
      window_step = 11'd1333;
    end
  end

  // the upper half takes the carry a cycle later
  assign window_low_sum = {1'b0, window_start[15:0]} + {6'd0, window_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_state  <= TRACK_OFF;
      slot_phase   <= '0;
      window_start <= '0;
      window_carry <= 1'b0;
      window_armed <= 1'b0;
      catch_up     <= 1'b0;
      slot_valid   <= 1'b0;
    end else if (bist_end) begin
      track_state  <= TRACK_OFF;
      window_armed <= 1'b0;
      catch_up     <= 1'b0;
      slot_valid   <= 1'b0;
    end else if (cfg_slot_ref_write) begin
      track_state  <= TRACK_PHASE;
      slot_phase   <= '0;
      window_start <= cfg_slot_ref;
      window_armed <= 1'b0;
      catch_up     <= 1'b1;
      slot_valid   <= 1'b1;
    end else begin
      case (track_state)
        TRACK_PHASE: begin
          window_start[15:0] <= window_low_sum[15:0];
          window_carry       <= window_low_sum[16];
          window_armed       <= run_enable;
          track_state        <= TRACK_CARRY;
        end
        TRACK_CARRY: begin
          window_start[31:16] <= window_start[31:16] + {15'd0, window_carry};
          track_state         <= TRACK_SETTLE;
        end
        TRACK_SETTLE: begin
          track_state <= TRACK_WAIT;
        end
        TRACK_WAIT: begin
          if (window_reached) begin
            track_state <= TRACK_STEP;
          end else begin
            catch_up <= 1'b0;
          end
        end
        TRACK_STEP: begin
          window_start[15:0] <= window_low_sum[15:0];
          window_carry       <= window_low_sum[16];
          slot_phase         <= (slot_phase == 2'd2) ? 2'd0 : slot_phase + 2'd1;
          window_armed       <= run_enable;
          track_state        <= TRACK_CARRY;
        end
        default: begin
        end
      endcase
      if (!run_enable) begin
        window_armed <= 1'b0;
      end
    end
  end

  // hypothesis generator

  assign phase_mask = 7'((8'd1 << search_phase_log2) - 8'd1);
  assign gen_phase  = 16'({gen_index, 16'd0} >> search_phase_log2);
  assign gen_active = gen_hyp < {1'b0, search_hyp_count};

  // round selection

  assign other_channel = ~current_channel;
  assign other_ready   = ~round_open[other_channel] & ~cancel_pending[other_channel];
  assign current_ready = ~round_open[current_channel] & ~cancel_pending[current_channel];

  assign pp_pop            = pp_pass_done & (pp_count != 2'd0);
  assign pp_push           = (search_state == SEARCH_ISSUE);
  assign pp_push_last      = ~gen_active;
  assign round_end         = pp_pop & pp_head_last;
  assign round_end_channel = pp_head_channel;

  assign drained = ~lanes_busy & (pp_count == 2'd0) & ~pp_busy & ~cx_running & (cancel_pending == 2'b00);

  assign first_difference = pass_first - search_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_state      <= SEARCH_IDLE;
      search_start      <= '0;
      lost_negative     <= 1'b0;
      lost_expired      <= 1'b0;
      lost_samples      <= '0;
      gen_hyp           <= '0;
      gen_index         <= '0;
      gen_freq          <= '0;
      lane_count        <= '0;
      round_running     <= 1'b0;
      round_first_pass  <= 1'b0;
      current_channel   <= 1'b1;
      channel_round[0]  <= '0;
      channel_round[1]  <= '0;
      finished          <= 2'b00;
      round_open        <= 2'b00;
      cancel_pending    <= 2'b00;
      aborted           <= 1'b0;
      lanes_busy        <= 1'b0;
      cx_running        <= 1'b0;
      cx_start          <= 1'b0;
      cx_channel        <= 1'b0;
      pp_count          <= '0;
      pp_head_channel   <= 1'b0;
      pp_head_last      <= 1'b0;
      pp_tail_channel   <= 1'b0;
      pp_tail_last      <= 1'b0;
      pass_start        <= 1'b0;
      pass_channel      <= 1'b0;
      pass_first        <= '0;
      pass_hyp_base     <= '0;
      pass_lanes_active <= '0;
      lane_freq         <= '0;
      lane_phase        <= '0;
      round_start       <= 1'b0;
      round_index       <= '0;
      bc_count          <= '0;
      window_done       <= 1'b0;
      window_skipped    <= 1'b0;
      lost_a            <= '0;
      lost_b            <= '0;
      slot_cycles       <= '0;
      slot_low_full     <= 1'b0;
    end else if (bist_end) begin
      search_state   <= SEARCH_IDLE;
      round_running  <= 1'b0;
      round_open     <= 2'b00;
      cancel_pending <= 2'b00;
      lanes_busy     <= 1'b0;
      cx_running     <= 1'b0;
      cx_start       <= 1'b0;
      pp_count       <= '0;
      pass_start     <= 1'b0;
      round_start    <= 1'b0;
      window_done    <= 1'b0;
      window_skipped <= 1'b0;
    end else begin
      pass_start     <= 1'b0;
      round_start    <= 1'b0;
      cx_start       <= 1'b0;
      window_done    <= 1'b0;
      window_skipped <= 1'b0;

      // The upper half takes its carry from a flag that records an all-ones lower half,
      // so no carry runs through all 32 bits in one cycle.
      if (search_state != SEARCH_IDLE) begin
        slot_cycles[15:0] <= slot_cycles[15:0] + 16'd1;
        slot_low_full     <= slot_cycles[15:0] == 16'hFFFE;
        if (slot_low_full) begin
          slot_cycles[31:16] <= slot_cycles[31:16] + 16'd1;
        end
      end

      // lanes
      if (lane_pass_done) begin
        lanes_busy <= 1'b0;
      end

      // passes waiting for post-processing, oldest at the head
      if (pp_pop && pp_push) begin
        if (pp_count == 2'd1) begin
          pp_head_channel <= current_channel;
          pp_head_last    <= pp_push_last;
        end else begin
          pp_head_channel <= pp_tail_channel;
          pp_head_last    <= pp_tail_last;
          pp_tail_channel <= current_channel;
          pp_tail_last    <= pp_push_last;
        end
      end else if (pp_pop) begin
        pp_head_channel <= pp_tail_channel;
        pp_head_last    <= pp_tail_last;
        pp_count        <= pp_count - 2'd1;
      end else if (pp_push) begin
        if (pp_count == 2'd0) begin
          pp_head_channel <= current_channel;
          pp_head_last    <= pp_push_last;
        end else begin
          pp_tail_channel <= current_channel;
          pp_tail_last    <= pp_push_last;
        end
        pp_count <= pp_count + 2'd1;
      end

      // round end, after its last pass is post-processed
      if (round_end) begin
        round_open[round_end_channel] <= 1'b0;
        if (!finished[round_end_channel]) begin
          if ((pp_new_count == 8'd0 && !search_force_rounds) || channel_round[round_end_channel] >= rounds) begin
            finished[round_end_channel] <= 1'b1;
          end else begin
            cancel_pending[round_end_channel] <= 1'b1;
          end
        end
      end

      // canceller
      if (cx_running) begin
        if (cx_done) begin
          cx_running                 <= 1'b0;
          cancel_pending[cx_channel] <= 1'b0;
        end
      end else if (!cx_busy && cancel_pending != 2'b00) begin
        cx_start   <= 1'b1;
        cx_running <= 1'b1;
        cx_channel <= ~cancel_pending[0];
      end

      case (search_state)
        SEARCH_IDLE: begin
          if (close_event) begin
            search_state     <= SEARCH_SELECT;
            search_start     <= window_start;
            round_running    <= 1'b0;
            current_channel  <= 1'b1;
            channel_round[0] <= '0;
            channel_round[1] <= '0;
            round_open       <= 2'b00;
            finished         <= (cfg_hyp_count == 7'd0 || cfg_rounds == 4'd0) ? 2'b11 : 2'b00;
            aborted          <= 1'b0;
            lost_a           <= '0;
            lost_b           <= '0;
            slot_cycles      <= '0;
            slot_low_full    <= 1'b0;
          end
        end

        SEARCH_SELECT: begin
          if (!run_enable) begin
            finished       <= 2'b11;
            cancel_pending <= 2'b00;
            aborted        <= 1'b1;
            search_state   <= SEARCH_DRAIN;
          end else if (!lanes_busy && pp_count <= 2'd1) begin
            if (round_running) begin
              search_state <= SEARCH_OLDEST;
            end else if (!finished[other_channel]) begin
              if (other_ready) begin
                current_channel <= other_channel;
                round_running   <= 1'b1;
                search_state    <= SEARCH_OLDEST;
              end
            end else if (!finished[current_channel]) begin
              if (current_ready) begin
                round_running <= 1'b1;
                search_state  <= SEARCH_OLDEST;
              end
            end else begin
              search_state <= SEARCH_DRAIN;
            end
          end
          if (!round_running) begin
            round_first_pass <= 1'b1;
            gen_hyp          <= '0;
            gen_index        <= '0;
            gen_freq         <= search_dopp_start;
          end
        end

        SEARCH_OLDEST: begin
          pass_first   <= wr_count - RING_SLACK;
          search_state <= SEARCH_DIFF;
        end

        SEARCH_DIFF: begin
          lost_negative <= first_difference[31];
          lost_expired  <= $signed(first_difference) >= $signed(WINDOW_LENGTH);
          lost_samples  <= first_difference[10:0];
          search_state  <= SEARCH_FIRST;
        end

        SEARCH_FIRST: begin
          lane_count    <= '0;
          pass_hyp_base <= gen_hyp[6:0];
          pass_channel  <= current_channel;
          if (lost_expired) begin
            // the ring has overwritten what is left of the window
            if (!finished[0]) begin
              lost_a <= WINDOW_LENGTH[10:0];
            end
            if (!finished[1]) begin
              lost_b <= WINDOW_LENGTH[10:0];
            end
            finished       <= 2'b11;
            cancel_pending <= 2'b00;
            search_state   <= SEARCH_DRAIN;
          end else if (lost_negative) begin
            pass_first   <= search_start;
            bc_count     <= WINDOW_LENGTH[10:0];
            search_state <= SEARCH_PARAM;
          end else begin
            bc_count     <= WINDOW_LENGTH[10:0] - lost_samples;
            search_state <= SEARCH_PARAM;
            if (current_channel == 1'b0 && lost_samples > lost_a) begin
              lost_a <= lost_samples;
            end
            if (current_channel == 1'b1 && lost_samples > lost_b) begin
              lost_b <= lost_samples;
            end
          end
        end

        SEARCH_PARAM: begin
          lane_freq         <= {gen_freq, lane_freq[LANES*16-1:16]};
          lane_phase        <= {gen_phase, lane_phase[LANES*16-1:16]};
          pass_lanes_active <= {gen_active, pass_lanes_active[LANES-1:1]};
          gen_hyp           <= gen_hyp + 8'd1;
          if (gen_index == phase_mask) begin
            gen_index <= '0;
            gen_freq  <= gen_freq + search_dopp_step;
          end else begin
            gen_index <= gen_index + 7'd1;
          end
          lane_count <= lane_count + 1'b1;
          if (lane_count == LANE_BITS'(LANES - 1)) begin
            search_state <= SEARCH_ISSUE;
          end
        end

        SEARCH_ISSUE: begin
          pass_start       <= 1'b1;
          lanes_busy       <= 1'b1;
          round_first_pass <= 1'b0;
          round_running    <= gen_active;
          if (round_first_pass) begin
            round_start                    <= 1'b1;
            round_index                    <= channel_round[current_channel][2:0];
            channel_round[current_channel] <= channel_round[current_channel] + 4'd1;
            round_open[current_channel]    <= 1'b1;
          end
          search_state <= SEARCH_SELECT;
        end

        SEARCH_DRAIN: begin
          if (drained) begin
            window_done  <= ~aborted;
            search_state <= SEARCH_IDLE;
          end
        end

        default: begin
          search_state <= SEARCH_IDLE;
        end
      endcase

      if (close_event && search_state != SEARCH_IDLE) begin
        window_skipped <= 1'b1;
      end
    end
  end

  assign bc_start   = pass_start;
  assign bc_channel = pass_channel;
  assign bc_first   = pass_first;
  assign searching  = (search_state != SEARCH_IDLE);

`ifndef SYNTHESIS
  // the window compare relies on wr_count advancing by at most one, simulation only
  always @(posedge clk) begin
    if (rst_n) begin
      assert (wr_count == sample_count || wr_count == sample_count + 32'd1)
      else $error("wr_count moved from %0d to %0d in one cycle", sample_count, wr_count);
    end
  end

  // the lanes never read a channel whose cancellation is still pending, simulation only
  always @(posedge clk) begin
    if (rst_n && bc_start) begin
      assert (!cancel_pending[bc_channel] && !(cx_running && cx_channel == bc_channel))
      else $error("broadcast of channel %0d while its cancellation is pending", bc_channel);
    end
  end
`endif

endmodule
