module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out,
    output logic rst_n_timed
);

    logic stage1;
    logic stage2;
    logic hold1;
    logic hold2;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // assertion as seen through two more flops
    always_ff @(posedge clk) begin
        hold1 <= stage2;
        hold2 <= hold1;
    end

    // the tester drives the reset pin directly in scan mode
    assign rst_n_out = scan_mode ? rst_n_in : stage2;

    // The timed reset falls two edges after stage2 and rises with it, so it changes only at an edge.
    // stage2 falls only while hold2 is high, which holds when the pin stays high four cycles between pulses.
    assign rst_n_timed = scan_mode ? rst_n_in : (stage2 | hold2);

endmodule
