module sram_sp #(
    parameter int WORDS = 512,
    parameter int BITS = 32,
    parameter int GROUP = 0
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    input  logic                     men,
    input  logic                     wen,
    input  logic                     ren,
    input  logic [$clog2(WORDS)-1:0] addr,
    input  logic [BITS-1:0]          din,
    output logic [BITS-1:0]          rdata,

    input  logic                     bist_active,
    input  logic                     bist_en,
    input  logic                     bist_group,
    input  logic                     bist_men,
    input  logic                     bist_wen,
    input  logic                     bist_ren,
    input  logic [8:0]               bist_addr,
    input  logic                     bist_data,
    input  logic                     bist_compare,
    input  logic                     bist_clear,
    output logic                     bist_fail
);

    localparam int ADDR_BITS = $clog2(WORDS);

    logic                 functional_enable;
    logic                 macro_men;
    logic                 macro_wen;
    logic                 macro_ren;
    logic [BITS-1:0]      macro_dout;

    logic                 selected;
    logic                 in_range;
    logic                 collar_en;
    logic                 collar_men;
    logic                 collar_wen;
    logic                 collar_ren;
    logic [ADDR_BITS-1:0] collar_addr;
    logic                 collar_data;
    logic [2:0]           compare_stage;
    logic [2:0]           expect_stage;
    logic [BITS-1:0]      mismatch;

    // functional enables
    assign functional_enable = !scan_en && !bist_active;
    assign macro_men = men && functional_enable;
    assign macro_wen = wen && functional_enable;
    assign macro_ren = ren && functional_enable;

    // bist operation registered beside the macro
    assign selected = bist_group == GROUP[0];
    assign in_range = int'(bist_addr) < WORDS;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collar_en <= 1'b0;
            collar_men <= 1'b0;
            collar_wen <= 1'b0;
            collar_ren <= 1'b0;
            collar_addr <= '0;
            collar_data <= 1'b0;
        end else begin
            collar_en <= bist_en && selected;
            collar_men <= bist_men && selected && in_range;
            collar_wen <= bist_wen;
            collar_ren <= bist_ren;
            collar_addr <= bist_addr[ADDR_BITS-1:0];
            collar_data <= bist_data;
        end
    end

    // macro
    if (WORDS == 512 && BITS == 32) begin : g_macro
        RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
            .A_CLK      (clk),
            .A_MEN      (macro_men),
            .A_WEN      (macro_wen),
            .A_REN      (macro_ren),
            .A_ADDR     (addr),
            .A_DIN      (din),
            .A_DLY      (1'b1),
            .A_DOUT     (macro_dout),
            .A_BM       ({BITS{1'b1}}),
            .A_BIST_CLK (clk),
            .A_BIST_EN  (collar_en),
            .A_BIST_MEN (collar_men),
            .A_BIST_WEN (collar_wen),
            .A_BIST_REN (collar_ren),
            .A_BIST_ADDR(collar_addr),
            .A_BIST_DIN ({BITS{collar_data}}),
            .A_BIST_BM  ({BITS{1'b1}})
        );
    end else if (WORDS == 512 && BITS == 16) begin : g_macro
        RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
            .A_CLK      (clk),
            .A_MEN      (macro_men),
            .A_WEN      (macro_wen),
            .A_REN      (macro_ren),
            .A_ADDR     (addr),
            .A_DIN      (din),
            .A_DLY      (1'b1),
            .A_DOUT     (macro_dout),
            .A_BM       ({BITS{1'b1}}),
            .A_BIST_CLK (clk),
            .A_BIST_EN  (collar_en),
            .A_BIST_MEN (collar_men),
            .A_BIST_WEN (collar_wen),
            .A_BIST_REN (collar_ren),
            .A_BIST_ADDR(collar_addr),
            .A_BIST_DIN ({BITS{collar_data}}),
            .A_BIST_BM  ({BITS{1'b1}})
        );
    end else begin : g_macro
        RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
            .A_CLK      (clk),
            .A_MEN      (macro_men),
            .A_WEN      (macro_wen),
            .A_REN      (macro_ren),
            .A_ADDR     (addr),
            .A_DIN      (din),
            .A_DLY      (1'b1),
            .A_DOUT     (macro_dout),
            .A_BM       ({BITS{1'b1}}),
            .A_BIST_CLK (clk),
            .A_BIST_EN  (collar_en),
            .A_BIST_MEN (collar_men),
            .A_BIST_WEN (collar_wen),
            .A_BIST_REN (collar_ren),
            .A_BIST_ADDR(collar_addr),
            .A_BIST_DIN ({BITS{collar_data}}),
            .A_BIST_BM  ({BITS{1'b1}})
        );
    end

    // capture register, no logic ahead of it: the macro holds its output between reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else begin
            rdata <= macro_dout;
        end
    end

    // compare three cycles after the operation, when the capture register holds the read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_stage <= '0;
            expect_stage <= '0;
        end else begin
            compare_stage <= {compare_stage[1:0], bist_compare && selected && in_range};
            expect_stage <= {expect_stage[1:0], bist_data};
        end
    end

    assign mismatch = rdata ^ {BITS{expect_stage[2]}};

`ifndef SYNTHESIS
    // macro datasheet rule around a change of A_BIST_EN, simulation only: the functional
    // enables stay off two cycles before and after it, and A_BIST_MEN is low beside it
    logic [1:0] active_before;
    logic       enable_before;
    logic       bist_men_before;
    logic [1:0] hold_after;

    always @(posedge clk) begin
        active_before <= {active_before[0], bist_active};
        enable_before <= collar_en;
        bist_men_before <= collar_men;
        hold_after <= {hold_after[0], collar_en != enable_before};
    end

    always @(posedge clk) begin
        if (rst_n && collar_en != enable_before) begin
            assert (bist_active && active_before == 2'b11)
            else $error("%m: A_BIST_EN changed less than two cycles after the functional enables stopped");
            assert (!collar_men && !bist_men_before)
            else $error("%m: A_BIST_MEN high beside a change of A_BIST_EN");
        end
        if (rst_n && |hold_after) begin
            assert (bist_active)
            else $error("%m: functional enables released less than two cycles after A_BIST_EN changed");
        end
    end
`endif

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (compare_stage[2] && |mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
