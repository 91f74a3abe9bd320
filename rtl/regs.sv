module regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        req_write,
  input  logic [9:0]  req_address,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        core_ready,
  output logic        irq_pending,

  output logic        cfg_enable,
  output logic        cfg_force_rounds,
  output logic [31:0] cfg_slot_ref,
  output logic        cfg_slot_ref_write,
  output logic [10:0] cfg_window_phase,
  output logic [6:0]  cfg_hyp_count,
  output logic [2:0]  cfg_phase_log2,
  output logic [3:0]  cfg_rounds,
  output logic [15:0] cfg_dopp_start,
  output logic [15:0] cfg_dopp_step,

  input  logic        searching,
  input  logic        slot_valid,
  input  logic        window_done,
  input  logic        window_skipped,
  input  logic [10:0] lost_a,
  input  logic [10:0] lost_b,
  input  logic [31:0] slot_cycles,
  input  logic [31:0] wr_count,
  input  logic        bist_active,
  input  logic        msg_dropped,

  output logic        fifo_clear,
  output logic        fifo_pop,
  output logic [9:0]  fifo_threshold,
  input  logic [31:0] fifo_head,
  input  logic        fifo_head_valid,
  input  logic [9:0]  fifo_level,
  input  logic        fifo_empty,
  input  logic        fifo_full,
  input  logic        fifo_threshold_reached,
  input  logic        fifo_overflow
);

  localparam logic [9:0] ADDRESS_ID             = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL           = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS         = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_STATUS     = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE     = 10'h004;
  localparam logic [9:0] ADDRESS_SAMPLE_COUNT   = 10'h005;
  localparam logic [9:0] ADDRESS_SLOT_REF       = 10'h006;
  localparam logic [9:0] ADDRESS_WINDOW_PHASE   = 10'h007;
  localparam logic [9:0] ADDRESS_SEARCH_CFG     = 10'h008;
  localparam logic [9:0] ADDRESS_DOPP_START     = 10'h009;
  localparam logic [9:0] ADDRESS_DOPP_STEP      = 10'h00A;
  localparam logic [9:0] ADDRESS_LOST           = 10'h00B;
  localparam logic [9:0] ADDRESS_FIFO_LEVEL     = 10'h00C;
  localparam logic [9:0] ADDRESS_FIFO_THRESHOLD = 10'h00D;
  localparam logic [9:0] ADDRESS_DROPPED        = 10'h00E;
  localparam logic [9:0] ADDRESS_SLOT_CYCLES    = 10'h00F;
  localparam logic [9:0] ADDRESS_FIFO_DATA      = 10'h010;
  localparam logic [9:0] ADDRESS_SKIPPED        = 10'h011;

  localparam logic [31:0] IDENTIFIER = 32'h4149_5352;

  logic        access;
  logic        write_access;
  logic        read_access;
  logic [1:0]  read_wait;
  logic        fifo_read;
  logic        fifo_ready;
  logic [31:0] read_value;
  logic [31:0] write_mask;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic [10:0] lost_last_a;
  logic [10:0] lost_last_b;
  logic [31:0] slot_cycles_last;
  logic [15:0] dropped;
  logic [15:0] skipped;

  // a FIFO_DATA read waits until the prefetched head word is present
  assign fifo_read    = (req_address == ADDRESS_FIFO_DATA) & ~req_write;
  assign fifo_ready   = fifo_head_valid | fifo_empty;
  assign access       = req & ~ack & ~(|read_wait) & core_ready & (~fifo_read | fifo_ready);
  assign write_access = access & req_write & (req_wstrb != 4'b0000);
  assign read_access  = access & ~req_write;

  assign write_mask = {{8{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};

  // read data
  always_comb begin
    read_value = '0;
    case (req_address)
      ADDRESS_ID:             read_value = IDENTIFIER;
      ADDRESS_CTRL:           read_value = {30'd0, cfg_force_rounds, cfg_enable};
      ADDRESS_STATUS:         read_value = {20'd0, 4'(LANES), 3'd0, fifo_full, fifo_empty, bist_active, slot_valid, searching};
      ADDRESS_IRQ_STATUS:     read_value = {28'd0, irq_status};
      ADDRESS_IRQ_ENABLE:     read_value = {28'd0, irq_enable};
      ADDRESS_SAMPLE_COUNT:   read_value = wr_count;
      ADDRESS_SLOT_REF:       read_value = cfg_slot_ref;
      ADDRESS_WINDOW_PHASE:   read_value = {21'd0, cfg_window_phase};
      ADDRESS_SEARCH_CFG:     read_value = {12'd0, cfg_rounds, 5'd0, cfg_phase_log2, 1'b0, cfg_hyp_count};
      ADDRESS_DOPP_START:     read_value = {16'd0, cfg_dopp_start};
      ADDRESS_DOPP_STEP:      read_value = {16'd0, cfg_dopp_step};
      ADDRESS_LOST:           read_value = {5'd0, lost_last_b, 5'd0, lost_last_a};
      ADDRESS_FIFO_LEVEL:     read_value = {22'd0, fifo_level};
      ADDRESS_FIFO_THRESHOLD: read_value = {22'd0, fifo_threshold};
      ADDRESS_DROPPED:        read_value = {16'd0, dropped};
      ADDRESS_SLOT_CYCLES:    read_value = slot_cycles_last;
      ADDRESS_FIFO_DATA:      read_value = fifo_head_valid ? fifo_head : 32'd0;
      ADDRESS_SKIPPED:        read_value = {16'd0, skipped};
      default:                read_value = '0;
    endcase
  end

  // Every register here takes the timed core reset, which reaches it two edges after the rest of the core.
  // A read is acknowledged two cycles after it samples its register, so a value sampled at the edge where a
  // core reset asserts, while the status behind it clears at once, is never acknowledged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready  <= 1'b0;
      ack         <= 1'b0;
      ack_rdata   <= '0;
      read_wait   <= '0;
      irq_pending <= 1'b0;
    end else begin
      core_ready  <= 1'b1;
      irq_pending <= |(irq_status & irq_enable);
      read_wait   <= {read_wait[0], read_access};
      if (read_access) begin
        ack_rdata <= read_value;
      end
      if ((access && req_write) || read_wait[1]) begin
        ack <= 1'b1;
      end else if (!req) begin
        ack <= 1'b0;
      end
    end
  end

  // interrupt status, a hardware set wins over a clear in the same cycle
  assign irq_set[0] = window_done;
  assign irq_set[1] = fifo_threshold_reached;
  assign irq_set[2] = fifo_overflow | msg_dropped;
  assign irq_set[3] = (window_done & ((lost_a != 11'd0) | (lost_b != 11'd0))) | window_skipped;

  assign irq_clear = (write_access & req_wstrb[0] & (req_address == ADDRESS_IRQ_STATUS)) ? req_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable         <= 1'b0;
      cfg_force_rounds   <= 1'b0;
      cfg_slot_ref       <= '0;
      cfg_slot_ref_write <= 1'b0;
      cfg_window_phase   <= 11'd218;
      cfg_hyp_count      <= 7'd32;
      cfg_phase_log2     <= 3'd1;
      cfg_rounds         <= 4'd8;
      cfg_dopp_start     <= 16'hEE73;
      cfg_dopp_step      <= 16'd599;
      irq_enable         <= '0;
      fifo_threshold     <= 10'd8;
      fifo_clear         <= 1'b0;
      fifo_pop           <= 1'b0;
    end else begin
      cfg_slot_ref_write <= 1'b0;
      fifo_clear         <= 1'b0;
      fifo_pop           <= read_access & fifo_read & fifo_head_valid;

      if (write_access) begin
        case (req_address)
          ADDRESS_CTRL: begin
            if (req_wstrb[0]) begin
              cfg_enable       <= req_wdata[0];
              cfg_force_rounds <= req_wdata[1];
              fifo_clear       <= req_wdata[2];
            end
          end
          ADDRESS_IRQ_ENABLE: begin
            if (req_wstrb[0]) begin
              irq_enable <= req_wdata[3:0];
            end
          end
          ADDRESS_SLOT_REF: begin
            cfg_slot_ref       <= (cfg_slot_ref & ~write_mask) | (req_wdata & write_mask);
            cfg_slot_ref_write <= 1'b1;
          end
          ADDRESS_WINDOW_PHASE: begin
            if (req_wstrb[0]) begin
              cfg_window_phase[7:0] <= req_wdata[7:0];
            end
            if (req_wstrb[1]) begin
              cfg_window_phase[10:8] <= req_wdata[10:8];
            end
          end
          ADDRESS_SEARCH_CFG: begin
            if (req_wstrb[0]) begin
              cfg_hyp_count <= req_wdata[6:0];
            end
            if (req_wstrb[1]) begin
              cfg_phase_log2 <= req_wdata[10:8];
            end
            if (req_wstrb[2]) begin
              cfg_rounds <= req_wdata[19:16];
            end
          end
          ADDRESS_DOPP_START: begin
            if (req_wstrb[0]) begin
              cfg_dopp_start[7:0] <= req_wdata[7:0];
            end
            if (req_wstrb[1]) begin
              cfg_dopp_start[15:8] <= req_wdata[15:8];
            end
          end
          ADDRESS_DOPP_STEP: begin
            if (req_wstrb[0]) begin
              cfg_dopp_step[7:0] <= req_wdata[7:0];
            end
            if (req_wstrb[1]) begin
              cfg_dopp_step[15:8] <= req_wdata[15:8];
            end
          end
          ADDRESS_FIFO_THRESHOLD: begin
            if (req_wstrb[0]) begin
              fifo_threshold[7:0] <= req_wdata[7:0];
            end
            if (req_wstrb[1]) begin
              fifo_threshold[9:8] <= req_wdata[9:8];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // window results and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_last_a      <= '0;
      lost_last_b      <= '0;
      slot_cycles_last <= '0;
      dropped          <= '0;
      skipped          <= '0;
    end else begin
      if (window_done) begin
        lost_last_a      <= lost_a;
        lost_last_b      <= lost_b;
        slot_cycles_last <= slot_cycles;
      end
      if (msg_dropped && dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
      if (window_skipped && skipped != 16'hFFFF) begin
        skipped <= skipped + 16'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // the reset of the handshake registers never changes in the half cycle before an edge, simulation only
  logic reset_at_fall;

  always @(negedge clk) begin
    reset_at_fall <= rst_n;
  end

  always @(posedge clk) begin
    if (reset_at_fall !== 1'bx) begin
      assert (rst_n === reset_at_fall)
      else $error("reset of the core handshake registers changed in the half cycle before an edge of clk");
    end
  end
`endif

endmodule
