module record_store (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        rec_wr_channel,
    input  logic        rec_wr_valid,
    input  logic [31:0] rec_wr_data,
    output logic        rec_wr_ready,
    output logic [1:0]  rec_full,
    output logic [3:0]  rec_count_a,
    output logic [3:0]  rec_count_b,

    input  logic        rec_rd_req,
    input  logic        rec_rd_channel,
    input  logic [2:0]  rec_rd_slot,
    input  logic [3:0]  rec_rd_word,
    output logic        rec_rd_gnt,
    output logic        rec_rd_valid,
    output logic [31:0] rec_rd_data,

    input  logic        rec_clear,
    input  logic        rec_clear_channel,
    input  logic        searching,

    output logic        spare_req,
    output logic        spare_we,
    output logic [7:0]  spare_addr,
    output logic [31:0] spare_wdata,
    input  logic        spare_gnt,
    input  logic        spare_rvalid,
    input  logic [31:0] spare_rdata
);

    localparam logic [7:0] FIRST_WORD = 8'd96;
    localparam int SLOTS = 8;
    localparam int WORDS = 10;

    logic [3:0]  count [2];
    logic        writing;
    logic        write_channel;
    logic [2:0]  write_slot;
    logic [3:0]  write_word;
    logic        write_drop;
    logic        write_accept;
    logic        read_accept;
    logic        operation_commit;
    logic        operation_channel;
    logic [3:0]  write_record;
    logic [3:0]  read_record;
    logic [7:0]  write_address;
    logic [7:0]  read_address;
    logic [3:0]  start_count;
    logic        start_pending;
    logic        record_start;
    logic [1:0]  clear;

    // record r occupies words 96 + 10 r to 105 + 10 r, r = 8 channel + slot
    assign write_record = {write_channel, write_slot};
    assign read_record = {rec_rd_channel, rec_rd_slot};
    assign write_address = FIRST_WORD + {write_record, 3'b000} + {3'b000, write_record, 1'b0} + {4'b0000, write_word};
    assign read_address = FIRST_WORD + {read_record, 3'b000} + {3'b000, read_record, 1'b0} + {4'b0000, rec_rd_word};

    // the write stream has priority over reads for the spare port
    assign rec_wr_ready = writing && !spare_req;
    assign write_accept = rec_wr_valid && rec_wr_ready;
    assign rec_rd_gnt = rec_rd_req && !spare_req && !(writing && rec_wr_valid);
    assign read_accept = rec_rd_gnt;

    assign rec_count_a = count[0];
    assign rec_count_b = count[1];
    assign rec_full[0] = count[0] == 4'(SLOTS);
    assign rec_full[1] = count[1] == 4'(SLOTS);
    assign rec_rd_valid = spare_rvalid;

    // a new record goes after one whose last word still waits for the port
    // a record starts with the first word offered while no record is open
    assign record_start = rec_wr_valid && !writing;
    assign start_pending = spare_req && operation_commit && (operation_channel == rec_wr_channel);
    assign start_count = count[rec_wr_channel] + 4'(start_pending);
    assign rec_rd_data = spare_rdata;

    // records live only while their window is searched
    assign clear[0] = (rec_clear && !rec_clear_channel) || !searching;
    assign clear[1] = (rec_clear && rec_clear_channel) || !searching;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing <= 1'b0;
            write_channel <= 1'b0;
            write_slot <= '0;
            write_word <= '0;
            write_drop <= 1'b0;
        end else begin
            if (record_start) begin
                writing <= 1'b1;
                write_channel <= rec_wr_channel;
                write_slot <= 3'(start_count);
                write_word <= '0;
                write_drop <= (start_count == 4'(SLOTS)) || clear[rec_wr_channel];
            end else begin
                if (write_accept) begin
                    write_word <= write_word + 4'd1;
                    if (write_word == 4'(WORDS - 1)) begin
                        writing <= 1'b0;
                    end
                end
                if (clear[write_channel]) begin
                    write_drop <= 1'b1;
                end
            end
        end
    end

    // one spare-port operation at a time
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_req <= 1'b0;
            spare_we <= 1'b0;
            spare_addr <= '0;
            spare_wdata <= '0;
            operation_commit <= 1'b0;
            operation_channel <= 1'b0;
        end else if (spare_req) begin
            if (spare_gnt) begin
                spare_req <= 1'b0;
            end
            if (clear[operation_channel]) begin
                operation_commit <= 1'b0;
            end
        end else if (write_accept && !write_drop && !clear[write_channel]) begin
            spare_req <= 1'b1;
            spare_we <= 1'b1;
            spare_addr <= write_address;
            spare_wdata <= rec_wr_data;
            operation_commit <= write_word == 4'(WORDS - 1);
            operation_channel <= write_channel;
        end else if (read_accept) begin
            spare_req <= 1'b1;
            spare_we <= 1'b0;
            spare_addr <= read_address;
            operation_commit <= 1'b0;
        end
    end

    // a record counts once its last word is in the macro
    for (genvar channel = 0; channel < 2; channel++) begin : g_count
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count[channel] <= '0;
            end else if (clear[channel]) begin
                count[channel] <= '0;
            end else if (spare_req && spare_gnt && operation_commit && (operation_channel == channel[0])) begin
                count[channel] <= count[channel] + 4'd1;
            end
        end
    end

endmodule
