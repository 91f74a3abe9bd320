module review_tb;

    // registers
    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] IRQ_STATUS = 12'h00C;
    localparam logic [11:0] IRQ_ENABLE = 12'h010;
    localparam logic [11:0] SLOT_REF = 12'h018;
    localparam logic [11:0] WINDOW_PHASE = 12'h01C;
    localparam logic [11:0] LOST = 12'h02C;
    localparam logic [11:0] FIFO_LEVEL = 12'h030;
    localparam logic [11:0] DROPPED = 12'h038;
    localparam logic [11:0] SLOT_CYCLES = 12'h03C;
    localparam logic [11:0] FIFO_DATA = 12'h040;
    localparam logic [11:0] SKIPPED = 12'h044;

    localparam logic [31:0] SEARCHING = 32'h1;
    localparam logic [31:0] WINDOW_DONE = 32'h1;

    // canceller states, as the RTL codes them
    localparam logic [3:0] IDLE = 4'd0;
    localparam logic [3:0] HEADER = 4'd1;
    localparam logic [3:0] PASS = 4'd3;
    localparam logic [3:0] AMPLITUDE_REAL = 4'd7;
    localparam logic [3:0] NEXT = 4'd9;

    localparam real HALF_NS = 4.348;
    localparam real DRIVE_NS = 0.5;
    localparam int WINDOW_SAMPLES = 1536;
    localparam int CHANNELIZER_LATENCY = 300;
    localparam int POLL_CYCLES = 2048;
    localparam int AXI_TIMEOUT = 4000;
    localparam longint CYCLE_LIMIT = 8000000;
    localparam int MAX_SAMPLES = 65536;
    localparam int MAX_SEGMENTS = 8;
    localparam int MAX_WRITES = 16;
    localparam int MAX_MESSAGES = 64;
    localparam int MAX_RECORDS = 64;

    // ports
    logic        clk;
    logic        rst_n;
    logic        smp_valid;
    logic [15:0] smp_i;
    logic [15:0] smp_q;
    logic        s_axi_aclk;
    logic        s_axi_aresetn;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [11:0] s_axi_awaddr;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        irq;
    logic        jtag_tck;
    logic        jtag_trst_n;
    logic        jtag_tms;
    logic        jtag_tdi;
    logic        jtag_tdo;
    logic        scan_en;
    logic        scan_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    aisrx dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .smp_valid    (smp_valid),
        .smp_i        (smp_i),
        .smp_q        (smp_q),
        .s_axi_aclk   (s_axi_aclk),
        .s_axi_aresetn(s_axi_aresetn),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr (s_axi_awaddr),
        .s_axi_wvalid (s_axi_wvalid),
        .s_axi_wready (s_axi_wready),
        .s_axi_wdata  (s_axi_wdata),
        .s_axi_wstrb  (s_axi_wstrb),
        .s_axi_bvalid (s_axi_bvalid),
        .s_axi_bready (s_axi_bready),
        .s_axi_bresp  (s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr (s_axi_araddr),
        .s_axi_rvalid (s_axi_rvalid),
        .s_axi_rready (s_axi_rready),
        .s_axi_rdata  (s_axi_rdata),
        .s_axi_rresp  (s_axi_rresp),
        .irq          (irq),
        .jtag_tck     (jtag_tck),
        .jtag_trst_n  (jtag_trst_n),
        .jtag_tms     (jtag_tms),
        .jtag_tdi     (jtag_tdi),
        .jtag_tdo     (jtag_tdo),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    bit armed;
    int assertion_errors;

    aisrx_port_checker port_checker (
        .armed        (armed),
        .clk          (clk),
        .rst_n        (rst_n),
        .s_axi_aclk   (s_axi_aclk),
        .s_axi_aresetn(s_axi_aresetn),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr (s_axi_awaddr),
        .s_axi_wvalid (s_axi_wvalid),
        .s_axi_wready (s_axi_wready),
        .s_axi_wdata  (s_axi_wdata),
        .s_axi_wstrb  (s_axi_wstrb),
        .s_axi_bvalid (s_axi_bvalid),
        .s_axi_bready (s_axi_bready),
        .s_axi_bresp  (s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr (s_axi_araddr),
        .s_axi_rvalid (s_axi_rvalid),
        .s_axi_rready (s_axi_rready),
        .s_axi_rdata  (s_axi_rdata),
        .s_axi_rresp  (s_axi_rresp),
        .irq          (irq),
        .jtag_tck     (jtag_tck),
        .jtag_trst_n  (jtag_trst_n),
        .jtag_tms     (jtag_tms),
        .jtag_tdo     (jtag_tdo),
        .scan_en      (scan_en),
        .scan_out     (scan_out),
        .errors       (assertion_errors)
    );

    int     errors;
    longint cycle;
    bit     axi_busy;
    string  folder;

    // case under test
    int          case_samples;
    int          segment_count;
    int          segment_samples [MAX_SEGMENTS];
    int          segment_spacing [MAX_SEGMENTS];
    int          write_count;
    logic [11:0] write_address [MAX_WRITES];
    logic [31:0] write_data [MAX_WRITES];
    logic [31:0] window_first;
    int          lost_a;
    int          lost_b;
    int          lost_tolerance;
    int          case_dropped;
    logic [31:0] irq_value;
    logic [31:0] irq_mask;
    longint      slot_cycles_value;
    longint      slot_cycles_tolerance;
    bit          hold_slot_cycles;
    bit          hold_record_cycles;
    int          expected_count;
    logic [31:0] expected [MAX_MESSAGES][8];
    string       expected_name [MAX_MESSAGES];
    int          model_count;
    longint      model_record [MAX_RECORDS][10];
    logic [31:0] sample_memory [MAX_SAMPLES];

    int          received_count;
    logic [31:0] received [MAX_MESSAGES][8];

    bit          feed_done;
    bit          search_done;
    bit          close_seen;
    longint      close_cycle;
    longint      irq_cycle;

    task automatic fail(input string text);
        errors++;
        $display("ERROR: %0t: %s", $time, text);
    endtask

    // clocks, s_axi_aclk at half rate with rising edges on those of clk

    initial begin
        clk = 1'b0;
        s_axi_aclk = 1'b0;
        cycle = 0;
        forever begin
            #(HALF_NS);
            cycle++;
            clk = 1'b1;
            s_axi_aclk = !s_axi_aclk;
            #(HALF_NS);
            clk = 1'b0;
        end
    end

    task automatic wait_cycles(input longint count);
        if (count <= 0) begin
            return;
        end
        repeat (count) @(posedge clk);
        #(DRIVE_NS);
    endtask

    // AXI4-Lite master, with outputs taken as the coming rising edge of s_axi_aclk samples them

    logic        seen_awready;
    logic        seen_wready;
    logic        seen_arready;
    logic        seen_bvalid;
    logic        seen_rvalid;
    logic [31:0] seen_rdata;

    always @(negedge clk) begin
        if (!s_axi_aclk) begin
            seen_awready = s_axi_awready;
            seen_wready = s_axi_wready;
            seen_arready = s_axi_arready;
            seen_bvalid = s_axi_bvalid;
            seen_rvalid = s_axi_rvalid;
            seen_rdata = s_axi_rdata;
        end
    end

    task automatic aclk_step();
        @(posedge s_axi_aclk);
        #(DRIVE_NS);
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        int waited;
        wait (!axi_busy);
        axi_busy = 1;
        aclk_step();
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        waited = 0;
        do begin
            aclk_step();
            waited++;
        end while (!(seen_awready && seen_wready) && waited < AXI_TIMEOUT);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        if (!(seen_awready && seen_wready)) begin
            fail($sformatf("write to %03h not taken", address));
        end else begin
            waited = 0;
            do begin
                aclk_step();
                waited++;
            end while (!seen_bvalid && waited < AXI_TIMEOUT);
            if (!seen_bvalid) begin
                fail($sformatf("no response to the write to %03h", address));
            end
        end
        axi_busy = 0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        int waited;
        wait (!axi_busy);
        axi_busy = 1;
        data = '0;
        aclk_step();
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        waited = 0;
        do begin
            aclk_step();
            waited++;
        end while (!seen_arready && waited < AXI_TIMEOUT);
        s_axi_arvalid = 1'b0;
        if (!seen_arready) begin
            fail($sformatf("read of %03h not taken", address));
        end else begin
            waited = 0;
            do begin
                aclk_step();
                waited++;
            end while (!seen_rvalid && waited < AXI_TIMEOUT);
            if (!seen_rvalid) begin
                fail($sformatf("no response to the read of %03h", address));
            end
            data = seen_rdata;
        end
        axi_busy = 0;
    endtask

    // case files, in the format of tests/cases with the canceller's records added

    task automatic load_case(output bit loaded);
        int handle;
        int position;
        int count;
        string line;
        string code;
        string keyword;
        string kind;
        logic [31:0] first;
        logic [31:0] second;
        logic [31:0] words [8];
        longint values [10];
        logic [31:0] slot_ref;
        logic [31:0] phase;

        loaded = 0;
        case_samples = 0;
        segment_count = 0;
        write_count = 0;
        lost_a = -1;
        lost_b = -1;
        lost_tolerance = 0;
        case_dropped = 0;
        irq_value = 0;
        irq_mask = 0;
        slot_cycles_value = 0;
        slot_cycles_tolerance = 0;
        hold_slot_cycles = 0;
        hold_record_cycles = 0;
        expected_count = 0;
        model_count = 0;
        slot_ref = 0;
        phase = 165;

        handle = $fopen({folder, "/case.txt"}, "r");
        if (handle == 0) begin
            fail({"no case in ", folder});
            return;
        end
        while ($fgets(line, handle) > 0) begin
            code = line;
            for (position = 0; position + 1 < line.len(); position++) begin
                if (line.substr(position, position + 1) == "//") begin
                    code = line.substr(0, position - 1);
                    break;
                end
            end
            keyword = "";
            count = $sscanf(code, "%s", keyword);
            if (count < 1) begin
                continue;
            end
            if (keyword == "samples") begin
                count = $sscanf(code, "samples %d", case_samples);
            end else if (keyword == "spacing" && segment_count < MAX_SEGMENTS) begin
                count = $sscanf(code, "spacing %d %d", segment_samples[segment_count], segment_spacing[segment_count]);
                segment_count++;
            end else if (keyword == "write") begin
                count = $sscanf(code, "write %s %h %h", kind, first, second);
                if (kind == "before" && write_count < MAX_WRITES) begin
                    write_address[write_count] = first[11:0];
                    write_data[write_count] = second;
                    write_count++;
                    if (first[11:0] == SLOT_REF) begin
                        slot_ref = second;
                    end
                    if (first[11:0] == WINDOW_PHASE) begin
                        phase = second & 32'h7FF;
                    end
                end
            end else if (keyword == "windows") begin
                count = $sscanf(code, "windows %d", values[0]);
                if (values[0] != 1) begin
                    fail("a review case has one window");
                end
            end else if (keyword == "lost") begin
                count = $sscanf(code, "lost %d %d %d", lost_a, lost_b, lost_tolerance);
            end else if (keyword == "dropped") begin
                count = $sscanf(code, "dropped %d", case_dropped);
            end else if (keyword == "irq") begin
                count = $sscanf(code, "irq %h %h", irq_value, irq_mask);
            end else if (keyword == "slot_cycles") begin
                count = $sscanf(code, "slot_cycles %d %d", slot_cycles_value, slot_cycles_tolerance);
            end else if (keyword == "hold_slot_cycles") begin
                hold_slot_cycles = 1;
            end else if (keyword == "hold_record_cycles") begin
                hold_record_cycles = 1;
            end else if (keyword == "message" && expected_count < MAX_MESSAGES) begin
                count = $sscanf(code, "message %h %h %h %h %h %h %h %h",
                                words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7]);
                for (int word = 0; word < 8; word++) begin
                    expected[expected_count][word] = words[word];
                end
                position = 0;
                while (position + 1 < line.len() && line.substr(position, position + 1) != "//") begin
                    position++;
                end
                expected_name[expected_count] = position + 3 < line.len() ? line.substr(position + 3, line.len() - 2) : "";
                expected_count++;
            end else if (keyword == "record" && model_count < MAX_RECORDS) begin
                count = $sscanf(code, "record %d %d %d %d %d %d %d %d %d %d", values[0], values[1], values[2], values[3],
                                values[4], values[5], values[6], values[7], values[8], values[9]);
                for (int field = 0; field < 10; field++) begin
                    model_record[model_count][field] = values[field];
                end
                model_count++;
            end
        end
        $fclose(handle);
        window_first = slot_ref + phase;
        if (case_samples > MAX_SAMPLES || case_samples == 0 || segment_count == 0) begin
            fail($sformatf("case %s has %0d samples in %0d segments", folder, case_samples, segment_count));
            return;
        end
        $readmemh({folder, "/samples.hex"}, sample_memory, 0, case_samples - 1);
        loaded = 1;
    endtask

    // sample port, and the input sample whose channel sample closes the window

    task automatic feed();
        longint closing;
        int index;
        closing = 4 * longint'(window_first + WINDOW_SAMPLES - 1) + 3;
        @(posedge clk);
        #(DRIVE_NS);
        index = 0;
        for (int segment = 0; segment < segment_count && !search_done; segment++) begin
            for (int count = 0; count < segment_samples[segment] && index < case_samples && !search_done; count++) begin
                if (index > 0) begin
                    wait_cycles(segment_spacing[segment] - 1);
                end
                smp_valid = 1'b1;
                smp_i = sample_memory[index][31:16];
                smp_q = sample_memory[index][15:0];
                @(posedge clk);
                #(DRIVE_NS);
                smp_valid = 1'b0;
                if (longint'(index) == closing) begin
                    close_cycle = cycle;
                    close_seen = 1;
                end
                index++;
            end
        end
        feed_done = 1;
    endtask

    // the window-done interrupt, the only one enabled
    always @(posedge irq) begin
        if (close_seen && irq_cycle < 0) begin
            irq_cycle = cycle;
        end
    end

    // messages

    task automatic read_messages();
        logic [31:0] level;
        logic [31:0] data;
        axi_read(FIFO_LEVEL, level);
        while (level >= 8) begin
            for (int word = 0; word < 8; word++) begin
                axi_read(FIFO_DATA, data);
                if (received_count < MAX_MESSAGES) begin
                    received[received_count][word] = data;
                end
            end
            received_count++;
            level -= 8;
        end
    endtask

    task automatic compare_messages();
        bit same;
        if (received_count != expected_count) begin
            fail($sformatf("%0d messages read, the model gives %0d", received_count, expected_count));
        end
        for (int index = 0; index < received_count && index < MAX_MESSAGES; index++) begin
            same = index < expected_count;
            for (int word = 0; word < 8 && same; word++) begin
                same = received[index][word] == expected[index][word];
            end
            $display("message %0d: %08h %08h %08h %08h%s", index, received[index][0], received[index][1],
                     received[index][2], received[index][3], same ? {"  ", expected_name[index]} : "  (not the model's)");
            if (!same) begin
                fail($sformatf("message %0d differs from the model's", index));
            end
        end
    endtask

    // no port shows the canceller's estimates or write-backs, so they are read inside the block and
    // held to the model's figures for each record
    int          record_count;
    logic [3:0]  previous_state;
    longint      record_begin;
    int          rtl_channel [MAX_RECORDS];
    int          rtl_bits [MAX_RECORDS];
    longint      rtl_whole [MAX_RECORDS];
    longint      rtl_offset [MAX_RECORDS];
    longint      rtl_correction [MAX_RECORDS];
    longint      rtl_energy [MAX_RECORDS];
    longint      rtl_real [MAX_RECORDS];
    longint      rtl_imaginary [MAX_RECORDS];
    int          rtl_written [MAX_RECORDS];
    int          rtl_changed [MAX_RECORDS];
    longint      rtl_cycles [MAX_RECORDS];
    int          round_count;
    longint      round_begin;
    int          round_first [MAX_RECORDS];
    int          round_records [MAX_RECORDS];
    longint      round_cycles [MAX_RECORDS];

    initial begin
        record_count = 0;
        round_count = 0;
        previous_state = '0;
    end

    always @(posedge clk) begin
        automatic logic [3:0] state = dut.u_canceller.state;
        automatic int index = record_count - 1;

        // a round's cancellation, from its start to the return to idle
        if (state != IDLE && previous_state == IDLE && round_count < MAX_RECORDS) begin
            round_begin = cycle;
            round_first[round_count] = record_count;
        end

        if (state == HEADER && previous_state != HEADER && record_count < MAX_RECORDS) begin
            index = record_count;
            record_count++;
            record_begin = cycle;
            rtl_written[index] = 0;
            rtl_changed[index] = 0;
            rtl_cycles[index] = 0;
        end
        if (index >= 0 && index < MAX_RECORDS) begin
            if (state == PASS && dut.u_canceller.pass_start) begin
                case (dut.u_canceller.pass)
                    2'd1: begin
                        rtl_channel[index] = int'(dut.u_canceller.channel);
                        rtl_bits[index] = int'(dut.u_canceller.bit_count);
                        rtl_whole[index] = longint'(dut.u_canceller.whole);
                    end
                    2'd2: begin
                        rtl_offset[index] = longint'($signed(dut.u_canceller.doppler_offset));
                        rtl_correction[index] = longint'($signed(dut.u_canceller.correction));
                    end
                    default: begin
                        rtl_real[index] = longint'($signed(dut.u_canceller.amplitude_real));
                        rtl_imaginary[index] = longint'($signed(dut.u_canceller.amplitude_imaginary));
                    end
                endcase
            end
            if (state == AMPLITUDE_REAL && previous_state != AMPLITUDE_REAL) begin
                rtl_energy[index] = longint'($signed(dut.u_canceller.accumulator_c));
            end
            if (dut.u_snapshot.subtract_valid[2]) begin
                rtl_written[index]++;
                if (dut.u_snapshot.check_model_real != '0 || dut.u_snapshot.check_model_imaginary != '0) begin
                    rtl_changed[index]++;
                end
            end
            if (state == NEXT && previous_state != NEXT) begin
                rtl_cycles[index] = cycle - record_begin + 1;
            end
        end

        if (state == IDLE && previous_state != IDLE && round_count < MAX_RECORDS) begin
            round_records[round_count] = record_count - round_first[round_count];
            round_cycles[round_count] = cycle - round_begin;
            round_count++;
        end
        previous_state = state;
    end

    task automatic compare_records();
        longint margin;
        bit same;
        for (int round = 0; round < round_count; round++) begin
            if (round_records[round] > 0) begin
                $display("cancellation from record %0d: %0d records in %0d cycles", round_first[round], round_records[round],
                         round_cycles[round]);
            end
        end
        if (record_count != model_count) begin
            fail($sformatf("%0d records cancelled, the model cancels %0d", record_count, model_count));
        end
        for (int index = 0; index < record_count && index < model_count; index++) begin
            same = rtl_channel[index] == model_record[index][0] && rtl_bits[index] == model_record[index][1]
                   && rtl_whole[index] == model_record[index][2] && rtl_offset[index] == model_record[index][3]
                   && rtl_correction[index] == model_record[index][4] && rtl_energy[index] == model_record[index][5]
                   && rtl_real[index] == model_record[index][6] && rtl_imaginary[index] == model_record[index][7]
                   && rtl_written[index] == model_record[index][8];
            $display("record %0d channel %0d, %0d bits from sample %0d: offset %0d, correction %0d, energy %0d, amplitude %0d %0d, %0d written, %0d changed, %0d cycles",
                     index, rtl_channel[index], rtl_bits[index], rtl_whole[index], rtl_offset[index], rtl_correction[index],
                     rtl_energy[index], rtl_real[index], rtl_imaginary[index], rtl_written[index], rtl_changed[index],
                     rtl_cycles[index]);
            if (!same) begin
                $display("  model   channel %0d, %0d bits from sample %0d: offset %0d, correction %0d, energy %0d, amplitude %0d %0d, %0d written",
                         model_record[index][0], model_record[index][1], model_record[index][2], model_record[index][3],
                         model_record[index][4], model_record[index][5], model_record[index][6], model_record[index][7],
                         model_record[index][8]);
                fail($sformatf("record %0d differs from the model's", index));
            end
            if (rtl_real[index] == 0 && rtl_imaginary[index] == 0 && rtl_changed[index] != 0) begin
                fail($sformatf("record %0d has a zero amplitude but changes %0d samples", index, rtl_changed[index]));
            end
            margin = (model_record[index][9] + 50) / 100;
            $display("  cycles %0d, the model estimates %0d", rtl_cycles[index], model_record[index][9]);
            if (hold_record_cycles && (rtl_cycles[index] < model_record[index][9] - margin
                                       || rtl_cycles[index] > model_record[index][9] + margin)) begin
                fail($sformatf("record %0d takes %0d cycles, the model %0d within %0d", index, rtl_cycles[index],
                               model_record[index][9], margin));
            end
        end
    endtask

    // watchdog
    initial begin
        #(real'(CYCLE_LIMIT) * 2.0 * HALF_NS);
        $display("ERROR: watchdog, still running after %0d cycles", CYCLE_LIMIT);
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        bit loaded;
        logic [31:0] data;
        logic [31:0] status;
        longint register_cycles;
        longint measured;

        errors = 0;
        armed = 0;
        axi_busy = 0;
        feed_done = 0;
        search_done = 0;
        close_seen = 0;
        close_cycle = 0;
        irq_cycle = -1;
        received_count = 0;
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        jtag_tck = 1'b0;
        jtag_trst_n = 1'b0;
        jtag_tms = 1'b1;
        jtag_tdi = 1'b0;
        smp_valid = 1'b0;
        smp_i = '0;
        smp_q = '0;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_bready = 1'b1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = '0;
        s_axi_rready = 1'b1;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;
        if (!$value$plusargs("case=%s", folder)) begin
            folder = "";
        end

        repeat (10) @(posedge clk);
        #(1.7);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        #(10.0);
        jtag_trst_n = 1'b1;
        repeat (10) @(posedge clk);
        armed = 1;

        load_case(loaded);
        if (loaded) begin
            $display("case %s: %0d samples, %0d messages, %0d records", folder, case_samples, expected_count, model_count);

            // the window-done interrupt alone marks the end of the search
            for (int index = 0; index < write_count; index++) begin
                axi_write(write_address[index], write_address[index] == IRQ_ENABLE ? WINDOW_DONE : write_data[index]);
            end

            fork
                feed();
                begin
                    while (!search_done) begin
                        wait_cycles(POLL_CYCLES);
                        axi_read(STATUS, status);
                        read_messages();
                        axi_read(IRQ_STATUS, data);
                        if ((data & WINDOW_DONE) != 0) begin
                            search_done = 1;
                        end else if (feed_done && (status & SEARCHING) == 0) begin
                            fail("the samples ran out before the window was done");
                            search_done = 1;
                        end
                    end
                end
            join
            $display("window done at cycle %0d", cycle);

            axi_read(LOST, data);
            $display("LOST A %0d B %0d, the model gives %0d and %0d", data[15:0], data[31:16], lost_a, lost_b);
            if (int'(data[15:0]) < lost_a - lost_tolerance || int'(data[15:0]) > lost_a + lost_tolerance
                || int'(data[31:16]) < lost_b - lost_tolerance || int'(data[31:16]) > lost_b + lost_tolerance) begin
                fail($sformatf("LOST differs from the model's by more than %0d", lost_tolerance));
            end
            axi_read(DROPPED, data);
            if (data != 32'(case_dropped)) begin
                fail($sformatf("DROPPED %0d, the model gives %0d", data, case_dropped));
            end
            axi_read(SKIPPED, data);
            if (data != 0) begin
                fail($sformatf("SKIPPED %0d", data));
            end
            axi_read(IRQ_STATUS, data);
            if (((data ^ irq_value) & irq_mask) != 0) begin
                fail($sformatf("IRQ_STATUS %08h, the model gives %08h under %08h", data, irq_value, irq_mask));
            end

            axi_read(SLOT_CYCLES, data);
            register_cycles = longint'(data);
            $display("SLOT_CYCLES %0d, the model estimates %0d within %0d", register_cycles, slot_cycles_value,
                     slot_cycles_tolerance);
            if (register_cycles < slot_cycles_value - slot_cycles_tolerance
                || register_cycles > slot_cycles_value + slot_cycles_tolerance) begin
                if (hold_slot_cycles) begin
                    fail("SLOT_CYCLES differs from the model's estimate by more than its tolerance");
                end else begin
                    $display("NOTE: SLOT_CYCLES differs from the model's estimate by more than its tolerance");
                end
            end
            measured = irq_cycle - close_cycle;
            $display("FIGURE slot_cycles %0d", measured);
            if (irq_cycle < 0 || measured < register_cycles - 2 || measured > register_cycles + CHANNELIZER_LATENCY + 12) begin
                fail($sformatf("window-done interrupt %0d cycles after the closing sample, SLOT_CYCLES %0d", measured,
                               register_cycles));
            end

            read_messages();
            compare_messages();
            compare_records();
            axi_write(CTRL, 32'h0);
        end

        repeat (20) @(posedge clk);
        errors += assertion_errors;
        $display("run %s: %0d cycles, %0d errors", folder, cycle, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
