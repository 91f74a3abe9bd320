module postproc_reader #(
    parameter int LANES = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,

    input  logic                     enable,
    input  logic                     seek,
    input  logic [8:0]               seek_symbol,
    input  logic [1:0]               lane,

    output logic                     read_request,
    output logic [8:0]               read_addr,
    input  logic                     read_valid,
    input  logic [4*LANES-1:0]       read_data,

    input  logic                     consume,
    output logic                     bit_valid,
    output logic                     bit_value
);

    // three groups of four symbols, stored or in flight, keep one bit a cycle flowing
    localparam logic [1:0] DEPTH = 2'd3;

    logic [3:0] queue [3];
    logic [1:0] stored;
    logic [1:0] flight;
    logic [1:0] position;
    logic [8:0] fetch;
    logic [3:0] nibble;
    logic       pop;

    always_comb begin
        for (int symbol = 0; symbol < 4; symbol++) begin
            nibble[symbol] = read_data[LANES*symbol + 32'(lane)];
        end
    end

    assign read_request = enable & ~seek & ((stored + flight) < DEPTH);
    assign read_addr = fetch;
    assign bit_valid = (stored != 2'd0);
    assign bit_value = queue[0][position];
    assign pop = consume & (position == 2'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue[0] <= '0;
            queue[1] <= '0;
            queue[2] <= '0;
            stored <= '0;
            flight <= '0;
            position <= '0;
            fetch <= '0;
        end else if (seek) begin
            stored <= '0;
            flight <= '0;
            position <= seek_symbol[1:0];
            fetch <= {seek_symbol[8:2], 2'b00};
        end else begin
            if (read_request) begin
                fetch <= fetch + 9'd4;
            end
            flight <= flight + {1'b0, read_request} - {1'b0, read_valid};

            if (consume) begin
                position <= position + 2'd1;
            end

            // queue shift on pop, new group behind the last stored one
            if (pop) begin
                queue[0] <= queue[1];
                queue[1] <= queue[2];
            end
            if (read_valid) begin
                if (pop) begin
                    queue[stored - 2'd1] <= nibble;
                end else begin
                    queue[stored] <= nibble;
                end
            end
            stored <= stored + {1'b0, read_valid} - {1'b0, pop};
        end
    end

endmodule
