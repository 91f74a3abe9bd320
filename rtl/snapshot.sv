module snapshot (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        chz_valid,
    input  logic        chz_channel,
    input  logic [31:0] chz_data,

    output logic [31:0] wr_count,
    output logic [31:0] safe_index,

    input  logic        bc_start,
    input  logic        bc_channel,
    input  logic [31:0] bc_first,
    input  logic [10:0] bc_count,
    output logic        bc_valid,
    output logic [31:0] bc_data,
    output logic [10:0] bc_index,
    output logic        bc_last,
    output logic        bc_busy,

    input  logic        cx_rd_req,
    input  logic        cx_rd_channel,
    input  logic [31:0] cx_rd_index,
    input  logic        cx_rd_subtract,
    input  logic [35:0] cx_rd_model,
    output logic        cx_rd_gnt,
    output logic        cx_rd_valid,
    output logic [31:0] cx_rd_data,

    output logic        snap_a0_men,
    output logic        snap_a0_wen,
    output logic        snap_a0_ren,
    output logic [8:0]  snap_a0_addr,
    output logic [31:0] snap_a0_din,
    input  logic [31:0] snap_a0_rdata,

    output logic        snap_a1_men,
    output logic        snap_a1_wen,
    output logic        snap_a1_ren,
    output logic [8:0]  snap_a1_addr,
    output logic [31:0] snap_a1_din,
    input  logic [31:0] snap_a1_rdata,

    output logic        snap_a2_men,
    output logic        snap_a2_wen,
    output logic        snap_a2_ren,
    output logic [8:0]  snap_a2_addr,
    output logic [31:0] snap_a2_din,
    input  logic [31:0] snap_a2_rdata,

    output logic        snap_a3_men,
    output logic        snap_a3_wen,
    output logic        snap_a3_ren,
    output logic [8:0]  snap_a3_addr,
    output logic [31:0] snap_a3_din,
    input  logic [31:0] snap_a3_rdata,

    output logic        snap_b0_men,
    output logic        snap_b0_wen,
    output logic        snap_b0_ren,
    output logic [8:0]  snap_b0_addr,
    output logic [31:0] snap_b0_din,
    input  logic [31:0] snap_b0_rdata,

    output logic        snap_b1_men,
    output logic        snap_b1_wen,
    output logic        snap_b1_ren,
    output logic [8:0]  snap_b1_addr,
    output logic [31:0] snap_b1_din,
    input  logic [31:0] snap_b1_rdata,

    output logic        snap_b2_men,
    output logic        snap_b2_wen,
    output logic        snap_b2_ren,
    output logic [8:0]  snap_b2_addr,
    output logic [31:0] snap_b2_din,
    input  logic [31:0] snap_b2_rdata,

    output logic        snap_b3_men,
    output logic        snap_b3_wen,
    output logic        snap_b3_ren,
    output logic [8:0]  snap_b3_addr,
    output logic [31:0] snap_b3_din,
    input  logic [31:0] snap_b3_rdata
);

    localparam int RING = 2048;

    // banks 0 to 3 hold channel A, 4 to 7 channel B
    logic             bank_men [8];
    logic             bank_wen [8];
    logic             bank_ren [8];
    logic [8:0]       bank_addr [8];
    logic [31:0]      bank_din [8];
    logic [7:0][31:0] bank_rdata;

    logic [7:0]       cancel_write_hit;
    logic [7:0]       sample_hit;
    logic [7:0]       cancel_read_hit;
    logic [7:0]       fetch_hit;
    logic [7:0]       sample_grant;
    logic [7:0]       cancel_read_grant;
    logic [7:0]       fetch_grant;

    // one buffered sample per channel
    logic             entry_full [2];
    logic [31:0]      entry_data [2];
    logic [1:0]       entry_written;
    logic [1:0]       written_flag;

    logic             fetch_read;
    logic             fetch_channel;
    logic [10:0]      fetch_index;
    logic             fetch_granted;

    // canceller reads, one-hot bank from the grant to the returned data
    logic             cancel_read;
    logic [7:0]       cancel_granted;
    logic [1:0]       cancel_return_valid;
    logic [7:0]       cancel_select [2];
    logic [31:0]      channel_data [2];

    // write-back of subtracting reads
    logic [2:0]       subtract_valid;
    logic [8:0]       subtract_word [3];
    logic [17:0]      model_real [8];
    logic [17:0]      model_imaginary [8];
    logic [18:0]      difference_real [8];
    logic [18:0]      difference_imaginary [8];
    logic [15:0]      result_real [8];
    logic [15:0]      result_imaginary [8];

    assign snap_a0_men = bank_men[0];
    assign snap_a0_wen = bank_wen[0];
    assign snap_a0_ren = bank_ren[0];
    assign snap_a0_addr = bank_addr[0];
    assign snap_a0_din = bank_din[0];
    assign bank_rdata[0] = snap_a0_rdata;

    assign snap_a1_men = bank_men[1];
    assign snap_a1_wen = bank_wen[1];
    assign snap_a1_ren = bank_ren[1];
    assign snap_a1_addr = bank_addr[1];
    assign snap_a1_din = bank_din[1];
    assign bank_rdata[1] = snap_a1_rdata;

    assign snap_a2_men = bank_men[2];
    assign snap_a2_wen = bank_wen[2];
    assign snap_a2_ren = bank_ren[2];
    assign snap_a2_addr = bank_addr[2];
    assign snap_a2_din = bank_din[2];
    assign bank_rdata[2] = snap_a2_rdata;

    assign snap_a3_men = bank_men[3];
    assign snap_a3_wen = bank_wen[3];
    assign snap_a3_ren = bank_ren[3];
    assign snap_a3_addr = bank_addr[3];
    assign snap_a3_din = bank_din[3];
    assign bank_rdata[3] = snap_a3_rdata;

    assign snap_b0_men = bank_men[4];
    assign snap_b0_wen = bank_wen[4];
    assign snap_b0_ren = bank_ren[4];
    assign snap_b0_addr = bank_addr[4];
    assign snap_b0_din = bank_din[4];
    assign bank_rdata[4] = snap_b0_rdata;

    assign snap_b1_men = bank_men[5];
    assign snap_b1_wen = bank_wen[5];
    assign snap_b1_ren = bank_ren[5];
    assign snap_b1_addr = bank_addr[5];
    assign snap_b1_din = bank_din[5];
    assign bank_rdata[5] = snap_b1_rdata;

    assign snap_b2_men = bank_men[6];
    assign snap_b2_wen = bank_wen[6];
    assign snap_b2_ren = bank_ren[6];
    assign snap_b2_addr = bank_addr[6];
    assign snap_b2_din = bank_din[6];
    assign bank_rdata[6] = snap_b2_rdata;

    assign snap_b3_men = bank_men[7];
    assign snap_b3_wen = bank_wen[7];
    assign snap_b3_ren = bank_ren[7];
    assign snap_b3_addr = bank_addr[7];
    assign snap_b3_din = bank_din[7];
    assign bank_rdata[7] = snap_b3_rdata;

    // bank arbiters, every request from a register
    assign cancel_read = cx_rd_req && !cx_rd_gnt;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        localparam logic CHANNEL = 1'(bank / 4);
        localparam logic [1:0] BANK = 2'(bank % 4);

        assign cancel_write_hit[bank] = subtract_valid[2] && cancel_select[1][bank];
        assign sample_hit[bank] = entry_full[CHANNEL] && (wr_count[1:0] == BANK);
        assign cancel_read_hit[bank] = cancel_read && (cx_rd_channel == CHANNEL) && (cx_rd_index[1:0] == BANK);
        assign fetch_hit[bank] = fetch_read && (fetch_channel == CHANNEL) && (fetch_index[1:0] == BANK);

        snapshot_arbiter u_arbiter (
            .clk              (clk),
            .rst_n            (rst_n),
            .cancel_write     (cancel_write_hit[bank]),
            .cancel_write_word(subtract_word[2]),
            .cancel_write_data({result_real[bank], result_imaginary[bank]}),
            .sample_write     (sample_hit[bank]),
            .sample_word      (wr_count[10:2]),
            .sample_data      (entry_data[CHANNEL]),
            .cancel_read      (cancel_read_hit[bank]),
            .cancel_read_word (cx_rd_index[10:2]),
            .fetch_read       (fetch_hit[bank]),
            .fetch_word       (fetch_index[10:2]),
            .sample_grant     (sample_grant[bank]),
            .cancel_read_grant(cancel_read_grant[bank]),
            .fetch_grant      (fetch_grant[bank]),
            .men              (bank_men[bank]),
            .wen              (bank_wen[bank]),
            .ren              (bank_ren[bank]),
            .addr             (bank_addr[bank]),
            .din              (bank_din[bank])
        );
    end

    // channelizer samples, both channels of one index counted together
    assign entry_written[0] = |sample_grant[3:0];
    assign entry_written[1] = |sample_grant[7:4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int channel = 0; channel < 2; channel++) begin
                entry_full[channel] <= 1'b0;
                entry_data[channel] <= '0;
            end
        end else begin
            for (int channel = 0; channel < 2; channel++) begin
                if (chz_valid && (chz_channel == channel[0])) begin
                    entry_full[channel] <= 1'b1;
                    entry_data[channel] <= chz_data;
                end else if (entry_written[channel]) begin
                    entry_full[channel] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_flag <= '0;
            wr_count <= '0;
            safe_index <= '0;
        end else begin
            // counted the cycle after both writes, to keep the count off the grant path
            if (&written_flag) begin
                written_flag <= '0;
                wr_count <= wr_count + 32'd1;
            end else begin
                written_flag <= written_flag | entry_written;
            end
            // the buffered or next index overwrites wr_count - RING, and indices arrive at least 200 cycles apart
            safe_index <= (wr_count >= 32'(RING - 1)) ? wr_count - 32'(RING - 1) : '0;
        end
    end

    // grants are registered, so a canceller read returns three cycles after its grant
    assign cx_rd_valid = cancel_return_valid[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cx_rd_gnt <= 1'b0;
            cancel_granted <= '0;
            cancel_return_valid <= '0;
            cancel_select[0] <= '0;
            cancel_select[1] <= '0;
            fetch_granted <= 1'b0;
        end else begin
            cx_rd_gnt <= |cancel_read_grant;
            cancel_granted <= cancel_read_grant;
            cancel_return_valid <= {cancel_return_valid[0], cx_rd_gnt};
            cancel_select[0] <= cancel_granted;
            cancel_select[1] <= cancel_select[0];
            fetch_granted <= (|fetch_grant) && !bc_start;
        end
    end

    // returned word, ored within each channel
    always_comb begin
        for (int channel = 0; channel < 2; channel++) begin
            channel_data[channel] = '0;
            for (int bank = 4 * channel; bank < 4 * channel + 4; bank++) begin
                channel_data[channel] = channel_data[channel] | (bank_rdata[bank] & {32{cancel_select[1][bank]}});
            end
        end
    end

    assign cx_rd_data = channel_data[0] | channel_data[1];

    // subtracting reads write back three cycles after the read, from the capture register of the bank
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            subtract_valid <= '0;
            for (int stage = 0; stage < 3; stage++) begin
                subtract_word[stage] <= '0;
            end
        end else begin
            subtract_valid <= {subtract_valid[1:0], (|cancel_read_grant) && cx_rd_subtract};
            subtract_word[0] <= cx_rd_index[10:2];
            subtract_word[1] <= subtract_word[0];
            subtract_word[2] <= subtract_word[1];
        end
    end

    // The canceller shows the model sample of the next write-back the cycle before it. Each bank keeps its own
    // copy, loaded only for a write-back to that bank, so that the model sample does not cross a channel's
    // banks on the way into the subtraction (worst setup class of runs signoff-11 and signoff-12: a channel's
    // one model register feeding four banks' subtractions).
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int bank = 0; bank < 8; bank++) begin
                model_real[bank] <= '0;
                model_imaginary[bank] <= '0;
            end
        end else begin
            for (int bank = 0; bank < 8; bank++) begin
                if (subtract_valid[1] && cancel_select[0][bank]) begin
                    model_real[bank] <= cx_rd_model[35:18];
                    model_imaginary[bank] <= cx_rd_model[17:0];
                end
            end
        end
    end

    // subtraction and saturation beside each bank
    // A write-back goes to the bank that was read, so each bank subtracts from its own capture register and the
    // read data never crosses between banks on the way back.
    for (genvar bank = 0; bank < 8; bank++) begin : g_subtract
        always_comb begin
            difference_real[bank] = 19'($signed(bank_rdata[bank][31:16])) - 19'($signed(model_real[bank]));
            difference_imaginary[bank] = 19'($signed(bank_rdata[bank][15:0])) - 19'($signed(model_imaginary[bank]));
            if ((&difference_real[bank][18:15]) || !(|difference_real[bank][18:15])) begin
                result_real[bank] = difference_real[bank][15:0];
            end else begin
                result_real[bank] = difference_real[bank][18] ? 16'h8000 : 16'h7fff;
            end
            if ((&difference_imaginary[bank][18:15]) || !(|difference_imaginary[bank][18:15])) begin
                result_imaginary[bank] = difference_imaginary[bank][15:0];
            end else begin
                result_imaginary[bank] = difference_imaginary[bank][18] ? 16'h8000 : 16'h7fff;
            end
        end
    end

    // lane broadcast
    snapshot_broadcast u_broadcast (
        .clk          (clk),
        .rst_n        (rst_n),
        .bc_start     (bc_start),
        .bc_channel   (bc_channel),
        .bc_first     (bc_first[10:0]),
        .bc_count     (bc_count),
        .fetch_read   (fetch_read),
        .fetch_channel(fetch_channel),
        .fetch_index  (fetch_index),
        .fetch_grant  (fetch_granted),
        .bank_rdata   (bank_rdata),
        .bc_valid     (bc_valid),
        .bc_data      (bc_data),
        .bc_index     (bc_index),
        .bc_last      (bc_last),
        .bc_busy      (bc_busy)
    );

`ifndef SYNTHESIS
    // checks of the ring contents and of the canceller timing, simulation only
    logic [31:0] fetch_absolute;
    logic [32:0] written [2];
    logic        history_valid [8];
    logic        history_channel [8];
    logic [31:0] history_index [8];
    logic        history_subtract [8];
    int          youngest;
    logic        write_valid;
    logic        write_channel;
    logic [31:0] write_index;
    logic [31:0] write_data;
    logic [31:0] check_word;
    logic [17:0] check_model_real;
    logic [17:0] check_model_imaginary;
    logic [15:0] check_real;
    logic [15:0] check_imaginary;
    logic [2:0]  read_bank;
    logic [2:0]  write_bank;
    logic        write_done;

    // expected write-back from the capture register and the model sample, apart from the datapath
    function automatic logic [15:0] saturated(input logic [15:0] sample, input logic [17:0] model);
        int difference;
        difference = int'($signed(sample)) - int'($signed(model));
        if (difference > 32767) begin
            return 16'h7fff;
        end else if (difference < -32768) begin
            return 16'h8000;
        end
        return 16'(difference);
    endfunction

    assign written[0] = 33'(wr_count) + 33'(written_flag[0]);
    assign written[1] = 33'(wr_count) + 33'(written_flag[1]);

    always @(posedge clk) begin
        if (bc_start) begin
            fetch_absolute <= bc_first;
        end else if (fetch_granted) begin
            fetch_absolute <= fetch_absolute + 32'd1;
        end
    end

    // a broadcast read, checked in the cycle that the macro takes it, must find its own sample in the word
    always @(posedge clk) begin
        if (rst_n && !bc_start && fetch_granted) begin
            assert (32'(written[fetch_channel] - 33'(fetch_absolute) - 33'd1) < 32'(RING))
            else $error("broadcast read of sample %0d on channel %0d, ring holds %0d to %0d", fetch_absolute, fetch_channel,
                        32'(written[fetch_channel] - 33'(RING)), 32'(written[fetch_channel] - 33'd1));
        end
    end

    // canceller reads by age, counted from the cycle that the macro takes them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int age = 0; age < 8; age++) begin
                history_valid[age] <= 1'b0;
            end
        end else begin
            history_valid[1] <= cx_rd_gnt;
            history_channel[1] <= cx_rd_channel;
            history_index[1] <= cx_rd_index;
            history_subtract[1] <= cx_rd_subtract;
            for (int age = 2; age < 8; age++) begin
                history_valid[age] <= history_valid[age-1];
                history_channel[age] <= history_channel[age-1];
                history_index[age] <= history_index[age-1];
                history_subtract[age] <= history_subtract[age-1];
            end
        end
    end

    // write-back as the macro takes it, one cycle after its pins are loaded
    assign read_bank = {history_channel[2], history_index[2][1:0]};

    // Icarus takes neither a function call inside a concatenation nor a part of a variable element as an argument
    assign check_word = bank_rdata[read_bank];
    assign check_model_real = model_real[read_bank];
    assign check_model_imaginary = model_imaginary[read_bank];
    assign check_real = saturated(check_word[31:16], check_model_real);
    assign check_imaginary = saturated(check_word[15:0], check_model_imaginary);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_channel <= 1'b0;
            write_index <= '0;
            write_data <= '0;
        end else begin
            write_valid <= subtract_valid[2];
            write_channel <= history_channel[2];
            write_index <= history_index[2];
            write_data <= {check_real, check_imaginary};
        end
    end

    always_comb begin
        youngest = 0;
        for (int age = 7; age >= 1; age--) begin
            if (history_valid[age] && history_subtract[age] && (history_channel[age] == write_channel)
                && (history_index[age] == write_index)) begin
                youngest = age;
            end
        end
    end

    assign write_bank = {write_channel, write_index[1:0]};
    assign write_done = bank_men[write_bank] && bank_wen[write_bank] && (bank_addr[write_bank] == write_index[10:2])
                        && (bank_din[write_bank] == write_data);

    // the canceller never reads or writes a sample that the channelizer may already have overwritten
    always @(posedge clk) begin
        if (rst_n && cx_rd_gnt) begin
            assert (safe_index == '0 || (cx_rd_index - safe_index) < 32'h8000_0000)
            else $error("canceller read of sample %0d below the safe index %0d", cx_rd_index, safe_index);
        end
        if (rst_n && write_valid) begin
            assert (safe_index == '0 || (write_index - safe_index) < 32'h8000_0000)
            else $error("canceller write of sample %0d below the safe index %0d", write_index, safe_index);
        end
    end

    // read by the macro at edge t, its write must be taken by the macro at edge t + 3 at the latest
    always @(posedge clk) begin
        if (rst_n && write_valid) begin
            assert (write_done)
            else $error("canceller write of sample %0d on channel %0d not on the bank pins with its difference", write_index,
                        write_channel);
            assert (youngest >= 1 && youngest <= 3)
            else $error("canceller write of sample %0d on channel %0d comes %0d cycles after its read", write_index, write_channel,
                        youngest);
        end
    end
`endif

endmodule
