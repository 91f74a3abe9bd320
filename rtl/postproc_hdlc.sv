module postproc_hdlc (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        step,
    input  logic        prime,
    input  logic        bit_value,
    input  logic        collect,
    input  logic        hunt,
    input  logic        restart,

    output logic        data,
    output logic        emit,
    output logic        flag,
    output logic        good,
    output logic [7:0]  length,
    output logic [15:0] check
);

    localparam logic [15:0] CRC_POLYNOMIAL = 16'h8408;
    localparam logic [15:0] CRC_INITIAL = 16'hFFFF;

    // good residue 0xF0B8 run on over the closing flag's leading 0 and five 1s
    localparam logic [15:0] FRAME_RESIDUE = 16'h9F0B;

    // payload of 168 bits at most, plus the check sequence and the flag's leading six bits
    localparam logic [7:0] COUNT_LIMIT = 8'd190;
    localparam logic [7:0] COUNT_MINIMUM = 8'd30;
    localparam logic [7:0] COUNT_EXCESS = 8'd22;

    logic        previous;
    logic        first_level;
    logic        opening;
    logic [2:0]  ones;
    logic        framing;
    logic [15:0] crc;
    logic [7:0]  count;
    logic [21:0] history;
    logic        abort;
    logic [15:0] crc_next;

    // a zero data bit is a change of the on-air level
    assign data = ~(bit_value ^ previous);
    assign emit = (ones < 3'd5);
    assign abort = data & (ones >= 3'd6);

    // the lane decides a pass's first level without a differential product of its own, so the
    // data bit after it is skipped, and a flag whose leading zero lies before that level shows
    // four ones, so until the first zero four or five ones make a flag as well as six
    assign flag = ~data & ((ones == 3'd6) | (opening & ((ones == 3'd4) | (ones == 3'd5))));
    assign good = flag & framing & (count >= COUNT_MINIMUM) & (count[2:0] == 3'd6) & (crc == FRAME_RESIDUE);
    assign length = count - COUNT_EXCESS;
    assign check = history[21:6];
    assign crc_next = (crc >> 1) ^ ((crc[0] ^ data) ? CRC_POLYNOMIAL : 16'h0000);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= 1'b0;
            first_level <= 1'b0;
            opening <= 1'b0;
            ones <= '0;
            framing <= 1'b0;
            crc <= CRC_INITIAL;
            count <= '0;
            history <= '0;
        end else begin
            if (prime) begin
                previous <= bit_value;
                ones <= '0;
            end else if (step && first_level) begin
                previous <= bit_value;
                first_level <= 1'b0;
            end else if (step) begin
                previous <= bit_value;
                if (!data) begin
                    ones <= '0;
                    opening <= 1'b0;
                end else if (ones >= 3'd6) begin
                    ones <= 3'd7;
                end else begin
                    ones <= ones + 3'd1;
                end

                if (collect) begin
                    if (emit && framing) begin
                        if (count == COUNT_LIMIT) begin
                            framing <= 1'b0;
                        end else begin
                            crc <= crc_next;
                            count <= count + 8'd1;
                            history <= {history[20:0], data};
                        end
                    end
                    if (abort) begin
                        framing <= 1'b0;
                    end
                    // a good frame keeps its count and check until the restart
                    if (flag && !good) begin
                        framing <= 1'b1;
                        crc <= CRC_INITIAL;
                        count <= '0;
                    end
                end
            end

            if (hunt) begin
                framing <= 1'b0;
                first_level <= 1'b1;
                opening <= 1'b1;
            end
            if (restart) begin
                framing <= 1'b1;
                crc <= CRC_INITIAL;
                count <= '0;
            end
        end
    end

endmodule
