module postproc #(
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
    input  logic [1:0]           rec_free,

    output logic                 surv0_men,
    output logic                 surv0_wen,
    output logic                 surv0_ren,
    output logic [8:0]           surv0_addr,
    output logic [15:0]          surv0_din,
    input  logic [15:0]          surv0_rdata,

    output logic                 surv1_men,
    output logic                 surv1_wen,
    output logic                 surv1_ren,
    output logic [8:0]           surv1_addr,
    output logic [15:0]          surv1_din,
    input  logic [15:0]          surv1_rdata
);

    // one survivor word holds four decision bits of every lane
    if (LANES < 1 || LANES > 4) begin : g_lanes_check
        $error("postproc packs at most four lanes into a survivor word");
    end

    logic                 fill_men;
    logic [8:0]           fill_addr;
    logic [15:0]          fill_din;
    logic                 fill_ending;
    logic                 fill_full;
    logic                 fill_take;
    logic [LANES-1:0]     filled_active;
    logic [8:0]           filled_last;
    logic [LANES-1:0]     filled_short;
    logic [LANES*2-1:0]   filled_end_state;

    logic                 trace_select;
    logic                 trace_men;
    logic                 trace_wen;
    logic [8:0]           trace_addr;
    logic [15:0]          trace_din;
    logic [15:0]          trace_rdata;

    logic                 mirror_valid;

    postproc_pack #(
        .LANES(LANES)
    ) u_pack (
        .clk              (clk),
        .rst_n            (rst_n),
        .sym_valid        (sym_valid),
        .sym_index        (sym_index),
        .sym_dec          (sym_dec),
        .pass_done        (pass_done),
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
        .mirror_valid     (mirror_valid),
        .mirror_addr      (trace_addr),
        .mirror_data      (trace_din),
        .fill_men         (fill_men),
        .fill_addr        (fill_addr),
        .fill_din         (fill_din),
        .fill_take        (fill_take),
        .fill_ending      (fill_ending),
        .fill_full        (fill_full),
        .filled_active    (filled_active),
        .filled_last      (filled_last),
        .filled_short     (filled_short),
        .filled_end_state (filled_end_state)
    );

    postproc_trace #(
        .LANES(LANES)
    ) u_trace (
        .clk             (clk),
        .rst_n           (rst_n),
        .fill_full       (fill_full),
        .fill_ending     (fill_ending),
        .fill_take       (fill_take),
        .filled_active   (filled_active),
        .filled_last     (filled_last),
        .filled_short    (filled_short),
        .filled_end_state(filled_end_state),
        .trace_select    (trace_select),
        .trace_men       (trace_men),
        .trace_wen       (trace_wen),
        .trace_addr      (trace_addr),
        .trace_din       (trace_din),
        .trace_rdata     (trace_rdata),
        .mirror_valid    (mirror_valid),
        .pp_busy         (pp_busy),
        .pp_pass_done    (pp_pass_done),
        .pp_new_count    (pp_new_count),
        .fifo_push       (fifo_push),
        .fifo_wdata      (fifo_wdata),
        .fifo_space      (fifo_space),
        .msg_drop        (msg_drop),
        .rec_wr_valid    (rec_wr_valid),
        .rec_wr_ready    (rec_wr_ready),
        .rec_wr_channel  (rec_wr_channel),
        .rec_wr_data     (rec_wr_data),
        .rec_free        (rec_free)
    );

    // the traced buffer goes to the trace side, the other one to the lanes;
    // the lane side only writes
    assign surv0_men = trace_select ? fill_men : trace_men;
    assign surv0_wen = trace_select ? fill_men : trace_wen;
    assign surv0_ren = trace_select ? 1'b0 : (trace_men & ~trace_wen);
    assign surv0_addr = trace_select ? fill_addr : trace_addr;
    assign surv0_din = trace_select ? fill_din : trace_din;

    assign surv1_men = trace_select ? trace_men : fill_men;
    assign surv1_wen = trace_select ? trace_wen : fill_men;
    assign surv1_ren = trace_select ? (trace_men & ~trace_wen) : 1'b0;
    assign surv1_addr = trace_select ? trace_addr : fill_addr;
    assign surv1_din = trace_select ? trace_din : fill_din;

    assign trace_rdata = trace_select ? surv1_rdata : surv0_rdata;

endmodule
