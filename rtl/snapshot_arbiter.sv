module snapshot_arbiter (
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

    // one access a cycle: canceller write, sample write, canceller read, broadcast fetch
    assign sample_grant = sample_write && !cancel_write;
    assign cancel_read_grant = cancel_read && !cancel_write && !sample_write;
    assign fetch_grant = fetch_read && !cancel_write && !sample_write && !cancel_read;

    assign men = cancel_write || sample_write || cancel_read || fetch_read;
    assign wen = cancel_write || sample_write;
    assign ren = cancel_read_grant || fetch_grant;

    always_comb begin
        if (cancel_write) begin
            addr = cancel_write_word;
        end else if (sample_write) begin
            addr = sample_word;
        end else if (cancel_read) begin
            addr = cancel_read_word;
        end else begin
            addr = fetch_word;
        end
    end

    assign din = cancel_write ? cancel_write_data : sample_data;

endmodule
