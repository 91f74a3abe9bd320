module msg_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fifo_push,
  input  logic [31:0] fifo_wdata,
  output logic [9:0]  fifo_space,

  input  logic        fifo_pop,
  output logic [31:0] fifo_head,
  output logic        fifo_head_valid,

  input  logic        fifo_clear,
  input  logic        bist_end,
  input  logic [9:0]  fifo_threshold,
  output logic [9:0]  fifo_level,
  output logic        fifo_empty,
  output logic        fifo_full,
  output logic        fifo_threshold_reached,
  output logic        fifo_overflow,

  output logic        fifo_men,
  output logic        fifo_wen,
  output logic        fifo_ren,
  output logic [8:0]  fifo_addr,
  output logic [31:0] fifo_din,
  input  logic [31:0] fifo_rdata
);

  localparam logic [9:0] DEPTH = 10'd512;

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  stored;
  logic [1:0]  fetch_pipe;
  logic [2:0]  push_word;
  logic        discard;
  logic        clear;
  logic        store;
  logic        fetch;
  logic        pop;

  assign clear = fifo_clear | bist_end;
  assign pop   = fifo_pop & fifo_head_valid;

  // a push always has the memory port, the prefetch takes idle cycles
  assign store = fifo_push & ~discard & ~clear & ~fifo_full;
  assign fetch = ~store & ~clear & (stored != 10'd0) & (fetch_pipe == 2'b00) & (~fifo_head_valid | pop);

  assign fifo_men  = store | fetch;
  assign fifo_wen  = store;
  assign fifo_ren  = fetch;
  assign fifo_addr = store ? write_pointer : read_pointer;
  assign fifo_din  = fifo_wdata;

  assign fifo_space = DEPTH - fifo_level;
  assign fifo_empty = (fifo_level == 10'd0);
  assign fifo_full  = fifo_level[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer          <= '0;
      read_pointer           <= '0;
      stored                 <= '0;
      fifo_level             <= '0;
      fetch_pipe             <= '0;
      fifo_head              <= '0;
      fifo_head_valid        <= 1'b0;
      push_word              <= '0;
      discard                <= 1'b0;
      fifo_threshold_reached <= 1'b0;
      fifo_overflow          <= 1'b0;
    end else begin
      fifo_threshold_reached <= (fifo_level != 10'd0) & (fifo_level >= fifo_threshold);
      fifo_overflow          <= fifo_push & ~discard & ~clear & fifo_full;

      // message framing, so that a clear never leaves part of a message
      if (fifo_push) begin
        push_word <= push_word + 3'd1;
        if (push_word == 3'd7) begin
          discard <= 1'b0;
        end
      end
      if (clear) begin
        discard <= fifo_push ? (push_word != 3'd7) : (push_word != 3'd0);
      end

      if (clear) begin
        write_pointer   <= '0;
        read_pointer    <= '0;
        stored          <= '0;
        fifo_level      <= '0;
        fetch_pipe      <= '0;
        fifo_head_valid <= 1'b0;
      end else begin
        if (store) begin
          write_pointer <= write_pointer + 9'd1;
        end
        if (fetch) begin
          read_pointer <= read_pointer + 9'd1;
        end
        stored     <= stored + {9'd0, store} - {9'd0, fetch};
        fifo_level <= fifo_level + {9'd0, store} - {9'd0, pop};
        fetch_pipe <= {fetch_pipe[0], fetch};
        if (fetch_pipe[1]) begin
          fifo_head       <= fifo_rdata;
          fifo_head_valid <= 1'b1;
        end else if (pop) begin
          fifo_head_valid <= 1'b0;
        end
      end
    end
  end

endmodule
