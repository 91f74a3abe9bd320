module snapshot_arbiter (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cancel_write,
    input  logic [8:0]  cancel_write_word,
    input  logic [31:0] cancel_write_data,
    input  logic        sample_write,
    input  logic [8:0]  sample_word,
    input  logic [31:0] sample_data,
    input  logic        cancel_read,
    input  logic [8:0]  cancel_read_word,
    input  logic        fetch_read,
    input  logic [8:0]  fetch_word,

    output logic        sample_grant,
    output logic        cancel_read_grant,
    output logic        fetch_grant,

    output logic        men,
    output logic        wen,
    output logic        ren,
    output logic [8:0]  addr,
    output logic [31:0] din
);

    logic [8:0] word;

    // one access a cycle: canceller write, sample write, canceller read, broadcast fetch
    assign sample_grant = sample_write && !cancel_write;
    assign cancel_read_grant = cancel_read && !cancel_write && !sample_write;
    assign fetch_grant = fetch_read && !cancel_write && !sample_write && !cancel_read;

    always_comb begin
        if (cancel_write) begin
            word = cancel_write_word;
        end else if (sample_write) begin
            word = sample_word;
        end else if (cancel_read) begin
            word = cancel_read_word;
        end else begin
            word = fetch_word;
        end
    end

    // macro pins, registered beside the macro so that the access reaches it one cycle after the grant
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men <= 1'b0;
            wen <= 1'b0;
            ren <= 1'b0;
            addr <= '0;
            din <= '0;
        end else begin
            men <= cancel_write || sample_write || cancel_read || fetch_read;
            wen <= cancel_write || sample_write;
            ren <= cancel_read_grant || fetch_grant;
            addr <= word;
            if (cancel_write || sample_write) begin
                din <= cancel_write ? cancel_write_data : sample_data;
            end
        end
    end

endmodule
