module tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,

    input  logic        core_rst_n,
    output logic        mbist_request,
    input  logic        mbist_ack,
    input  logic        mbist_busy,
    input  logic        mbist_done,
    input  logic        mbist_refused,
    input  logic [11:0] mbist_fail
);

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } state_t;

    localparam logic [3:0] IDCODE = 4'h1;
    localparam logic [3:0] MBIST_CTRL = 4'h8;
    localparam logic [3:0] MBIST_STATUS = 4'h9;
    localparam logic [3:0] BYPASS = 4'hF;
    localparam logic [31:0] IDCODE_VALUE = 32'h0A15_C001;

    state_t      state;
    logic [3:0]  instruction;
    logic [3:0]  ir_shift;
    logic [31:0] dr_shift;
    logic        core_running;
    logic        ack_sync;
    logic        busy_sync;
    logic        done_sync;
    logic        refused_sync;
    logic [11:0] fail_sample;
    logic [11:0] fail_held;
    logic [15:0] status_word;

    // synchronisers from the core clock
    sync_bit u_core_sync (
        .clk  (tck),
        .rst_n(trst_n),
        .d    (core_rst_n),
        .q    (core_running)
    );

    sync_bit u_ack_sync (
        .clk  (tck),
        .rst_n(trst_n),
        .d    (mbist_ack),
        .q    (ack_sync)
    );

    sync_bit u_busy_sync (
        .clk  (tck),
        .rst_n(trst_n),
        .d    (mbist_busy),
        .q    (busy_sync)
    );

    sync_bit u_done_sync (
        .clk  (tck),
        .rst_n(trst_n),
        .d    (mbist_done),
        .q    (done_sync)
    );

    sync_bit u_refused_sync (
        .clk  (tck),
        .rst_n(trst_n),
        .d    (mbist_refused),
        .q    (refused_sync)
    );

    // Fail bits pass two stages beside DONE's synchronizer and hold while done_sync is high. A core reset
    // clears DONE and the fail bits together, so bits taken any later could show DONE with none.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            fail_sample <= '0;
            fail_held <= '0;
        end else if (!done_sync) begin
            fail_sample <= mbist_fail;
            fail_held <= fail_sample;
        end
    end

    assign status_word = {done_sync ? fail_held : 12'h000, !core_running, refused_sync, busy_sync, done_sync};

    // state machine
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            case (state)
                TEST_LOGIC_RESET: begin
                    if (tms) begin
                        state <= TEST_LOGIC_RESET;
                    end else begin
                        state <= RUN_TEST_IDLE;
                    end
                end
                RUN_TEST_IDLE: begin
                    if (tms) begin
                        state <= SELECT_DR;
                    end else begin
                        state <= RUN_TEST_IDLE;
                    end
                end
                SELECT_DR: begin
                    if (tms) begin
                        state <= SELECT_IR;
                    end else begin
                        state <= CAPTURE_DR;
                    end
                end
                CAPTURE_DR: begin
                    if (tms) begin
                        state <= EXIT1_DR;
                    end else begin
                        state <= SHIFT_DR;
                    end
                end
                SHIFT_DR: begin
                    if (tms) begin
                        state <= EXIT1_DR;
                    end else begin
                        state <= SHIFT_DR;
                    end
                end
                EXIT1_DR: begin
                    if (tms) begin
                        state <= UPDATE_DR;
                    end else begin
                        state <= PAUSE_DR;
                    end
                end
                PAUSE_DR: begin
                    if (tms) begin
                        state <= EXIT2_DR;
                    end else begin
                        state <= PAUSE_DR;
                    end
                end
                EXIT2_DR: begin
                    if (tms) begin
                        state <= UPDATE_DR;
                    end else begin
                        state <= SHIFT_DR;
                    end
                end
                UPDATE_DR: begin
                    if (tms) begin
                        state <= SELECT_DR;
                    end else begin
                        state <= RUN_TEST_IDLE;
                    end
                end
                SELECT_IR: begin
                    if (tms) begin
                        state <= TEST_LOGIC_RESET;
                    end else begin
                        state <= CAPTURE_IR;
                    end
                end
                CAPTURE_IR: begin
                    if (tms) begin
                        state <= EXIT1_IR;
                    end else begin
                        state <= SHIFT_IR;
                    end
                end
                SHIFT_IR: begin
                    if (tms) begin
                        state <= EXIT1_IR;
                    end else begin
                        state <= SHIFT_IR;
                    end
                end
                EXIT1_IR: begin
                    if (tms) begin
                        state <= UPDATE_IR;
                    end else begin
                        state <= PAUSE_IR;
                    end
                end
                PAUSE_IR: begin
                    if (tms) begin
                        state <= EXIT2_IR;
                    end else begin
                        state <= PAUSE_IR;
                    end
                end
                EXIT2_IR: begin
                    if (tms) begin
                        state <= UPDATE_IR;
                    end else begin
                        state <= SHIFT_IR;
                    end
                end
                default: begin
                    if (tms) begin
                        state <= SELECT_DR;
                    end else begin
                        state <= RUN_TEST_IDLE;
                    end
                end
            endcase
        end
    end

    // instruction register
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= '0;
            instruction <= IDCODE;
        end else begin
            case (state)
                TEST_LOGIC_RESET: instruction <= IDCODE;
                CAPTURE_IR: ir_shift <= 4'b0001;
                SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
                UPDATE_IR: instruction <= ir_shift;
                default: ;
            endcase
        end
    end

    // data registers share one shift register, shifted in at the selected length
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE: dr_shift <= IDCODE_VALUE;
                MBIST_CTRL: dr_shift <= {31'd0, mbist_request};
                MBIST_STATUS: dr_shift <= {16'd0, status_word};
                BYPASS: dr_shift <= '0;
                default: dr_shift <= '0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
                MBIST_STATUS: dr_shift <= {16'd0, tdi, dr_shift[15:1]};
                default: dr_shift <= {31'd0, tdi};
            endcase
        end
    end

    // mbist request, cleared once served, by a core reset or by a tap reset
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            mbist_request <= 1'b0;
        end else if (state == TEST_LOGIC_RESET || !core_running) begin
            mbist_request <= 1'b0;
        end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
            mbist_request <= dr_shift[0];
        end else if (mbist_request && ack_sync) begin
            mbist_request <= 1'b0;
        end
    end

    // tdo changes on the falling edge
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_DR) begin
            tdo <= dr_shift[0];
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
