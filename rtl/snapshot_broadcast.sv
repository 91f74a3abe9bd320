module snapshot_broadcast (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             bc_start,
    input  logic             bc_channel,
    input  logic [10:0]      bc_first,
    input  logic [10:0]      bc_count,

    output logic             fetch_read,
    output logic             fetch_channel,
    output logic [10:0]      fetch_index,
    input  logic             fetch_grant,
    input  logic [7:0][31:0] bank_rdata,

    output logic             bc_valid,
    output logic [31:0]      bc_data,
    output logic [10:0]      bc_index,
    output logic             bc_last,
    output logic             bc_busy
);

    localparam logic [3:0] FIRST_WAIT = 4'd10;
    localparam logic [3:0] PERIOD_WAIT = 4'd7;

    logic        active;
    logic [10:0] fetch_left;
    logic [1:0]  credits;
    logic [3:0]  timer;
    logic [10:0] deliver_index;
    logic [10:0] last_index;
    logic        deliver;

    // fetch returns, one-hot bank select two cycles after the registered grant
    logic [1:0]  return_valid;
    logic [7:0]  return_select [2];
    logic [31:0] return_data;

    // prefetch buffer of two samples
    logic [31:0] buffer [2];
    logic        write_pointer;
    logic        read_pointer;

    // the grant comes back registered, so no request is made in the cycle that it returns
    assign fetch_read = active && (fetch_left != '0) && (credits != 2'd2) && !fetch_grant;
    assign deliver = active && (timer == '0);

    always_comb begin
        return_data = '0;
        for (int bank = 0; bank < 8; bank++) begin
            return_data = return_data | (bank_rdata[bank] & {32{return_select[1][bank]}});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            fetch_channel <= 1'b0;
            fetch_index <= '0;
            fetch_left <= '0;
            credits <= '0;
            timer <= '0;
            deliver_index <= '0;
            last_index <= '0;
            return_valid <= '0;
            return_select[0] <= '0;
            return_select[1] <= '0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else if (bc_start) begin
            active <= 1'b1;
            fetch_channel <= bc_channel;
            fetch_index <= bc_first;
            fetch_left <= bc_count;
            credits <= '0;
            timer <= FIRST_WAIT;
            deliver_index <= '0;
            last_index <= bc_count - 11'd1;
            return_valid <= '0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            if (fetch_grant) begin
                fetch_index <= fetch_index + 11'd1;
                fetch_left <= fetch_left - 11'd1;
            end
            credits <= credits + 2'(fetch_grant) - 2'(deliver);

            return_valid <= {return_valid[0], fetch_grant};
            return_select[0] <= 8'b1 << {fetch_channel, fetch_index[1:0]};
            return_select[1] <= return_select[0];
            if (return_valid[1]) begin
                write_pointer <= !write_pointer;
            end

            if (deliver) begin
                read_pointer <= !read_pointer;
                timer <= PERIOD_WAIT;
                deliver_index <= deliver_index + 11'd1;
                if (deliver_index == last_index) begin
                    active <= 1'b0;
                end
            end else if (active) begin
                timer <= timer - 4'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer[0] <= '0;
            buffer[1] <= '0;
        end else if (return_valid[1]) begin
            buffer[write_pointer] <= return_data;
        end
    end

    // broadcast register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bc_valid <= 1'b0;
            bc_data <= '0;
            bc_index <= '0;
            bc_last <= 1'b0;
            bc_busy <= 1'b0;
        end else begin
            bc_valid <= deliver && !bc_start;
            if (deliver) begin
                bc_data <= buffer[read_pointer];
                bc_index <= deliver_index;
                bc_last <= deliver_index == last_index;
            end
            if (bc_start) begin
                bc_busy <= 1'b1;
            end else if (bc_valid && bc_last) begin
                bc_busy <= 1'b0;
            end
        end
    end

`ifndef SYNTHESIS
    // a delivery must find its sample already in the buffer, simulation only
    int filled;

    always @(posedge clk) begin
        if (!rst_n || bc_start) begin
            filled <= 0;
        end else begin
            filled <= filled + int'(return_valid[1]) - int'(deliver);
            assert (!deliver || (filled > 0))
            else $error("broadcast sample %0d not fetched in time", deliver_index);
        end
    end
`endif

endmodule
