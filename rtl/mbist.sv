module mbist (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       request,
    input  logic       rx_enable,

    output logic       bist_active,
    output logic       bist_en,
    output logic       bist_group,
    output logic       bist_men,
    output logic       bist_wen,
    output logic       bist_ren,
    output logic [8:0] bist_addr,
    output logic       bist_data,
    output logic       bist_compare,
    output logic       bist_clear,
    output logic       bist_end,

    output logic       busy,
    output logic       done,
    output logic       refused,
    output logic       ack
);

    typedef enum logic [2:0] {
        IDLE,
        GUARD_ON,
        ENABLE_ON,
        MARCH,
        DRAIN,
        ENABLE_OFF,
        GUARD_OFF
    } state_t;

    localparam logic [8:0] LAST_ADDRESS = 9'd511;

    state_t     state;
    logic [1:0] wait_count;
    logic [2:0] element;
    logic       second_op;
    logic       aborting;
    logic       request_seen;
    logic       start;
    logic       element_last_op;
    logic       address_last;
    logic       descending;
    logic       read_op;
    logic       op_data;

    // march c-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
    assign descending = element == 3'd3 || element == 3'd4;
    assign read_op = element != 3'd0 && !second_op;
    assign op_data = read_op ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
    assign element_last_op = element == 3'd0 || element == 3'd5 || second_op;
    assign address_last = descending ? bist_addr == 9'd0 : bist_addr == LAST_ADDRESS;

    // request handshake
    assign start = request && !request_seen && state == IDLE;

    always_ff @(posedge clk or negedge rst_n) begin
        // a request still standing when the core reset ends is not taken, since tck may have stopped during the reset
        if (!rst_n) begin
            request_seen <= 1'b1;
            refused <= 1'b0;
        end else if (!request) begin
            request_seen <= 1'b0;
        end else if (start) begin
            request_seen <= 1'b1;
            refused <= rx_enable;
        end
    end

    // ack once the request has been served or refused
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else begin
            ack <= request && request_seen && state == IDLE;
        end
    end

    // sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= '0;
            element <= '0;
            second_op <= 1'b0;
            aborting <= 1'b0;
            bist_active <= 1'b0;
            bist_en <= 1'b0;
            bist_group <= 1'b0;
            bist_addr <= '0;
            busy <= 1'b0;
            done <= 1'b0;
            bist_clear <= 1'b0;
            bist_end <= 1'b0;
        end else begin
            bist_clear <= 1'b0;
            bist_end <= 1'b0;
            wait_count <= wait_count + 2'd1;

            case (state)
                IDLE: begin
                    if (start && !rx_enable) begin
                        state <= GUARD_ON;
                        wait_count <= '0;
                        bist_active <= 1'b1;
                        bist_group <= 1'b0;
                        busy <= 1'b1;
                        done <= 1'b0;
                        aborting <= 1'b0;
                        bist_clear <= 1'b1;
                    end
                end

                GUARD_ON: begin
                    if (wait_count == 2'd1) begin
                        state <= ENABLE_ON;
                        wait_count <= '0;
                        bist_en <= 1'b1;
                    end
                end

                ENABLE_ON: begin
                    if (wait_count == 2'd1) begin
                        state <= MARCH;
                        element <= '0;
                        second_op <= 1'b0;
                        bist_addr <= '0;
                    end
                end

                MARCH: begin
                    if (!request) begin
                        state <= DRAIN;
                        wait_count <= '0;
                        aborting <= 1'b1;
                    end else if (!element_last_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        if (!address_last) begin
                            bist_addr <= descending ? bist_addr - 9'd1 : bist_addr + 9'd1;
                        end else if (element == 3'd5) begin
                            state <= DRAIN;
                            wait_count <= '0;
                        end else begin
                            element <= element + 3'd1;
                            bist_addr <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : 9'd0;
                        end
                    end
                end

                DRAIN: begin
                    if (wait_count == 2'd3) begin
                        state <= ENABLE_OFF;
                        wait_count <= '0;
                        bist_en <= 1'b0;
                    end
                end

                ENABLE_OFF: begin
                    if (wait_count == 2'd1) begin
                        if (bist_group == 1'b0 && !aborting) begin
                            state <= GUARD_ON;
                            wait_count <= '0;
                            bist_group <= 1'b1;
                        end else begin
                            state <= GUARD_OFF;
                            wait_count <= '0;
                        end
                    end
                end

                default: begin
                    if (wait_count == 2'd1) begin
                        state <= IDLE;
                        bist_active <= 1'b0;
                        busy <= 1'b0;
                        done <= !aborting;
                        bist_end <= 1'b1;
                    end
                end
            endcase
        end
    end

    // operation outputs, low outside the march
    assign bist_men = state == MARCH;
    assign bist_wen = state == MARCH && !read_op;
    assign bist_ren = state == MARCH && read_op;
    assign bist_data = op_data;
    assign bist_compare = state == MARCH && read_op;

endmodule
