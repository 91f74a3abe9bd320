module canceller_regenerator (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               start,
    input  logic [4:0]         fraction,
    input  logic [17:0]        freq,
    input  logic [8:0]         bit_count,

    output logic               word_req,
    output logic [3:0]         word_index,
    input  logic               word_gnt,
    input  logic               word_valid,
    input  logic [31:0]        word_data,

    output logic               out_valid,
    input  logic               out_pop,
    output logic signed [9:0]  out_cosine,
    output logic signed [9:0]  out_sine,
    output logic signed [9:0]  out_weight,
    output logic               out_interior,
    output logic               out_last
);

    logic               running;
    logic               ending;
    logic [1:0]         step;
    logic signed [9:0]  symbol;
    logic signed [7:0]  offset;
    logic signed [15:0] partial;
    logic signed [15:0] delta;
    logic               delta_valid;
    logic               delta_interior;
    logic               delta_last;
    logic [17:0]        phase;
    logic [17:0]        next_phase;
    logic signed [9:0]  phase_cosine;
    logic signed [9:0]  phase_sine;
    logic               phase_valid;
    logic               phase_interior;
    logic               phase_last;
    logic signed [9:0]  phase_weight;
    logic [8:0]         delta_scale;
    logic [8:0]         phase_scale;

    logic [2:0]         window_bit;
    logic [2:0]         window_valid;
    logic [31:0]        bit_buffer;
    logic [5:0]         bit_left;
    logic               fetch_busy;
    logic [3:0]         fetch_word;
    logic [3:0]         last_word;
    logic [8:0]         last_bit;
    logic               consume;

    logic [7:0]         lookup_entry;
    logic [7:0]         centre_entry;
    logic [13:0]        lookup_value;
    logic signed [15:0] lookup_term;
    logic               lookup_bit;
    logic               lookup_valid;

    logic signed [9:0]  next_symbol_index;
    logic               advance_symbol;
    logic signed [7:0]  stepped_offset;
    logic signed [9:0]  stepped_symbol;
    logic               need_bit;
    logic               ramp_up_bit;
    logic               ramp_down_bit;
    logic               window_in;
    logic               stall;

    logic               ramp_down;
    logic signed [9:0]  last_symbol;
    logic signed [17:0] rise;
    logic signed [17:0] fall_base;
    logic signed [17:0] fall;
    logic signed [12:0] rise_entry;
    logic signed [12:0] fall_entry;
    logic signed [12:0] envelope_entry;
    logic [5:0]         table_entry;
    logic [8:0]         table_value;
    logic [8:0]         scale;
    logic signed [17:0] cosine_scaled;
    logic signed [17:0] sine_scaled;
    logic               output_free;

    logic [7:0]         sine_index;
    logic [6:0]         low_entry;
    logic [6:0]         high_entry;
    logic [8:0]         low_value;
    logic [8:0]         high_value;
    logic signed [9:0]  cosine;
    logic signed [9:0]  sine;

    // pulse lookups, one per cycle for the previous, current and next symbol
    always_comb begin
        lookup_bit = window_bit[2 - step];
        lookup_valid = window_valid[2 - step];
        if (!lookup_valid) begin
            lookup_term = '0;
        end else if (lookup_bit) begin
            lookup_term = 16'(lookup_value);
        end else begin
            lookup_term = -16'(lookup_value);
        end
    end

    // table entry registered one step ahead, |offset + 125|, |offset| and |offset - 125| in turn
    assign centre_entry = offset[7] ? 8'(-offset) : 8'(offset);

    canceller_pulse_table u_pulse (
        .entry(lookup_entry),
        .value(lookup_value)
    );

    // symbol tracking at the end of a position
    assign stepped_offset = offset + 8'sd24;
    assign advance_symbol = stepped_offset > 8'sd62;
    assign next_symbol_index = symbol + 10'sd2;
    assign stepped_symbol = advance_symbol ? symbol + 10'sd1 : symbol;
    assign need_bit = advance_symbol && !next_symbol_index[9] && (next_symbol_index < $signed({1'b0, bit_count}));
    assign output_free = !out_valid || out_pop;
    assign stall = ((step == 2'd1) && phase_valid && !output_free) || ((step == 2'd2) && (need_bit || ramp_up_bit) && (bit_left == 6'd0));

    // ramp bits are zeros before NRZI, so their levels alternate away from the record's first and last bits
    assign ramp_down = bit_count != 9'd256;
    assign last_symbol = ramp_down ? $signed({1'b0, bit_count}) + 10'sd8 : $signed({1'b0, bit_count});
    assign ramp_up_bit = advance_symbol && (next_symbol_index >= -10'sd8) && next_symbol_index[9];
    assign ramp_down_bit = advance_symbol && ramp_down && (next_symbol_index >= $signed({1'b0, bit_count}))
                           && (next_symbol_index < $signed({1'b0, bit_count}) + 10'sd8);

    always_comb begin
        if (need_bit) begin
            window_in = bit_buffer[31];
        end else if (ramp_up_bit) begin
            window_in = bit_buffer[31] ^ next_symbol_index[0];
        end else begin
            window_in = !window_bit[0];
        end
    end

    // ramp envelope from twice the distance in 1/24 sample to the start of the ramp-up
    assign fall = fall_base - rise;
    assign rise_entry = 13'(rise >>> 5);
    assign fall_entry = 13'(fall >>> 5);
    assign envelope_entry = (ramp_down && (fall_entry < rise_entry)) ? fall_entry : rise_entry;
    assign table_entry = (envelope_entry > 13'sd63) ? 6'd63 : envelope_entry[5:0];
    assign scale = envelope_entry[12] ? 9'd0 : table_value;

    // the record's length changes only between passes, so its product is registered
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fall_base <= '0;
        end else begin
            fall_base <= $signed({9'd0, bit_count} * 18'd250) + 18'sd4000;
        end
    end

    canceller_envelope_table u_envelope (
        .entry(table_entry),
        .value(table_value)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            ending <= 1'b0;
            step <= '0;
            symbol <= '0;
            offset <= '0;
            partial <= '0;
            delta <= '0;
            delta_valid <= 1'b0;
            delta_interior <= 1'b0;
            delta_last <= 1'b0;
            phase <= '0;
            phase_cosine <= '0;
            phase_sine <= '0;
            phase_valid <= 1'b0;
            phase_interior <= 1'b0;
            phase_last <= 1'b0;
            phase_weight <= '0;
            window_bit <= '0;
            window_valid <= '0;
            lookup_entry <= '0;
            rise <= '0;
            delta_scale <= '0;
            phase_scale <= '0;
        end else if (start) begin
            lookup_entry <= 8'd163 - 8'(fraction);
            running <= 1'b1;
            ending <= 1'b0;
            step <= '0;
            symbol <= -10'sd10;
            offset <= 8'sd38 - 8'(fraction);
            rise <= -18'sd275 - 18'({fraction, 1'b0});
            partial <= '0;
            delta_valid <= 1'b0;
            phase <= '0;
            phase_valid <= 1'b0;
            window_bit <= '0;
            window_valid <= '0;
        end else if (running && !stall) begin
            case (step)
                2'd0: begin
                    partial <= lookup_term;
                    lookup_entry <= centre_entry;
                    // phase of the previous position
                    if (delta_valid) begin
                        phase <= next_phase;
                        phase_cosine <= cosine;
                        phase_sine <= sine;
                        phase_weight <= 10'(delta >>> 6);
                        phase_scale <= delta_scale;
                        phase_interior <= delta_interior;
                        phase_last <= delta_last;
                    end
                    phase_valid <= delta_valid;
                    delta_valid <= 1'b0;
                    step <= 2'd1;
                end
                2'd1: begin
                    partial <= partial + lookup_term;
                    lookup_entry <= 8'(8'sd125 - offset);
                    phase_valid <= 1'b0;
                    if (ending) begin
                        running <= 1'b0;
                    end
                    step <= 2'd2;
                end
                default: begin
                    if (!ending) begin
                        delta <= partial + lookup_term;
                        delta_valid <= 1'b1;
                        delta_scale <= scale;
                        delta_interior <= (symbol >= 10'sd1) && (symbol <= $signed({1'b0, bit_count}) - 10'sd2);
                        delta_last <= stepped_symbol > last_symbol;
                        ending <= stepped_symbol > last_symbol;
                        rise <= rise + 18'sd48;
                        offset <= advance_symbol ? stepped_offset - 8'sd125 : stepped_offset;
                        lookup_entry <= advance_symbol ? 8'(stepped_offset) : 8'(stepped_offset + 8'sd125);
                        symbol <= stepped_symbol;
                        if (advance_symbol) begin
                            window_bit <= {window_bit[1:0], window_in};
                            window_valid <= {window_valid[1:0], need_bit || ramp_up_bit || ramp_down_bit};
                        end
                    end
                    step <= 2'd0;
                end
            endcase
        end
    end

    // bit words, fetched when the buffer runs empty
    assign last_bit = bit_count - 9'd1;
    assign last_word = 4'd2 + 4'(last_bit[7:5]);
    assign word_req = running && (bit_left == 6'd0) && !fetch_busy && (fetch_word <= last_word);
    assign word_index = fetch_word;
    assign consume = running && !stall && (step == 2'd2) && !ending && need_bit && (bit_left != 6'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_buffer <= '0;
            bit_left <= '0;
            fetch_busy <= 1'b0;
            fetch_word <= '0;
        end else if (start) begin
            bit_left <= '0;
            fetch_busy <= 1'b0;
            fetch_word <= 4'd2;
        end else begin
            if (word_req && word_gnt) begin
                fetch_busy <= 1'b1;
                fetch_word <= fetch_word + 4'd1;
            end
            if (word_valid && fetch_busy) begin
                bit_buffer <= word_data;
                bit_left <= 6'd32;
                fetch_busy <= 1'b0;
            end else if (consume) begin
                bit_buffer <= {bit_buffer[30:0], 1'b0};
                bit_left <= bit_left - 6'd1;
            end
        end
    end

    // sine and cosine of the next position's phase, quarter-wave table, registered with the phase so that
    // the envelope's multiply has a cycle of its own
    assign next_phase = phase + freq + 18'(delta);
    assign sine_index = next_phase[17:10] + 8'(next_phase[9]);
    assign low_entry = {1'b0, sine_index[5:0]};
    assign high_entry = 7'd64 - 7'(sine_index[5:0]);

    canceller_sine_table u_sine_low (
        .entry(low_entry),
        .value(low_value)
    );

    canceller_sine_table u_sine_high (
        .entry(high_entry),
        .value(high_value)
    );

    always_comb begin
        case (sine_index[7:6])
            2'd0: begin
                cosine = 10'(high_value);
                sine = 10'(low_value);
            end
            2'd1: begin
                cosine = -10'(low_value);
                sine = 10'(high_value);
            end
            2'd2: begin
                cosine = -10'(high_value);
                sine = -10'(low_value);
            end
            default: begin
                cosine = 10'(low_value);
                sine = -10'(high_value);
            end
        endcase
    end

    // rounded to the nearest, full scale 256 leaving the sample as it is
    assign cosine_scaled = phase_cosine * $signed({1'b0, phase_scale}) + 18'sd128;
    assign sine_scaled = phase_sine * $signed({1'b0, phase_scale}) + 18'sd128;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_cosine <= '0;
            out_sine <= '0;
            out_weight <= '0;
            out_interior <= 1'b0;
            out_last <= 1'b0;
        end else if (start) begin
            out_valid <= 1'b0;
        end else if (running && !stall && (step == 2'd1) && phase_valid) begin
            out_valid <= 1'b1;
            out_cosine <= cosine_scaled[17:8];
            out_sine <= sine_scaled[17:8];
            out_weight <= phase_weight;
            out_interior <= phase_interior;
            out_last <= phase_last;
        end else if (out_pop) begin
            out_valid <= 1'b0;
        end
    end

endmodule
