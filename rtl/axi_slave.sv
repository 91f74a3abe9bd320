module axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_timed,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  input  logic        core_ready,
  input  logic        irq_pending,
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_address,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    SLAVE_IDLE,
    SLAVE_WAIT,
    SLAVE_RESPOND
  } slave_state_t;

  slave_state_t state;
  logic         write_taken;
  logic         read_taken;
  logic         serving_write;
  logic         accept_write;
  logic         accept_read;
  logic         handshake_write;
  logic         handshake_read;
  logic         respond;

  // a write waiting together with a read goes first
  assign accept_write = (state == SLAVE_IDLE) & core_ready & ~ack & s_axi_awvalid & s_axi_wvalid;
  assign accept_read  = (state == SLAVE_IDLE) & core_ready & ~ack & s_axi_arvalid & ~accept_write;

  // the core sees an access at the end of its READY cycle
  assign handshake_write = write_taken & core_ready;
  assign handshake_read  = read_taken & core_ready;

  // a core reset ends a waiting access with an OKAY response and read data 0
  assign respond = (state == SLAVE_WAIT) & (ack | ~core_ready);

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Everything that feeds the request registers takes the timed reset, so it changes only at an edge.
  // The port registers below still clear at once, and an access taken before the AXI reset is carried out.
  always_ff @(posedge clk) begin
    if (!rst_n_timed) begin
      state         <= SLAVE_IDLE;
      write_taken   <= 1'b0;
      read_taken    <= 1'b0;
      serving_write <= 1'b0;
    end else begin
      write_taken <= accept_write;
      read_taken  <= accept_read;

      case (state)
        SLAVE_IDLE: begin
          // the kind of response is kept from here, as a core reset can stop the request from loading
          if (accept_write || accept_read) begin
            state         <= SLAVE_WAIT;
            serving_write <= accept_write;
          end
        end

        SLAVE_WAIT: begin
          if (respond) begin
            state <= SLAVE_RESPOND;
          end
        end

        SLAVE_RESPOND: begin
          if (serving_write ? s_axi_bready : s_axi_rready) begin
            state <= SLAVE_IDLE;
          end
        end

        default: begin
          state <= SLAVE_IDLE;
        end
      endcase
    end
  end

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rdata   <= '0;
      irq           <= 1'b0;
    end else begin
      irq           <= irq_pending;
      s_axi_awready <= accept_write;
      s_axi_wready  <= accept_write;
      s_axi_arready <= accept_read;

      if (respond && serving_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (respond && !serving_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata  <= ack ? ack_rdata : 32'd0;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // request to the core side
  always_ff @(posedge clk) begin
    if (!rst_n_timed) begin
      req         <= 1'b0;
      req_write   <= 1'b0;
      req_address <= '0;
      req_wdata   <= '0;
      req_wstrb   <= '0;
    end else if (handshake_write) begin
      req         <= 1'b1;
      req_write   <= 1'b1;
      req_address <= s_axi_awaddr[11:2];
      req_wdata   <= s_axi_wdata;
      req_wstrb   <= s_axi_wstrb;
    end else if (handshake_read) begin
      req         <= 1'b1;
      req_write   <= 1'b0;
      req_address <= s_axi_araddr[11:2];
    end else if (respond) begin
      req <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // the reset of the request registers never changes in the half cycle before an edge, simulation only
  logic reset_at_fall;

  always @(negedge clk) begin
    reset_at_fall <= rst_n_timed;
  end

  always @(posedge clk) begin
    if (reset_at_fall !== 1'bx) begin
      assert (rst_n_timed === reset_at_fall)
      else $error("reset of the AXI request registers changed in the half cycle before an edge of s_axi_aclk");
    end
  end
`endif

endmodule
