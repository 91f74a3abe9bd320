module axi_slave (
  input  logic        clk,
  input  logic        rst_n,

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
  logic         accept_write;
  logic         accept_read;
  logic         handshake_write;
  logic         handshake_read;

  // a write waiting together with a read goes first
  assign accept_write = (state == SLAVE_IDLE) & core_ready & ~ack & s_axi_awvalid & s_axi_wvalid;
  assign accept_read  = (state == SLAVE_IDLE) & core_ready & ~ack & s_axi_arvalid & ~accept_write;

  // the core sees an access only once its handshake is complete, so an axi reset before it has no effect
  assign handshake_write = s_axi_awready & s_axi_wready & core_ready;
  assign handshake_read  = s_axi_arready & core_ready;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= SLAVE_IDLE;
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

      case (state)
        SLAVE_IDLE: begin
          if (accept_write || accept_read) begin
            state <= SLAVE_WAIT;
          end
        end

        SLAVE_WAIT: begin
          // a core reset ends a waiting access with an OKAY response and read data 0
          if (ack || !core_ready) begin
            state <= SLAVE_RESPOND;
            if (req_write) begin
              s_axi_bvalid <= 1'b1;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rdata  <= ack ? ack_rdata : 32'd0;
            end
          end
        end

        SLAVE_RESPOND: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state        <= SLAVE_IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state        <= SLAVE_IDLE;
          end
        end

        default: begin
          state <= SLAVE_IDLE;
        end
      endcase
    end
  end

  // request to the core side, cleared synchronously so that it changes only on timed edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
    end else if (state == SLAVE_WAIT && (ack || !core_ready)) begin
      req <= 1'b0;
    end
  end

endmodule
