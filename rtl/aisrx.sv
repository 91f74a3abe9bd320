module aisrx #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    input  logic [15:0] smp_i,
    input  logic [15:0] smp_q,

    input  logic        s_axi_aclk,
    input  logic        s_axi_aresetn,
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

    input  logic        jtag_tck,
    input  logic        jtag_trst_n,
    input  logic        jtag_tms,
    input  logic        jtag_tdi,
    output logic        jtag_tdo,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // resets, and the timed copies that the crossing registers take
    logic core_rst_n;
    logic core_timed_rst_n;
    logic axi_rst_n;
    logic axi_timed_rst_n;

    reset_sync u_core_reset (
        .clk        (clk),
        .rst_n_in   (rst_n),
        .scan_mode  (scan_mode),
        .rst_n_out  (core_rst_n),
        .rst_n_timed(core_timed_rst_n)
    );

    reset_sync u_axi_reset (
        .clk        (s_axi_aclk),
        .rst_n_in   (s_axi_aresetn),
        .scan_mode  (scan_mode),
        .rst_n_out  (axi_rst_n),
        .rst_n_timed(axi_timed_rst_n)
    );

    // sample input registers
    logic        sample_valid;
    logic [15:0] sample_i;
    logic [15:0] sample_q;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sample_valid <= 1'b0;
            sample_i <= '0;
            sample_q <= '0;
        end else begin
            sample_valid <= smp_valid;
            sample_i <= smp_i;
            sample_q <= smp_q;
        end
    end

    // configuration and status
    logic                cfg_enable;
    logic                cfg_force_rounds;
    logic [31:0]         cfg_slot_ref;
    logic                cfg_slot_ref_write;
    logic [10:0]         cfg_window_phase;
    logic [6:0]          cfg_hyp_count;
    logic [2:0]          cfg_phase_log2;
    logic [3:0]          cfg_rounds;
    logic [15:0]         cfg_dopp_start;
    logic [15:0]         cfg_dopp_step;
    logic                searching;
    logic                slot_valid;
    logic                window_done;
    logic                window_skipped;
    logic [10:0]         lost_a;
    logic [10:0]         lost_b;
    logic [31:0]         slot_cycles;

    // axi request path
    logic                core_ready;
    logic                irq_pending;
    logic                axi_req;
    logic                axi_req_write;
    logic [9:0]          axi_req_address;
    logic [31:0]         axi_req_wdata;
    logic [3:0]          axi_req_wstrb;
    logic                axi_ack;
    logic [31:0]         axi_ack_rdata;

    // message fifo
    logic                fifo_push;
    logic [31:0]         fifo_wdata;
    logic [9:0]          fifo_space;
    logic                fifo_pop;
    logic [31:0]         fifo_head;
    logic                fifo_head_valid;
    logic                fifo_clear;
    logic [9:0]          fifo_threshold;
    logic [9:0]          fifo_level;
    logic                fifo_empty;
    logic                fifo_full;
    logic                fifo_threshold_reached;
    logic                fifo_overflow;
    logic                msg_drop;

    // channelizer and snapshot
    logic                chz_valid;
    logic                chz_channel;
    logic [31:0]         chz_data;
    logic [31:0]         wr_count;
    logic [31:0]         safe_index;
    logic                spare_req;
    logic                spare_we;
    logic [7:0]          spare_addr;
    logic [31:0]         spare_wdata;
    logic                spare_gnt;
    logic                spare_rvalid;
    logic [31:0]         spare_rdata;

    // broadcast and passes
    logic                bc_start;
    logic                bc_channel;
    logic [31:0]         bc_first;
    logic [10:0]         bc_count;
    logic                bc_valid;
    logic [31:0]         bc_data;
    logic [10:0]         bc_index;
    logic                bc_last;
    logic                bc_busy;
    logic                pass_start;
    logic                pass_channel;
    logic [31:0]         pass_first;
    logic [6:0]          pass_hyp_base;
    logic [LANES-1:0]    pass_lanes_active;
    logic [LANES*16-1:0] lane_freq;
    logic [LANES*16-1:0] lane_phase;
    logic                round_start;
    logic [2:0]          round_index;

    // lanes
    logic [LANES-1:0]    sym_valid;
    logic [LANES*9-1:0]  sym_index;
    logic [LANES*4-1:0]  sym_dec;
    logic [LANES-1:0]    lane_pass_done;
    logic [LANES*2-1:0]  end_state;

    // post-processor and canceller
    logic                pp_busy;
    logic                pp_pass_done;
    logic [7:0]          pp_new_count;
    logic                rec_wr_valid;
    logic                rec_wr_ready;
    logic                rec_wr_channel;
    logic [31:0]         rec_wr_data;
    logic [1:0]          rec_full;
    logic [3:0]          rec_count_a;
    logic [3:0]          rec_count_b;
    logic                rec_rd_req;
    logic                rec_rd_channel;
    logic [2:0]          rec_rd_slot;
    logic [3:0]          rec_rd_word;
    logic                rec_rd_gnt;
    logic                rec_rd_valid;
    logic [31:0]         rec_rd_data;
    logic                rec_clear;
    logic                rec_clear_channel;
    logic                cx_start;
    logic                cx_channel;
    logic                cx_done;
    logic                cx_busy;
    logic                cx_rd_req;
    logic                cx_rd_channel;
    logic [31:0]         cx_rd_index;
    logic                cx_rd_subtract;
    logic [35:0]         cx_rd_model;
    logic                cx_rd_gnt;
    logic                cx_rd_valid;
    logic [31:0]         cx_rd_data;

    // memory ports, in macro order: snapshot a0..a3, b0..b3, fifo, survivor 0 and 1, delay line
    localparam int MACROS = 12;
    localparam int DLINE = 11;

    logic [MACROS-1:0]   mem_men;
    logic [MACROS-1:0]   mem_wen;
    logic [MACROS-1:0]   mem_ren;
    logic [8:0]          mem_addr [MACROS];
    logic [31:0]         mem_din [MACROS];
    logic [31:0]         mem_rdata [MACROS];
    logic [15:0]         survivor_rdata [2];

    // mbist bus
    logic                bist_active;
    logic                bist_en;
    logic                bist_group;
    logic                bist_men;
    logic                bist_wen;
    logic                bist_ren;
    logic [8:0]          bist_addr;
    logic                bist_data;
    logic                bist_compare;
    logic                bist_clear;
    logic                bist_end;
    logic [MACROS-1:0]   bist_fail;
    logic                mbist_busy;
    logic                mbist_done;
    logic                mbist_refused;
    logic                mbist_ack;
    logic                tap_request;
    logic                mbist_request;

    // axi slave on the axi clock
    axi_slave u_axi_slave (
        .clk          (s_axi_aclk),
        .rst_n        (axi_rst_n),
        .rst_n_timed  (axi_timed_rst_n),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr (s_axi_awaddr),
        .s_axi_wvalid (s_axi_wvalid),
        .s_axi_wready (s_axi_wready),
        .s_axi_wdata  (s_axi_wdata),
        .s_axi_wstrb  (s_axi_wstrb),
        .s_axi_bvalid (s_axi_bvalid),
        .s_axi_bready (s_axi_bready),
        .s_axi_bresp  (s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr (s_axi_araddr),
        .s_axi_rvalid (s_axi_rvalid),
        .s_axi_rready (s_axi_rready),
        .s_axi_rdata  (s_axi_rdata),
        .s_axi_rresp  (s_axi_rresp),
        .irq          (irq),
        .core_ready   (core_ready),
        .irq_pending  (irq_pending),
        .req          (axi_req),
        .req_write    (axi_req_write),
        .req_address  (axi_req_address),
        .req_wdata    (axi_req_wdata),
        .req_wstrb    (axi_req_wstrb),
        .ack          (axi_ack),
        .ack_rdata    (axi_ack_rdata)
    );

    // registers
    regs #(
        .LANES(LANES)
    ) u_regs (
        .clk                   (clk),
        .rst_n                 (core_timed_rst_n),
        .req                   (axi_req),
        .req_write             (axi_req_write),
        .req_address           (axi_req_address),
        .req_wdata             (axi_req_wdata),
        .req_wstrb             (axi_req_wstrb),
        .ack                   (axi_ack),
        .ack_rdata             (axi_ack_rdata),
        .core_ready            (core_ready),
        .irq_pending           (irq_pending),
        .cfg_enable            (cfg_enable),
        .cfg_force_rounds      (cfg_force_rounds),
        .cfg_slot_ref          (cfg_slot_ref),
        .cfg_slot_ref_write    (cfg_slot_ref_write),
        .cfg_window_phase      (cfg_window_phase),
        .cfg_hyp_count         (cfg_hyp_count),
        .cfg_phase_log2        (cfg_phase_log2),
        .cfg_rounds            (cfg_rounds),
        .cfg_dopp_start        (cfg_dopp_start),
        .cfg_dopp_step         (cfg_dopp_step),
        .searching             (searching),
        .slot_valid            (slot_valid),
        .window_done           (window_done),
        .window_skipped        (window_skipped),
        .lost_a                (lost_a),
        .lost_b                (lost_b),
        .slot_cycles           (slot_cycles),
        .wr_count              (wr_count),
        .bist_active           (bist_active),
        .msg_dropped           (msg_drop),
        .fifo_clear            (fifo_clear),
        .fifo_pop              (fifo_pop),
        .fifo_threshold        (fifo_threshold),
        .fifo_head             (fifo_head),
        .fifo_head_valid       (fifo_head_valid),
        .fifo_level            (fifo_level),
        .fifo_empty            (fifo_empty),
        .fifo_full             (fifo_full),
        .fifo_threshold_reached(fifo_threshold_reached),
        .fifo_overflow         (fifo_overflow)
    );

    // message fifo
    msg_fifo u_msg_fifo (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .fifo_push             (fifo_push),
        .fifo_wdata            (fifo_wdata),
        .fifo_space            (fifo_space),
        .fifo_pop              (fifo_pop),
        .fifo_head             (fifo_head),
        .fifo_head_valid       (fifo_head_valid),
        .fifo_clear            (fifo_clear),
        .bist_end              (bist_end),
        .fifo_threshold        (fifo_threshold),
        .fifo_level            (fifo_level),
        .fifo_empty            (fifo_empty),
        .fifo_full             (fifo_full),
        .fifo_threshold_reached(fifo_threshold_reached),
        .fifo_overflow         (fifo_overflow),
        .fifo_men              (mem_men[8]),
        .fifo_wen              (mem_wen[8]),
        .fifo_ren              (mem_ren[8]),
        .fifo_addr             (mem_addr[8]),
        .fifo_din              (mem_din[8]),
        .fifo_rdata            (mem_rdata[8])
    );

    // channelizer
    logic [7:0] dline_addr;

    channelizer u_channelizer (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .rx_enable   (cfg_enable && !bist_active),
        .smp_valid   (sample_valid),
        .smp_i       (sample_i),
        .smp_q       (sample_q),
        .chz_valid   (chz_valid),
        .chz_channel (chz_channel),
        .chz_data    (chz_data),
        .dline_men   (mem_men[DLINE]),
        .dline_wen   (mem_wen[DLINE]),
        .dline_ren   (mem_ren[DLINE]),
        .dline_addr  (dline_addr),
        .dline_din   (mem_din[DLINE]),
        .dline_rdata (mem_rdata[DLINE]),
        .spare_req   (spare_req),
        .spare_we    (spare_we),
        .spare_addr  (spare_addr),
        .spare_wdata (spare_wdata),
        .spare_gnt   (spare_gnt),
        .spare_rvalid(spare_rvalid),
        .spare_rdata (spare_rdata)
    );

    assign mem_addr[DLINE] = {1'b0, dline_addr};

    // snapshot rings
    snapshot u_snapshot (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .chz_valid    (chz_valid),
        .chz_channel  (chz_channel),
        .chz_data     (chz_data),
        .wr_count     (wr_count),
        .safe_index   (safe_index),
        .bc_start     (bc_start),
        .bc_channel   (bc_channel),
        .bc_first     (bc_first),
        .bc_count     (bc_count),
        .bc_valid     (bc_valid),
        .bc_data      (bc_data),
        .bc_index     (bc_index),
        .bc_last      (bc_last),
        .bc_busy      (bc_busy),
        .cx_rd_req    (cx_rd_req),
        .cx_rd_channel(cx_rd_channel),
        .cx_rd_index   (cx_rd_index),
        .cx_rd_subtract(cx_rd_subtract),
        .cx_rd_model   (cx_rd_model),
        .cx_rd_gnt     (cx_rd_gnt),
        .cx_rd_valid   (cx_rd_valid),
        .cx_rd_data    (cx_rd_data),
        .snap_a0_men  (mem_men[0]),
        .snap_a0_wen  (mem_wen[0]),
        .snap_a0_ren  (mem_ren[0]),
        .snap_a0_addr (mem_addr[0]),
        .snap_a0_din  (mem_din[0]),
        .snap_a0_rdata(mem_rdata[0]),
        .snap_a1_men  (mem_men[1]),
        .snap_a1_wen  (mem_wen[1]),
        .snap_a1_ren  (mem_ren[1]),
        .snap_a1_addr (mem_addr[1]),
        .snap_a1_din  (mem_din[1]),
        .snap_a1_rdata(mem_rdata[1]),
        .snap_a2_men  (mem_men[2]),
        .snap_a2_wen  (mem_wen[2]),
        .snap_a2_ren  (mem_ren[2]),
        .snap_a2_addr (mem_addr[2]),
        .snap_a2_din  (mem_din[2]),
        .snap_a2_rdata(mem_rdata[2]),
        .snap_a3_men  (mem_men[3]),
        .snap_a3_wen  (mem_wen[3]),
        .snap_a3_ren  (mem_ren[3]),
        .snap_a3_addr (mem_addr[3]),
        .snap_a3_din  (mem_din[3]),
        .snap_a3_rdata(mem_rdata[3]),
        .snap_b0_men  (mem_men[4]),
        .snap_b0_wen  (mem_wen[4]),
        .snap_b0_ren  (mem_ren[4]),
        .snap_b0_addr (mem_addr[4]),
        .snap_b0_din  (mem_din[4]),
        .snap_b0_rdata(mem_rdata[4]),
        .snap_b1_men  (mem_men[5]),
        .snap_b1_wen  (mem_wen[5]),
        .snap_b1_ren  (mem_ren[5]),
        .snap_b1_addr (mem_addr[5]),
        .snap_b1_din  (mem_din[5]),
        .snap_b1_rdata(mem_rdata[5]),
        .snap_b2_men  (mem_men[6]),
        .snap_b2_wen  (mem_wen[6]),
        .snap_b2_ren  (mem_ren[6]),
        .snap_b2_addr (mem_addr[6]),
        .snap_b2_din  (mem_din[6]),
        .snap_b2_rdata(mem_rdata[6]),
        .snap_b3_men  (mem_men[7]),
        .snap_b3_wen  (mem_wen[7]),
        .snap_b3_ren  (mem_ren[7]),
        .snap_b3_addr (mem_addr[7]),
        .snap_b3_din  (mem_din[7]),
        .snap_b3_rdata(mem_rdata[7])
    );

    // scheduler
    scheduler #(
        .LANES(LANES)
    ) u_scheduler (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .cfg_enable        (cfg_enable),
        .cfg_force_rounds  (cfg_force_rounds),
        .cfg_slot_ref      (cfg_slot_ref),
        .cfg_slot_ref_write(cfg_slot_ref_write),
        .cfg_window_phase  (cfg_window_phase),
        .cfg_hyp_count     (cfg_hyp_count),
        .cfg_phase_log2    (cfg_phase_log2),
        .cfg_rounds        (cfg_rounds),
        .cfg_dopp_start    (cfg_dopp_start),
        .cfg_dopp_step     (cfg_dopp_step),
        .bist_active       (bist_active),
        .bist_end          (bist_end),
        .wr_count          (wr_count),
        .bc_start          (bc_start),
        .bc_channel        (bc_channel),
        .bc_first          (bc_first),
        .bc_count          (bc_count),
        .pass_start        (pass_start),
        .pass_channel      (pass_channel),
        .pass_first        (pass_first),
        .pass_hyp_base     (pass_hyp_base),
        .pass_lanes_active (pass_lanes_active),
        .lane_freq         (lane_freq),
        .lane_phase        (lane_phase),
        .round_start       (round_start),
        .round_index       (round_index),
        .lane_pass_done    (lane_pass_done[0]),
        .pp_busy           (pp_busy),
        .pp_pass_done      (pp_pass_done),
        .pp_new_count      (pp_new_count),
        .cx_start          (cx_start),
        .cx_channel        (cx_channel),
        .cx_done           (cx_done),
        .cx_busy           (cx_busy),
        .searching         (searching),
        .slot_valid        (slot_valid),
        .window_done       (window_done),
        .window_skipped    (window_skipped),
        .lost_a            (lost_a),
        .lost_b            (lost_b),
        .slot_cycles       (slot_cycles)
    );

    // hypothesis lanes
    for (genvar index = 0; index < LANES; index++) begin : g_lane
        lane u_lane (
            .clk        (clk),
            .rst_n      (core_rst_n),
            .scan_en    (scan_en),
            .pass_start (pass_start),
            .lane_active(pass_lanes_active[index]),
            .hyp_freq   (lane_freq[index*16 +: 16]),
            .hyp_phase  (lane_phase[index*16 +: 16]),
            .bc_valid   (bc_valid),
            .bc_data    (bc_data),
            .bc_last    (bc_last),
            .sym_valid  (sym_valid[index]),
            .sym_index  (sym_index[index*9 +: 9]),
            .sym_dec    (sym_dec[index*4 +: 4]),
            .pass_done  (lane_pass_done[index]),
            .end_state  (end_state[index*2 +: 2])
        );
    end

    // post-processor
    logic [15:0] surv0_din;
    logic [15:0] surv1_din;

    postproc #(
        .LANES(LANES)
    ) u_postproc (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .sym_valid        (sym_valid),
        .sym_index        (sym_index),
        .sym_dec          (sym_dec),
        .pass_done        (lane_pass_done),
        .end_state        (end_state),
        .pass_start       (pass_start),
        .pass_channel     (pass_channel),
        .pass_first       (pass_first),
        .pass_hyp_base    (pass_hyp_base),
        .pass_lanes_active(pass_lanes_active),
        .lane_freq        (lane_freq),
        .lane_phase       (lane_phase),
        .round_start      (round_start),
        .round_index      (round_index),
        .pp_busy          (pp_busy),
        .pp_pass_done     (pp_pass_done),
        .pp_new_count     (pp_new_count),
        .fifo_push        (fifo_push),
        .fifo_wdata       (fifo_wdata),
        .fifo_space       (fifo_space),
        .msg_drop         (msg_drop),
        .rec_wr_valid     (rec_wr_valid),
        .rec_wr_ready     (rec_wr_ready),
        .rec_wr_channel   (rec_wr_channel),
        .rec_wr_data      (rec_wr_data),
        .rec_free         (~rec_full),
        .surv0_men        (mem_men[9]),
        .surv0_wen        (mem_wen[9]),
        .surv0_ren        (mem_ren[9]),
        .surv0_addr       (mem_addr[9]),
        .surv0_din        (surv0_din),
        .surv0_rdata      (mem_rdata[9][15:0]),
        .surv1_men        (mem_men[10]),
        .surv1_wen        (mem_wen[10]),
        .surv1_ren        (mem_ren[10]),
        .surv1_addr       (mem_addr[10]),
        .surv1_din        (surv1_din),
        .surv1_rdata      (mem_rdata[10][15:0])
    );

    assign mem_din[9] = {16'd0, surv0_din};
    assign mem_din[10] = {16'd0, surv1_din};

    // burst records in the delay line's spare words
    record_store u_record_store (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .rec_wr_channel   (rec_wr_channel),
        .rec_wr_valid     (rec_wr_valid),
        .rec_wr_data      (rec_wr_data),
        .rec_wr_ready     (rec_wr_ready),
        .rec_full         (rec_full),
        .rec_count_a      (rec_count_a),
        .rec_count_b      (rec_count_b),
        .rec_rd_req       (rec_rd_req),
        .rec_rd_channel   (rec_rd_channel),
        .rec_rd_slot      (rec_rd_slot),
        .rec_rd_word      (rec_rd_word),
        .rec_rd_gnt       (rec_rd_gnt),
        .rec_rd_valid     (rec_rd_valid),
        .rec_rd_data      (rec_rd_data),
        .rec_clear        (rec_clear),
        .rec_clear_channel(rec_clear_channel),
        .searching        (searching),
        .spare_req        (spare_req),
        .spare_we         (spare_we),
        .spare_addr       (spare_addr),
        .spare_wdata      (spare_wdata),
        .spare_gnt        (spare_gnt),
        .spare_rvalid     (spare_rvalid),
        .spare_rdata      (spare_rdata)
    );

    // canceller
    canceller u_canceller (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .cx_start         (cx_start),
        .cx_channel       (cx_channel),
        .cx_done          (cx_done),
        .cx_busy          (cx_busy),
        .wr_count         (wr_count),
        .safe_index       (safe_index),
        .rec_count_a      (rec_count_a),
        .rec_count_b      (rec_count_b),
        .rec_rd_req       (rec_rd_req),
        .rec_rd_channel   (rec_rd_channel),
        .rec_rd_slot      (rec_rd_slot),
        .rec_rd_word      (rec_rd_word),
        .rec_rd_gnt       (rec_rd_gnt),
        .rec_rd_valid     (rec_rd_valid),
        .rec_rd_data      (rec_rd_data),
        .rec_clear        (rec_clear),
        .rec_clear_channel(rec_clear_channel),
        .cx_rd_req        (cx_rd_req),
        .cx_rd_channel    (cx_rd_channel),
        .cx_rd_index      (cx_rd_index),
        .cx_rd_subtract   (cx_rd_subtract),
        .cx_rd_model      (cx_rd_model),
        .cx_rd_gnt        (cx_rd_gnt),
        .cx_rd_valid      (cx_rd_valid),
        .cx_rd_data       (cx_rd_data)
    );

    // memories, one group of six at a time under bist
    sram_sp #(
        .WORDS(512),
        .BITS (32),
        .GROUP(0)
    ) u_snap_a0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .men         (mem_men[0]),
        .wen         (mem_wen[0]),
        .ren         (mem_ren[0]),
        .addr        (mem_addr[0]),
        .din         (mem_din[0]),
        .rdata       (mem_rdata[0]),
        .bist_active (bist_active),
        .bist_en     (bist_en),
        .bist_group  (bist_group),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[0])
    );

    sram_sp #(
        .WORDS(512),
        .BITS (32),
        .GROUP(0)
    ) u_snap_a1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .men         (mem_men[1]),
        .wen         (mem_wen[1]),
        .ren         (mem_ren[1]),
        .addr        (mem_addr[1]),
        .din         (mem_din[1]),
        .rdata       (mem_rdata[1]),
        .bist_active (bist_active),
        .bist_en     (bist_en),
        .bist_group  (bist_group),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[1])
    );

    sram_sp #(
        .WORDS(512),
        .BITS (32),
        .GROUP(0)
    ) u_snap_a2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .men         (mem_men[2]),
        .wen         (mem_wen[2]),
        .ren         (mem_ren[2]),
        .addr        (mem_addr[2]),
        .din         (mem_din[2]),
        .rdata       (mem_rdata[2]),
        .bist_active (bist_active),
        .bist_en     (bist_en),
        .bist_group  (bist_group),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[2])
    );

    sram_sp #(
        .WORDS(512),
        .BITS (32),
        .GROUP(0)
    ) u_snap_a3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .men         (mem_men[3]),
        .wen         (mem_wen[3]),
        .ren         (mem_ren[3]),
        .addr        (mem_addr[3]),
        .din         (mem_din[3]),
        .rdata       (mem_rdata[3]),
        .bist_active (bist_active),
        .bist_en     (bist_en),
        .bist_group  (bist_group),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[3])
    );

    sram_sp #(
        .WORDS(512),
        .BITS (32),
        .GROUP(0)
    ) u_snap_b0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .men         (mem_men[4]),
        .wen         (mem_wen[4]),
        .ren         (mem_ren[4]),
        .addr        (mem_addr[4]),
        .din         (mem_din[4]),
        .rdata       (mem_rdata[4]),
        .bist_active (bist_active),
        .bist_en     (bist_en),
        .bist_group  (bist_group),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[4])
    );

    sram_sp #(
        .WORDS(512),
        .BITS (32),
        .GROUP(0)
    ) u_snap_b1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .men         (mem_men[5]),
        .wen         (mem_wen[5]),
        .ren         (mem_ren[5]),
        .addr        (mem_addr[5]),
        .din         (mem_din[5]),
        .rdata       (mem_rdata[5]),
        .bist_active (bist_active),
        .bist_en     (bist_en),
        .bist_group  (bist_group),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[5])
    );

    sram_sp #(
        .WORDS(512),
        .BITS (32),
        .GROUP(1)
    ) u_snap_b2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .men         (mem_men[6]),
        .wen         (mem_wen[6]),
        .ren         (mem_ren[6]),
        .addr        (mem_addr[6]),
        .din         (mem_din[6]),
        .rdata       (mem_rdata[6]),
        .bist_active (bist_active),
        .bist_en     (bist_en),
        .bist_group  (bist_group),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[6])
    );

    sram_sp #(
        .WORDS(512),
        .BITS (32),
        .GROUP(1)
    ) u_snap_b3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .men         (mem_men[7]),
        .wen         (mem_wen[7]),
        .ren         (mem_ren[7]),
        .addr        (mem_addr[7]),
        .din         (mem_din[7]),
        .rdata       (mem_rdata[7]),
        .bist_active (bist_active),
        .bist_en     (bist_en),
        .bist_group  (bist_group),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[7])
    );

    sram_sp #(
        .WORDS(512),
        .BITS (32),
        .GROUP(1)
    ) u_fifo_mem (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .men         (mem_men[8]),
        .wen         (mem_wen[8]),
        .ren         (mem_ren[8]),
        .addr        (mem_addr[8]),
        .din         (mem_din[8]),
        .rdata       (mem_rdata[8]),
        .bist_active (bist_active),
        .bist_en     (bist_en),
        .bist_group  (bist_group),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[8])
    );

    sram_sp #(
        .WORDS(512),
        .BITS (16),
        .GROUP(1)
    ) u_surv0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .men         (mem_men[9]),
        .wen         (mem_wen[9]),
        .ren         (mem_ren[9]),
        .addr        (mem_addr[9]),
        .din         (mem_din[9][15:0]),
        .rdata       (survivor_rdata[0]),
        .bist_active (bist_active),
        .bist_en     (bist_en),
        .bist_group  (bist_group),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[9])
    );

    sram_sp #(
        .WORDS(512),
        .BITS (16),
        .GROUP(1)
    ) u_surv1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .men         (mem_men[10]),
        .wen         (mem_wen[10]),
        .ren         (mem_ren[10]),
        .addr        (mem_addr[10]),
        .din         (mem_din[10][15:0]),
        .rdata       (survivor_rdata[1]),
        .bist_active (bist_active),
        .bist_en     (bist_en),
        .bist_group  (bist_group),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[10])
    );

    sram_sp #(
        .WORDS(256),
        .BITS (32),
        .GROUP(1)
    ) u_dline (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .men         (mem_men[DLINE]),
        .wen         (mem_wen[DLINE]),
        .ren         (mem_ren[DLINE]),
        .addr        (mem_addr[DLINE][7:0]),
        .din         (mem_din[DLINE]),
        .rdata       (mem_rdata[DLINE]),
        .bist_active (bist_active),
        .bist_en     (bist_en),
        .bist_group  (bist_group),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[DLINE])
    );

    assign mem_rdata[9] = {16'd0, survivor_rdata[0]};
    assign mem_rdata[10] = {16'd0, survivor_rdata[1]};

    // memory bist, accepted only while the receiver is idle
    sync_bit u_mbist_request_sync (
        .clk  (clk),
        .rst_n(core_rst_n),
        .d    (tap_request),
        .q    (mbist_request)
    );

    mbist u_mbist (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .request     (mbist_request),
        .rx_enable   (cfg_enable || searching),
        .bist_active (bist_active),
        .bist_en     (bist_en),
        .bist_group  (bist_group),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_compare(bist_compare),
        .bist_clear  (bist_clear),
        .bist_end    (bist_end),
        .busy        (mbist_busy),
        .done        (mbist_done),
        .refused     (mbist_refused),
        .ack         (mbist_ack)
    );

    // test access port
    tap u_tap (
        .tck          (jtag_tck),
        .trst_n       (jtag_trst_n),
        .tms          (jtag_tms),
        .tdi          (jtag_tdi),
        .tdo          (jtag_tdo),
        .core_rst_n   (core_rst_n),
        .mbist_request(tap_request),
        .mbist_ack    (mbist_ack),
        .mbist_busy   (mbist_busy),
        .mbist_done   (mbist_done),
        .mbist_refused(mbist_refused),
        .mbist_fail   (bist_fail)
    );

    // scan outputs, reconnected by the scan stitcher
    for (genvar chain = 0; chain < 8; chain++) begin : g_scan_out
        scan_out_gate u_scan_out_gate (
            .chain_end(1'b0),
            .scan_en  (scan_en),
            .scan_out (scan_out[chain])
        );
    end

endmodule
