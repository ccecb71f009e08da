`timescale 1ns/1ps

module tdu_tb;

    // REGISTER MAP
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] COV_BASE = 12'h008;
    localparam logic [11:0] CFG_STATUS = 12'h00C;
    localparam logic [11:0] CORE_STATUS = 12'h100;
    localparam logic [11:0] SEG_COUNT = 12'h104;
    localparam logic [11:0] LOST_COUNT = 12'h108;
    localparam logic [11:0] CUT_COUNT = 12'h10C;
    localparam logic [11:0] DROP_BYTES = 12'h110;
    localparam logic [11:0] FILL_ERRORS = 12'h114;
    localparam logic [11:0] BRANCHES = 12'h118;
    localparam logic [11:0] FETCH_MAX = 12'h11C;
    localparam logic [11:0] COV_CLEAR = 12'h120;
    localparam logic [11:0] COV_ADDR = 12'h124;
    localparam logic [11:0] COV_DATA_LO = 12'h128;
    localparam logic [11:0] COV_DATA_HI = 12'h12C;
    localparam logic [31:0] ID_VALUE = 32'h5444_0108;

    // Core cycles from a reset release to the end of the configuration copy, with margin
    localparam int COPY_BOUND = 400;

    // Cycles a timed walk may take beyond its cost by the specification, between its START and
    // END beats. The cost counts branches only, not the cycle that finds no atom left or the END.
    localparam int WALK_ALLOWANCE = 8;

    // Cycles from the last trace word to the END beat of the segment that the final sync closes
    localparam int TAIL_BOUND = 200;

    // Bare syncs lost in a row by the loss_count run, more than a 16-bit count holds
    localparam int BARE_SYNCS = 65600;

    // Cycles for which the line_buffer run holds res_tready low, long enough for every walk to fill
    // its result buffer and stall
    localparam int LINE_BUFFER_HOLD = 8000;

    // Random seed at the start of each test that +then adds
    localparam int THEN_SEED = 1;

    // CLOCKS AND RESETS
    real         period_ns;
    real         core_high_ns;
    real         core_low_ns;
    logic        core_clk;
    logic        cfg_clk;
    logic        core_rst_n;
    logic        cfg_rst_n;

    initial begin
        period_ns = 1.0667;
        void'($value$plusargs("period_ns=%f", period_ns));
        core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        core_low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
        core_clk = 1'b0;
        forever begin
            #(core_low_ns) core_clk = 1'b1;
            #(core_high_ns) core_clk = 1'b0;
        end
    end

    // cfg_clk starts at an odd phase so that its edges drift across core_clk.
    initial begin
        cfg_clk = 1'b0;
        #3.217;
        forever #5.0 cfg_clk = ~cfg_clk;
    end

    // DESIGN
    logic         trc_valid;
    logic [127:0] trc_data;
    logic         fill_arvalid;
    logic         fill_arready;
    logic [31:0]  fill_araddr;
    logic [7:0]   fill_arlen;
    logic [2:0]   fill_arsize;
    logic [1:0]   fill_arburst;
    logic [3:0]   fill_arid;
    logic         fill_rvalid;
    logic         fill_rready;
    logic [127:0] fill_rdata;
    logic [1:0]   fill_rresp;
    logic         fill_rlast;
    logic [3:0]   fill_rid;
    logic         res_tvalid;
    logic         res_tready;
    logic [127:0] res_tdata;
    logic [15:0]  res_tkeep;
    logic         res_tlast;
    logic         cfg_req;
    logic         cfg_we;
    logic [9:0]   cfg_addr;
    logic [31:0]  cfg_wdata;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;
    logic         cfg_err;
    logic         scan_en;
    logic         test_mode;
    logic [18:0]  scan_in;
    logic [18:0]  scan_out;

    assign scan_en = 1'b0;
    assign test_mode = 1'b0;
    assign scan_in = '0;

    tdu dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .trc_valid    (trc_valid),
        .trc_data     (trc_data),
        .fill_arvalid (fill_arvalid),
        .fill_arready (fill_arready),
        .fill_araddr  (fill_araddr),
        .fill_arlen   (fill_arlen),
        .fill_arsize  (fill_arsize),
        .fill_arburst (fill_arburst),
        .fill_arid    (fill_arid),
        .fill_rvalid  (fill_rvalid),
        .fill_rready  (fill_rready),
        .fill_rdata   (fill_rdata),
        .fill_rresp   (fill_rresp),
        .fill_rlast   (fill_rlast),
        .fill_rid     (fill_rid),
        .res_tvalid   (res_tvalid),
        .res_tready   (res_tready),
        .res_tdata    (res_tdata),
        .res_tkeep    (res_tkeep),
        .res_tlast    (res_tlast),
        .cfg_clk      (cfg_clk),
        .cfg_rst_n    (cfg_rst_n),
        .cfg_req      (cfg_req),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack),
        .cfg_rdata    (cfg_rdata),
        .cfg_err      (cfg_err),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // BENCH UNITS
    tdu_tb_trace_source u_trace (
        .core_clk  (core_clk),
        .trc_valid (trc_valid),
        .trc_data  (trc_data)
    );

    tdu_tb_fill_slave u_fill (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .fill_arvalid (fill_arvalid),
        .fill_arready (fill_arready),
        .fill_araddr  (fill_araddr),
        .fill_arlen   (fill_arlen),
        .fill_arsize  (fill_arsize),
        .fill_arburst (fill_arburst),
        .fill_arid    (fill_arid),
        .fill_rvalid  (fill_rvalid),
        .fill_rready  (fill_rready),
        .fill_rdata   (fill_rdata),
        .fill_rresp   (fill_rresp),
        .fill_rlast   (fill_rlast),
        .fill_rid     (fill_rid)
    );

    tdu_tb_result_sink u_sink (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .res_tvalid (res_tvalid),
        .res_tready (res_tready),
        .res_tdata  (res_tdata),
        .res_tkeep  (res_tkeep),
        .res_tlast  (res_tlast)
    );

    tdu_tb_scoreboard u_score (
        .core_clk   (core_clk),
        .res_tvalid (res_tvalid),
        .res_tready (res_tready),
        .res_tdata  (res_tdata),
        .res_tkeep  (res_tkeep)
    );

    tdu_tb_cfg_driver u_cfg (
        .cfg_clk   (cfg_clk),
        .cfg_rst_n (cfg_rst_n),
        .cfg_req   (cfg_req),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack),
        .cfg_rdata (cfg_rdata),
        .cfg_err   (cfg_err)
    );

    // RUN STATE
    string       test_name;
    string       case_name;
    string       case_path;
    logic [31:0] params [0:15];
    logic [63:0] coverage_expected [0:1023];
    logic [31:0] walk_budget [0:4095];         // 0 for an untimed segment
    int          errors;
    int          segments_used;                // case segments that this run plays
    int          lines_used;                   // trace lines that this run plays
    bit          open_at_end;                  // the played trace ends with a sync whose segment stays open
    bit          open_handed;                  // and that segment went to a tile
    longint      end_byte;                     // first stream byte not played, -1 for the whole trace
    bit          playing;
    realtime     deadline;
    realtime     core_released;

    initial begin
        errors = 0;
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        deadline = 1.0e9;
        core_released = 1.0e9;
    end

    function automatic void fail(input string message);
        errors++;
        if (errors <= 30)
            $display("ERROR %0t bench: %s", $time, message);
    endfunction

    function automatic int total_errors();
        return errors + u_fill.errors + u_sink.errors + u_score.errors + u_cfg.errors;
    endfunction

    task automatic finish_run();
        int count;
        count = total_errors();
        $display("bench: %0d records, %0d beats, %0d fill reads (%0d failed), %0d register accesses, %0d errors",
                 u_score.received, u_sink.beats, u_fill.reads, u_fill.error_bursts, u_cfg.accesses, count);
        if (count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in %s", count, test_name);
        $finish;
    endtask

    // Watchdog, and an early stop once errors pile up
    initial begin
        forever begin
            #1000;
            if ($realtime > deadline) begin
                fail($sformatf("watchdog: run still going at %0t, %0d of %0d segments accounted, %0d records into the next, %0d fill bursts open, last beat at cycle %0d",
                               $time, u_score.item, u_score.item_count, u_score.position < 0 ? 0 : u_score.position,
                               u_fill.outstanding, u_sink.last_beat_cycle));
                finish_run();
            end
            if (total_errors() > 60) begin
                $display("bench: stopping after too many errors");
                finish_run();
            end
        end
    end

    function automatic void extend_deadline(input longint core_cycles);
        deadline = $realtime + real'(core_cycles) * period_ns;
    endfunction

    // REGISTER ACCESS
    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        u_cfg.write(address, data);
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        u_cfg.read(address, data);
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string name,
                              input logic [31:0] mask = '1);
        u_cfg.expect_read(address, value, mask, name);
    endtask

    task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                        input string what, input int tries = 200);
        logic [31:0] data;
        for (int i = 0; i < tries; i++) begin
            reg_read(address, data);
            if ((data & mask) == value)
                return;
        end
        fail($sformatf("%s: register 0x%03h still 0x%08h after %0d reads", what, address, data, tries));
    endtask

    // CASE LOADING
    task automatic load_case(input string name);
        int limit;
        case_name = name;
        case_path = {"tests/cases/", name};
        for (int i = 0; i < 16; i++)
            params[i] = '0;
        $readmemh({case_path, "/params.hex"}, params);
        if (params[2] == 0 || params[7] == 0) begin
            fail($sformatf("case %s is missing or empty", case_path));
            finish_run();
        end
        u_trace.load({case_path, "/trace.hex"}, int'(params[2]));
        u_fill.load({case_path, "/image.hex"}, params[0], int'(params[1]), params[8], params[9]);
        u_score.load(case_path, int'(params[3]), int'(params[7]));
        for (int i = 0; i < 1024; i++)
            coverage_expected[i] = '0;
        if (params[13] != 0)
            $readmemh({case_path, "/cover.hex"}, coverage_expected);
        for (int i = 0; i < 4096; i++)
            walk_budget[i] = '0;
        if (params[14] != 0)
            $readmemh({case_path, "/timing.hex"}, walk_budget);

        if (u_score.check_case() != 0)
            fail($sformatf("case %s: expect.hex and segs.hex disagree", name));
        if (u_trace.sync_count == int'(params[7]) + 1)
            open_at_end = 1'b1;
        else if (u_trace.sync_count == int'(params[7]))
            open_at_end = 1'b0;
        else
            fail($sformatf("case %s: trace holds %0d syncs for %0d segments", name, u_trace.sync_count, params[7]));

        // Optional cut to the first N segments, ending the played trace just after the next sync
        segments_used = int'(params[7]);
        lines_used = int'(params[2]);
        open_handed = open_at_end;
        end_byte = -1;
        if ($value$plusargs("segments=%d", limit) && limit < segments_used) begin
            segments_used = limit;
            end_byte = u_trace.sync_byte[limit] + 15;
            lines_used = u_trace.line_of_byte(end_byte - 1) + 1;
            open_at_end = 1'b1;
            open_handed = 1'b1;
        end
        u_score.segment_count = segments_used;

        $display("bench: case %s, %0d trace lines (%0d played), %0d segments (%0d played), %0d records, image 0x%08h + %0d words",
                 name, params[2], lines_used, params[7], segments_used, params[3], params[0], params[1]);
    endtask

    // Expected counters from the case's own records, for the segments this run plays
    function automatic longint case_branches();
        longint total;
        total = 0;
        for (int s = 0; s < segments_used; s++)
            total += longint'(end_record(s)[55:32]);
        return total;
    endfunction

    function automatic int case_cuts();
        int total;
        total = 0;
        for (int s = 0; s < segments_used; s++)
            total += int'(end_record(s)[56]);
        return total;
    endfunction

    function automatic logic [63:0] end_record(input int segment);
        return u_score.expected[u_score.first_record(segment) + u_score.records_of(segment) - 1];
    endfunction

    function automatic logic [63:0] start_record(input int segment);
        return u_score.expected[u_score.first_record(segment)];
    endfunction

    // Bytes dropped after cuts, from the sync positions: a cut segment keeps 4,096 bytes.
    function automatic longint cut_tails(input int count);
        longint total;
        total = 0;
        for (int s = 0; s < count; s++) begin
            if (end_record(s)[56] && s + 1 < u_trace.sync_count)
                total += u_trace.sync_byte[s + 1] - u_trace.sync_byte[s] - 4096;
        end
        return total;
    endfunction

    // BRING-UP
    task automatic power_on_reset();
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        #100.0;
        #3.1 cfg_rst_n = 1'b1;
        #4.6 core_rst_n = 1'b1;
        u_fill.armed = 1'b1;
        u_sink.armed = 1'b1;
        u_score.armed = 1'b1;
        u_cfg.armed = 1'b1;
    endtask

    task automatic wait_configured(input string what);
        poll(CFG_STATUS, 32'h3, 32'h1, what);
    endtask

    task automatic configure(input logic [31:0] control, input logic [31:0] base);
        reg_write(CTRL, control);
        reg_write(COV_BASE, base);
        reg_expect(CTRL, control, "CTRL", 32'h3);
        reg_expect(COV_BASE, base & 32'hFFFF_0000, "COV_BASE");
        wait_configured("configuration copy");
    endtask

    task automatic clear_coverage();
        reg_write(COV_CLEAR, 32'h1);
        poll(CORE_STATUS, 32'h100, 32'h0, "coverage clear");
    endtask

    task automatic bring_up(input string name);
        load_case(name);
        extend_deadline(200000);
        power_on_reset();
        configure(params[5], params[6]);
        clear_coverage();
    endtask

    // Response timing of the fill port and back-pressure on the result stream, from plusargs
    task automatic apply_knobs(input int latency_min, input int latency_max, input int ready_percent,
                               input bit any_order, input bit mixed, input int tready_mode, input int tready_percent);
        int value;
        if ($value$plusargs("latency_min=%d", value)) latency_min = value;
        if ($value$plusargs("latency_max=%d", value)) latency_max = value;
        if ($value$plusargs("arready=%d", value)) ready_percent = value;
        if ($value$plusargs("reorder=%d", value)) any_order = value != 0;
        if ($value$plusargs("interleave=%d", value)) mixed = value != 0;
        if ($value$plusargs("tready_mode=%d", value)) tready_mode = value;
        if ($value$plusargs("tready=%d", value)) tready_percent = value;
        if (latency_max < latency_min)
            latency_max = latency_min;
        u_fill.set_timing(latency_min, latency_max, ready_percent, any_order, mixed);
        u_sink.set_pattern(tready_mode, tready_percent);
    endtask

    // TRACE PLAYBACK
    // A sync closes the last segment. When the case does not end with one, the bench sends it
    // once every other segment has come out, so that a tile is free for it.
    logic [15:0] closing_sequence;
    logic [7:0]  closing_depth;
    logic [31:0] closing_address;

    task automatic play_pass(input bit pad);
        int tail;
        u_trace.play(0, lines_used - 1, pad, end_byte);
        if ($value$plusargs("tail_words=%d", tail))
            for (int i = 0; i < tail; i++)
                u_trace.drive(1'b1, '0);
        if (open_at_end) begin
            read_sync_payload(segments_used, closing_sequence, closing_depth, closing_address);
        end else begin
            logic [63:0] first;
            logic [63:0] last;
            first = start_record(0);
            last = start_record(segments_used - 1);
            closing_sequence = last[55:40] + 16'd1;
            closing_depth = first[39:32];
            closing_address = first[31:0];
            for (int i = 0; i < 6000 && u_score.next_item() < u_score.item_count - 1; i++)
                u_trace.idle(1);
            u_trace.send_sync(closing_sequence, closing_depth, closing_address);
        end
        u_trace.stop();
    endtask

    task automatic read_sync_payload(input int sync, output logic [15:0] sequence_number, output logic [7:0] depth,
                                     output logic [31:0] address);
        logic [7:0] payload [7];
        for (int k = 0; k < 7; k++)
            payload[k] = u_trace.stream_byte(u_trace.sync_byte[sync] + 8 + k);
        sequence_number = {payload[1], payload[0]};
        depth = payload[2];
        address = {payload[6], payload[5], payload[4], payload[3]};
    endtask

    // Plays the trace lines of segments first to last and lowers trc_valid. The first segment and
    // the sync after the last must start a word, so that no other segment's bytes go with them.
    task automatic play_segments(input int first, input int last);
        int final_line;
        if (u_trace.sync_byte[first] % 16 != 0)
            fail($sformatf("case %s: segment %0d does not start a trace word", case_name, first));
        if (last + 1 < u_trace.sync_count && u_trace.sync_byte[last + 1] % 16 != 0)
            fail($sformatf("case %s: segment %0d does not start a trace word", case_name, last + 1));
        final_line = last + 1 < u_trace.sync_count ? u_trace.sync_line[last + 1] - 1 : lines_used - 1;
        u_trace.play(u_trace.sync_line[first], final_line);
        u_trace.stop();
    endtask

    function automatic longint segment_bytes(input int segment);
        return u_trace.sync_byte[segment + 1] - u_trace.sync_byte[segment];
    endfunction

    task automatic set_decode(input bit enable);
        reg_write(CTRL, enable ? params[5] : params[5] & ~32'h1);
        wait_configured(enable ? "copy with DECODE_EN = 1" : "copy with DECODE_EN = 0");
    endtask

    // Segments lost at the end of the trace keep their LOSS record in the dispatcher, so the stream
    // stays quiet with them due. They count as lost only once every tile is idle and LOST_COUNT
    // holds them and the segment that the final sync opens, which was lost as well because its
    // hand-out would have carried the record.
    task automatic settle_end_losses();
        logic [31:0] status;
        logic [31:0] lost;
        longint      last_beat;
        int          due;
        last_beat = u_sink.last_beat_cycle;
        due = u_score.item_count - u_score.next_item();
        reg_read(CORE_STATUS, status);
        if (status[7:0] != 0)
            return;
        reg_read(LOST_COUNT, lost);
        if (int'(lost) != u_score.epoch_lost + due + 1 || u_sink.last_beat_cycle != last_beat || u_score.position >= 0)
            return;
        $display("bench: %0d segments lost at the end of the trace, LOST_COUNT %0d", due, lost);
        u_score.hold_losses();
    endtask

    // Waits for every expected segment, and gives up once the stream has been quiet for 12,000 cycles.
    // A pass that another pass follows leaves losses at its end to the LOSS record of the next.
    task automatic wait_drained(input string what, input longint limit = 400000, input bit trace_ends = 1'b1);
        longint waited;
        longint quiet;
        waited = 0;
        quiet = 0;
        while (!u_score.finished() && waited < limit && quiet < 12000) begin
            @(posedge core_clk);
            waited++;
            quiet = (playing || u_trace.busy || u_sink.cycle - u_sink.last_beat_cycle < 2) ? 0 : quiet + 1;
            if (trace_ends && u_score.loss_allowed && quiet % 1000 == 999)
                settle_end_losses();
        end
        if (!u_score.finished())
            fail($sformatf("%s: %0d of %0d segments accounted after %0d cycles, %0d records into the next, stream quiet for %0d cycles",
                           what, u_score.item, u_score.item_count, waited,
                           u_score.position < 0 ? 0 : u_score.position, quiet));
        // Nothing more may follow.
        repeat (200) @(posedge core_clk);
    endtask

    // CHECKS AFTER A RUN
    task automatic check_idle_status();
        logic [31:0] data;
        reg_read(CORE_STATUS, data);
        if (data[8])
            fail($sformatf("CORE_STATUS 0x%08h: coverage clear still running", data));
        if ($countones(data[7:0]) > (open_handed ? 1 : 0))
            fail($sformatf("CORE_STATUS 0x%08h: tiles busy after the last record", data));
        if (data[31:9] != 0)
            fail($sformatf("CORE_STATUS 0x%08h: reserved bits set", data));
        if (u_fill.outstanding != 0)
            fail($sformatf("%0d fill bursts never ended", u_fill.outstanding));
    endtask

    task automatic check_counter(input logic [11:0] address, input string name, input longint value);
        reg_expect(address, 32'(value), name);
    endtask

    task automatic check_fill_errors();
        check_counter(FILL_ERRORS, "FILL_ERRORS", u_fill.error_bursts);
    endtask

    // Reads back the coverage words that the case sets and every stride-th other word. A full
    // readout costs about 250 ns of register traffic a word, which the run time cannot afford.
    // With subset set, bits outside the expected ones are errors and missing bits are not.
    task automatic check_coverage(input int stride, input bit subset);
        int words;
        int wrong;
        if (params[13] == 0 && params[5][1]) begin
            $display("bench: coverage not checked, the case gives none");
            return;
        end
        words = 0;
        wrong = 0;
        for (int w = 0; w < 1024; w++) begin
            logic [31:0] low;
            logic [31:0] high;
            logic [63:0] word;
            if (coverage_expected[w] == 0 && (w % stride) != stride / 2)
                continue;
            reg_write(COV_ADDR, 32'(w));
            reg_read(COV_DATA_LO, low);
            reg_read(COV_DATA_HI, high);
            word = {high, low};
            words++;
            if (subset ? (word & ~coverage_expected[w]) != 0 : word != coverage_expected[w]) begin
                wrong++;
                fail($sformatf("coverage slice %0d word %0d: expected 0x%016h got 0x%016h", w / 128, w % 128,
                               coverage_expected[w], word));
            end
        end
        $display("bench: %0d coverage words read, %0d wrong", words, wrong);
    endtask

    // SEG_COUNT and LOST_COUNT. The segment that the final sync opens is handed to a tile only if
    // one is free when it starts; otherwise it is lost, and its LOSS record waits for a later hand-out,
    // as does that of any segments lost just before it.
    task automatic check_segment_counters(input int delivered, input int lost_reported);
        logic [31:0] lost;
        reg_read(LOST_COUNT, lost);
        open_handed = open_at_end;
        if (u_score.held_lost != 0) begin
            open_handed = 1'b0;
            check_counter(LOST_COUNT, "LOST_COUNT", lost_reported + u_score.held_lost + 1);
            check_counter(SEG_COUNT, "SEG_COUNT", delivered);
        end else if (open_at_end && int'(lost) == lost_reported + 1) begin
            open_handed = 1'b0;
            $display("bench: the segment that the final sync opens found no free tile");
            check_counter(SEG_COUNT, "SEG_COUNT", delivered);
        end else begin
            check_counter(LOST_COUNT, "LOST_COUNT", lost_reported);
            check_counter(SEG_COUNT, "SEG_COUNT", delivered + (open_at_end ? 1 : 0));
        end
    endtask

    // Counters of a run whose every segment came out once, in one epoch
    task automatic check_counters_clean(input longint drop_bytes);
        check_segment_counters(u_score.epoch_segments, u_score.epoch_lost);
        check_counter(CUT_COUNT, "CUT_COUNT", u_score.epoch_cuts);
        check_counter(BRANCHES, "BRANCHES", u_score.epoch_branches);
        if (drop_bytes >= 0)
            check_counter(DROP_BYTES, "DROP_BYTES", drop_bytes);
    endtask

    // Dropped bytes of a full pass over the played segments: the case's figure, or ahead of the first
    // sync plus cut tails when the run plays part of the case.
    function automatic longint pass_drop_bytes();
        if (params[12] == 32'hFFFF_FFFF)
            return -1;
        if (segments_used == int'(params[7]))
            return longint'(params[12]);
        return longint'(params[12]) - cut_tails(int'(params[7])) + cut_tails(segments_used);
    endfunction

    task automatic check_case_totals();
        if (segments_used == int'(params[7])) begin
            if (case_branches() != longint'(params[4]))
                fail($sformatf("case: END records carry %0d branches, params say %0d", case_branches(), params[4]));
            if (case_cuts() != int'(params[11]))
                fail($sformatf("case: %0d cut segments, params say %0d", case_cuts(), params[11]));
        end
    endtask

    // Timed walks, START beat to END beat
    task automatic check_walk_times();
        for (int i = 0; i < u_score.item_count; i++) begin
            int     segment;
            longint cycles;
            segment = u_score.item_segment[i];
            if (segment < 0 || u_score.item_pass[i] != 0 || walk_budget[segment] == 0)
                continue;
            if (u_score.item_status[i] != 1) begin
                fail($sformatf("timed segment %0d did not come out whole", segment));
                continue;
            end
            cycles = u_score.item_end_cycle[i] - u_score.item_start_cycle[i];
            $display("bench: segment %0d walked %0d branches in %0d cycles, %0d by the specification and %0d allowed",
                     segment, end_record(segment)[55:32], cycles, walk_budget[segment], WALK_ALLOWANCE);
            if (cycles > longint'(walk_budget[segment]) + WALK_ALLOWANCE)
                fail($sformatf("segment %0d took %0d cycles from START to END, over its %0d cycles by the specification and %0d allowed",
                               segment, cycles, walk_budget[segment], WALK_ALLOWANCE));
        end
    endtask

    // RUNS
    task automatic run_replay(input bit check_cover_full);
        bring_up(case_name);
        case (test_name)
            "fill_error": apply_knobs(2, 40, 70, 1, 1, 1, 60);
            "coverage": apply_knobs(4, 16, 90, 1, 0, 2, 50);
            "smoke": apply_knobs(4, 4, 100, 0, 0, 0, 100);
            "merge": apply_knobs(3, 24, 80, 1, 1, 1, 60);
            default: apply_knobs(3, 24, 80, 1, 1, 0, 100);
        endcase
        check_case_totals();
        u_score.add_pass(0);
        extend_deadline(longint'(lines_used) * 3 + 60000);
        play_pass(1'b0);
        wait_drained("replay");
        check_walk_times();
        if (u_score.lost_segments != 0 || params[10] != 0)
            fail($sformatf("%0d segments lost, the case expects %0d", u_score.lost_segments, params[10]));
        check_counters_clean(pass_drop_bytes());
        check_fill_errors();
        check_idle_status();
        if (params[8] != params[9] && u_fill.error_bursts == 0)
            fail("the fill-error region was never read");
        extend_deadline(1500000);
        check_coverage(check_cover_full ? 16 : 64, 1'b0);
    endtask

    function automatic void list_lost();
        for (int i = 0; i < u_score.item_count; i++) begin
            if (u_score.item_status[i] != 3)
                continue;
            if (u_score.item_segment[i] < 0)
                $display("bench: the segment that closes pass %0d lost", u_score.item_pass[i]);
            else
                $display("bench: segment %0d of pass %0d lost, its sync at trace line %0d", u_score.item_segment[i],
                         u_score.item_pass[i], u_trace.sync_line[u_score.item_segment[i]]);
        end
    endfunction

    // Segments lost while the caches are cold after a reset
    function automatic void report_losses();
        $display("bench: %0d segments lost in %0d LOSS records, %0d at the end of the trace without one",
                 u_score.lost_segments, u_score.loss_records, u_score.held_lost);
        list_lost();
    endfunction

    // The case again with no reset between. Its first sync closes the segment that the first pass
    // left open, which decodes to a START and an empty END because the bytes ahead of it are padding.
    task automatic play_second_pass();
        u_score.add_empty_segment(closing_sequence, closing_depth, closing_address, 0);
        u_score.add_pass(1);
        play_pass(1'b1);
    endtask

    // Losses are allowed in the cold first pass only. The figure counts the branches of the second
    // pass's records against that pass's trace lines, so a lost segment lowers it.
    task automatic run_workload();
        longint figure;
        bring_up(case_name);
        apply_knobs(4, 12, 100, 1, 0, 0, 100);
        check_case_totals();
        u_score.loss_allowed = 1'b1;
        u_score.lossless_pass = 1;
        u_score.add_pass(0);
        extend_deadline(longint'(lines_used) * 6 + 80000);
        play_pass(1'b0);
        wait_drained("workload, first pass", 400000, 1'b0);
        play_second_pass();
        wait_drained("workload, second pass");

        figure = u_score.pass_branches[1] * 1000 / longint'(lines_used);
        $display("FIGURE branches_per_kcycle %0d", figure);
        $display("bench: second pass decoded %0d of %0d segments, %0d branches in %0d trace lines",
                 u_score.pass_segments[1], segments_used, u_score.pass_branches[1], lines_used);
        $display("bench: segments lost in the first pass: %0d, in %0d LOSS records", u_score.pass_lost[0],
                 u_score.pass_loss_records[0]);
        list_lost();

        check_segment_counters(u_score.complete_segments, u_score.lost_segments);
        check_counter(CUT_COUNT, "CUT_COUNT", u_score.cuts);
        check_counter(BRANCHES, "BRANCHES", u_score.branches);
        if (pass_drop_bytes() >= 0)
            check_counter(DROP_BYTES, "DROP_BYTES", 2 * pass_drop_bytes() - u_trace.sync_byte[0]);
        check_fill_errors();
        check_idle_status();

        // Both passes together decode every segment, so coverage must equal the case's.
        extend_deadline(1500000);
        check_coverage(64, 1'b0);
    endtask

    // FETCH_MAX after the warm pass holds remote bank hits only, so it must read the uncontended
    // fetch of 10 cycles. A contended fetch is longer, and every fetch takes 10 cycles at least.
    task automatic run_fetch();
        logic [31:0] fetch;
        bring_up(case_name);
        apply_knobs(4, 4, 100, 0, 0, 0, 100);
        check_case_totals();
        u_score.add_pass(0);
        extend_deadline(longint'(lines_used) * 6 + 80000);

        // Cold pass, then FETCH_MAX cleared by a write
        play_pass(1'b0);
        wait_drained("fetch, first pass", 400000, 1'b0);
        reg_read(FETCH_MAX, fetch);
        $display("bench: FETCH_MAX 0x%08h after the cold pass", fetch);
        if (fetch[5:0] == 0)
            fail("FETCH_MAX is zero after lines were fetched");
        reg_write(FETCH_MAX, 32'h0);
        reg_expect(FETCH_MAX, 32'h0, "FETCH_MAX after a write");

        // Warm pass
        play_second_pass();
        wait_drained("fetch, second pass");
        reg_read(FETCH_MAX, fetch);
        $display("FIGURE remote_fetch_cycles %0d", fetch[5:0]);
        if (fetch[31:6] != 0)
            fail($sformatf("FETCH_MAX 0x%08h has bits above 5:0", fetch));
        if (fetch[5:0] > 10)
            fail($sformatf("FETCH_MAX %0d after the warm pass, above the specification's limit of 10 cycles", fetch[5:0]));
        else if (fetch[5:0] < 10)
            fail($sformatf("FETCH_MAX %0d after the warm pass, shorter than the uncontended fetch of 10 cycles", fetch[5:0]));
        else
            $display("bench: warm remote fetch of %0d cycles, within the specification's limit of 10", fetch[5:0]);
        check_fill_errors();
        check_idle_status();
    endtask

    task automatic run_loss();
        bring_up(case_name);
        apply_knobs(4, 8, 100, 1, 0, 0, 100);
        u_score.loss_allowed = 1'b1;
        u_score.add_pass(0);
        extend_deadline(longint'(lines_used) * 4 + 60000);
        play_pass(1'b0);
        wait_drained("loss");
        $display("bench: %0d segments lost in %0d LOSS records, the case model says %0d",
                 u_score.lost_segments, u_score.loss_records, params[10]);
        list_lost();
        if (u_score.lost_segments + u_score.held_lost != int'(params[10]))
            fail($sformatf("%0d segments lost, the case is built to lose %0d", u_score.lost_segments + u_score.held_lost,
                           params[10]));
        check_segment_counters(u_score.complete_segments, u_score.lost_segments);
        check_counter(CUT_COUNT, "CUT_COUNT", u_score.cuts);
        check_counter(BRANCHES, "BRANCHES", u_score.branches);
        check_fill_errors();
        check_idle_status();
    endtask

    task automatic core_reset_pulse(input int cycles, input bit between_cfg_edges, output int release_line);
        realtime asserted;
        if (between_cfg_edges) begin
            @(posedge cfg_clk);
            #0.3;
        end
        @(posedge core_clk);
        #0.2 core_rst_n = 1'b0;
        asserted = $realtime;
        repeat (cycles) @(posedge core_clk);
        #0.2 core_rst_n = 1'b1;
        core_released = $realtime;
        release_line = u_trace.position;
        u_score.core_reset();
        if (between_cfg_edges && $realtime - asserted >= 10.0)
            fail("the short core reset spans a cfg_clk edge");
    endtask

    // Each resync after a core reset lands on a segment that began after the release, and no segment
    // that began after the copy may be missing.
    task automatic check_reset_epochs(input int releases [2]);
        if (u_score.landed.size() != 2) begin
            fail($sformatf("%0d segments opened epochs after two core resets", u_score.landed.size()));
            return;
        end
        for (int k = 0; k < 2; k++) begin
            int landing;
            int from;
            landing = u_score.landed[k];
            from = (k == 0) ? 0 : u_score.landed[k - 1];
            if (u_trace.sync_line[u_score.item_segment[landing]] < releases[k])
                fail($sformatf("segment %0d came out after core reset %0d, but began before its release at line %0d",
                               u_score.item_segment[landing], k, releases[k]));
            for (int i = from; i < landing; i++)
                if (u_score.item_status[i] == 4 && u_trace.sync_line[u_score.item_segment[i]] > releases[k] + COPY_BOUND)
                    fail($sformatf("segment %0d (sync at line %0d) is missing after core reset %0d released at line %0d",
                                   u_score.item_segment[i], u_trace.sync_line[u_score.item_segment[i]], k, releases[k]));
        end
    endtask

    task automatic run_reset_core();
        int          releases [2];
        int          first;
        logic [31:0] data;
        bring_up(case_name);
        apply_knobs(30, 90, 50, 1, 1, 0, 100);
        u_score.loss_allowed = 1'b1;
        u_score.add_pass(0);
        extend_deadline(longint'(lines_used) * 4 + 200000);
        playing = 1'b1;
        fork
            begin
                play_pass(1'b0);
                playing = 1'b0;
            end
        join_none

        // Long core reset in mid-traffic, with a fill burst outstanding and an AR waiting for arready
        for (int i = 0; i < 100000 && playing
             && !(u_trace.position >= 1000 && u_fill.outstanding >= 1 && fill_arvalid && !fill_arready); i++)
            @(posedge core_clk);
        u_fill.arready_percent = 0;
        if (u_fill.outstanding < 1 || !fill_arvalid)
            fail($sformatf("core reset with %0d fill bursts outstanding and arvalid %0d, wanted one and 1",
                           u_fill.outstanding, fill_arvalid));
        $display("bench: core reset at line %0d with %0d fill bursts outstanding", u_trace.position, u_fill.outstanding);
        fork
            begin
                core_reset_pulse(200, 1'b0, releases[0]);
            end
            begin
                realtime answered;
                #3.0;
                reg_expect(CTRL, params[5], "CTRL during a core reset", 32'h3);
                reg_expect(COV_BASE, params[6] & 32'hFFFF_0000, "COV_BASE during a core reset");
                u_fill.arready_percent = 50;

                // A core-side request raised during the reset waits for the copy after it.
                reg_read(LOST_COUNT, data);
                answered = $realtime;
                if (answered < core_released)
                    fail("a core-side read was acknowledged during a core reset");
                if (data != 0)
                    fail($sformatf("LOST_COUNT %0d after a core reset", data));
            end
        join
        reg_write(COV_ADDR, 32'h155);
        reg_expect(COV_ADDR, 32'h155, "COV_ADDR after a core reset", 32'h3FF);
        reg_expect(CFG_STATUS, 32'h1, "CFG_STATUS after a core reset");
        reg_expect(CTRL, params[5], "CTRL after a core reset", 32'h3);

        // Four-cycle core reset between two cfg_clk edges, once a segment has opened the new epoch,
        // and an access in the first cfg_clk cycle after it
        for (int i = 0; i < 100000 && playing && u_score.landed.size() < 1; i++)
            @(posedge core_clk);
        core_reset_pulse(4, 1'b1, releases[1]);
        $display("bench: short core reset ends at line %0d", releases[1]);
        reg_write(COV_ADDR, 32'h2AA);
        reg_expect(COV_ADDR, 32'h2AA, "COV_ADDR after a short core reset", 32'h3FF);
        reg_expect(CFG_STATUS, 32'h1, "CFG_STATUS after a short core reset");

        while (playing)
            @(posedge core_clk);
        wait_drained("core resets");
        report_losses();
        check_reset_epochs(releases);

        // Bytes from the short reset's release up to the first segment decoded after it
        if (u_score.landed.size() == 2) begin
            longint dropped;
            first = u_score.item_segment[u_score.landed[1]];
            dropped = u_trace.sync_byte[first] - 16 * u_trace.valid_lines_before(releases[1]);
            reg_read(DROP_BYTES, data);
            if (longint'(data) > dropped || longint'(data) < dropped - 16 * 8)
                fail($sformatf("DROP_BYTES %0d after the short core reset, expected %0d less at most 128", data, dropped));
        end
        check_segment_counters(u_score.epoch_segments, u_score.epoch_lost);
        check_counter(CUT_COUNT, "CUT_COUNT", u_score.epoch_cuts);
        check_counter(BRANCHES, "BRANCHES", u_score.epoch_branches);
        check_idle_status();
        check_coverage(64, 1'b1);
    endtask

    task automatic run_reset_cfg();
        int          assert_line;
        int          write_line;
        int          enable_line;
        int          gap_first;
        int          gap_last;
        logic [31:0] data;
        logic        err;
        bit          timed_out;
        bring_up(case_name);
        apply_knobs(4, 20, 80, 1, 0, 0, 100);
        u_score.loss_allowed = 1'b1;
        u_score.add_pass(0);
        extend_deadline(longint'(lines_used) * 4 + 200000);
        playing = 1'b1;
        fork
            begin
                play_pass(1'b0);
                playing = 1'b0;
            end
        join_none

        for (int i = 0; i < 100000 && playing && u_trace.position < 1200; i++)
            @(posedge core_clk);
        reg_read(CORE_STATUS, data);
        if (data[7:0] == 0)
            fail($sformatf("CORE_STATUS 0x%08h in mid-traffic shows no busy tile", data));
        @(posedge cfg_clk);
        #2.3 cfg_rst_n = 1'b0;
        assert_line = u_trace.position;
        u_score.allow_gap();
        $display("bench: cfg_clk reset at line %0d, %0t", assert_line, $time);

        // A request raised during the reset is served only after it.
        repeat (4) @(posedge cfg_clk);
        fork
            u_cfg.access(1'b0, CTRL, '0, data, err, timed_out);
            begin
                repeat (6) @(posedge cfg_clk);
                #1.7 cfg_rst_n = 1'b1;
            end
        join
        if (timed_out || err || data[1:0] != 2'b00)
            fail($sformatf("CTRL read across the cfg_clk reset: 0x%08h err %0d timeout %0d, expected the default 0",
                           data, err, timed_out));
        reg_expect(COV_BASE, 32'h0, "COV_BASE after a cfg_clk reset");
        reg_expect(ID, ID_VALUE, "ID after a cfg_clk reset");

        // Core-side registers were not reset; the request waits for the copy.
        reg_read(SEG_COUNT, data);
        if (int'(data) < u_score.complete_segments)
            fail($sformatf("SEG_COUNT %0d after a cfg_clk reset, %0d segments had come out", data,
                           u_score.complete_segments));

        // Let a sync pass while decode is off, then configure again.
        for (int s = 0; s < segments_used; s++) begin
            if (u_trace.sync_line[s] > assert_line + 100) begin
                while (u_trace.position <= u_trace.sync_line[s] + 2 && playing)
                    @(posedge core_clk);
                break;
            end
        end
        write_line = u_trace.position;
        reg_write(CTRL, params[5]);
        reg_write(COV_BASE, params[6]);
        wait_configured("copy after a cfg_clk reset");
        enable_line = u_trace.position;
        $display("bench: configuration written at line %0d, in the core by line %0d, %0t", write_line, enable_line, $time);

        while (playing)
            @(posedge core_clk);
        wait_drained("cfg_clk reset");
        report_losses();

        gap_first = -1;
        gap_last = -1;
        for (int s = 0; s < segments_used; s++) begin
            int line;
            line = u_trace.sync_line[s];
            if (u_score.item_status[s] == 4) begin
                if (gap_first < 0)
                    gap_first = s;
                gap_last = s;
                if (line < assert_line || line > enable_line + COPY_BOUND)
                    fail($sformatf("segment %0d (sync at line %0d) is missing, decode was off from line %0d to %0d",
                                   s, line, assert_line, enable_line));
            end
            if (u_score.item_status[s] == 1 && line > assert_line + 100 && line < write_line)
                fail($sformatf("segment %0d (sync at line %0d) was decoded while the configuration was missing", s, line));
        end
        if (gap_first < 0) begin
            fail("no segment was dropped around the cfg_clk reset");
        end else if (pass_drop_bytes() >= 0 && gap_last + 1 < u_trace.sync_count) begin
            longint dropped;
            dropped = pass_drop_bytes() + u_trace.sync_byte[gap_last + 1] - u_trace.sync_byte[gap_first];
            for (int s = gap_first; s <= gap_last; s++)
                if (end_record(s)[56])
                    dropped -= u_trace.sync_byte[s + 1] - u_trace.sync_byte[s] - 4096;
            check_counter(DROP_BYTES, "DROP_BYTES", dropped);
        end
        check_segment_counters(u_score.complete_segments, u_score.lost_segments);
        check_counter(CUT_COUNT, "CUT_COUNT", u_score.cuts);
        check_counter(BRANCHES, "BRANCHES", u_score.branches);
        check_idle_status();
        check_coverage(64, 1'b1);
    endtask

    // Register map, decode of every address bit, and the decode enable
    task automatic run_registers();
        logic [31:0] data;
        logic        err;
        bit          timed_out;
        logic [11:0] mapped [16];
        load_case(case_name);
        extend_deadline(400000);
        power_on_reset();
        apply_knobs(4, 4, 100, 0, 0, 0, 100);

        // Reset values
        reg_expect(ID, ID_VALUE, "ID");
        reg_expect(CTRL, 32'h0, "CTRL after reset", 32'h3);
        reg_expect(COV_BASE, 32'h0, "COV_BASE after reset");
        wait_configured("copy after power-on reset");
        foreach (mapped[i])
            mapped[i] = 12'(4 * i);
        for (int i = 4; i < 16; i++)
            mapped[i] = 12'h100 + 12'(4 * (i - 4));
        for (int i = 4; i < 13; i++)
            if (mapped[i] != COV_CLEAR)
                reg_expect(mapped[i], 32'h0, $sformatf("core register 0x%03h after reset", mapped[i]));
        reg_expect(COV_ADDR, 32'h0, "COV_ADDR after reset");
        reg_expect(COV_DATA_LO, 32'h0, "COV_DATA_LO after reset");
        reg_expect(COV_DATA_HI, 32'h0, "COV_DATA_HI after reset");
        clear_coverage();

        // Read and write fields
        reg_write(CTRL, 32'hFFFF_FFFF);
        reg_expect(CTRL, 32'h3, "CTRL all ones", 32'h3);
        reg_write(CTRL, 32'h0000_0002);
        reg_expect(CTRL, 32'h2, "CTRL", 32'h3);
        reg_write(COV_BASE, 32'hFFFF_FFFF);
        reg_expect(COV_BASE, 32'hFFFF_0000, "COV_BASE all ones");
        reg_write(COV_BASE, 32'h1234_5678);
        reg_expect(COV_BASE, 32'h1234_0000, "COV_BASE");
        reg_write(COV_ADDR, 32'h0000_03FF);
        reg_expect(COV_ADDR, 32'h3FF, "COV_ADDR", 32'h3FF);
        reg_write(COV_ADDR, 32'h0000_0281);
        reg_expect(COV_ADDR, 32'h281, "COV_ADDR", 32'h3FF);

        // Writes to read-only registers are acknowledged and change nothing.
        for (int i = 0; i < 16; i++) begin
            if (mapped[i] == CTRL || mapped[i] == COV_BASE || mapped[i] == COV_ADDR || mapped[i] == COV_CLEAR
                || mapped[i] == FETCH_MAX)
                continue;
            reg_write(mapped[i], 32'hFFFF_FFFF);
        end
        reg_expect(ID, ID_VALUE, "ID after a write");
        reg_expect(CFG_STATUS, 32'h1, "CFG_STATUS after a write");
        for (int i = 4; i < 11; i++)
            reg_expect(mapped[i], 32'h0, $sformatf("register 0x%03h after a write", mapped[i]));
        reg_expect(COV_DATA_LO, 32'h0, "COV_DATA_LO after a write");
        reg_expect(COV_DATA_HI, 32'h0, "COV_DATA_HI after a write");

        // Every address one bit away from a register, and a few others, is unmapped.
        for (int i = 0; i < 16; i++) begin
            for (int b = 2; b < 12; b++) begin
                logic [11:0] address;
                bit          hit;
                address = mapped[i] ^ (12'd1 << b);
                hit = 1'b0;
                foreach (mapped[j])
                    if (mapped[j] == address)
                        hit = 1'b1;
                if (hit)
                    continue;
                u_cfg.access(b[0], address, 32'hFFFF_FFFF, data, err, timed_out);
                if (timed_out || !err || data != 0)
                    fail($sformatf("%s 0x%03h: err %0d rdata 0x%08h timeout %0d, expected an error and 0",
                                   b[0] ? "write" : "read", address, err, data, timed_out));
            end
        end
        reg_expect(CTRL, 32'h2, "CTRL after unmapped writes", 32'h3);
        reg_expect(COV_BASE, 32'h1234_0000, "COV_BASE after unmapped writes");
        reg_expect(COV_ADDR, 32'h281, "COV_ADDR after unmapped writes", 32'h3FF);
        u_cfg.access(1'b0, COV_CLEAR, '0, data, err, timed_out);
        if (timed_out || err)
            fail("read of COV_CLEAR not acknowledged without error");

        // Decode disabled: every byte is dropped and counted.
        configure(params[5] & ~32'h1, params[6]);
        clear_coverage();
        play_pass(1'b0);
        repeat (3000) @(posedge core_clk);
        if (u_score.received != 0)
            fail($sformatf("%0d records with DECODE_EN = 0", u_score.received));
        check_counter(SEG_COUNT, "SEG_COUNT with DECODE_EN = 0", 0);

        // The dispatcher may hold the last word back while it looks for a sync across the word edge.
        reg_read(DROP_BYTES, data);
        if (longint'(data) > u_trace.bytes_driven || longint'(data) < u_trace.bytes_driven - 16)
            fail($sformatf("DROP_BYTES %0d with DECODE_EN = 0, %0d bytes were driven", data, u_trace.bytes_driven));

        // Decode enabled: the same trace, then every counter
        begin
            longint dropped_before;
            dropped_before = u_trace.bytes_driven;
            configure(params[5], params[6]);
            u_score.add_pass(0);
            extend_deadline(longint'(lines_used) * 3 + 400000);
            play_pass(1'b0);
            wait_drained("registers");
            check_counters_clean(pass_drop_bytes() < 0 ? -1 : dropped_before + pass_drop_bytes());
        end
        check_fill_errors();
        reg_read(FETCH_MAX, data);
        if (data[5:0] == 0)
            fail("FETCH_MAX is zero after a decode");
        reg_write(FETCH_MAX, 32'h1234_5678);
        reg_expect(FETCH_MAX, 32'h0, "FETCH_MAX after a write");
        check_idle_status();
        check_coverage(64, 1'b0);

        // Clear, with a coverage read while it runs
        reg_write(COV_CLEAR, 32'h1);
        reg_write(COV_ADDR, 32'h0);
        poll(CORE_STATUS, 32'h100, 32'h0, "coverage clear");
        for (int w = 0; w < 1024; w += 73) begin
            logic [31:0] low;
            logic [31:0] high;
            reg_write(COV_ADDR, 32'(w));
            reg_read(COV_DATA_LO, low);
            reg_read(COV_DATA_HI, high);
            if ({high, low} != 0)
                fail($sformatf("coverage word %0d is 0x%08h%08h after a clear", w, high, low));
        end
    endtask

    task automatic run_coverage();
        run_replay(1'b1);

        // A clear with a read of the same slice words while it runs
        reg_write(COV_CLEAR, 32'h1);
        for (int w = 0; w < 1024; w += 128)
            reg_write(COV_ADDR, 32'(w));
        poll(CORE_STATUS, 32'h100, 32'h0, "coverage clear");
        for (int w = 0; w < 1024; w++) begin
            logic [31:0] low;
            logic [31:0] high;
            if (coverage_expected[w] == 0)
                continue;
            reg_write(COV_ADDR, 32'(w));
            reg_read(COV_DATA_LO, low);
            reg_read(COV_DATA_HI, high);
            if ({high, low} != 0)
                fail($sformatf("coverage word %0d is 0x%08h%08h after a clear", w, high, low));
        end
    endtask

    // With res_tready held low, each walk fills its result buffer with the call that goes back to the
    // ring's first line, and then waits in that line for as long as the hold lasts.
    task automatic run_line_buffer();
        bring_up(case_name);
        apply_knobs(4, 12, 100, 1, 0, 0, 100);
        check_case_totals();
        u_score.add_pass(0);
        extend_deadline(longint'(lines_used) * 3 + LINE_BUFFER_HOLD + 60000);
        u_sink.set_pattern(3, 0);
        play_pass(1'b0);
        repeat (LINE_BUFFER_HOLD) @(posedge core_clk);
        u_sink.set_pattern(0, 100);
        wait_drained("line buffer");
        check_counters_clean(pass_drop_bytes());
        check_fill_errors();
        check_idle_status();
        check_coverage(64, 1'b0);
    endtask

    // The final sync must hand over the segment ahead of it with no more trace behind it.
    task automatic run_dispatch_tail();
        longint last_word;
        bring_up(case_name);
        apply_knobs(4, 4, 100, 0, 0, 0, 100);
        check_case_totals();
        u_score.add_pass(0);
        extend_deadline(longint'(lines_used) * 3 + 60000);
        play_pass(1'b0);
        last_word = u_score.cycle;
        while (!u_score.finished() && u_score.cycle - last_word < TAIL_BOUND)
            @(posedge core_clk);
        if (u_score.finished())
            $display("bench: the segment that the final sync closes ended %0d cycles after the last trace word",
                     u_score.item_end_cycle[0] - last_word);
        else
            fail($sformatf("the segment that the final sync closes is not out %0d cycles after the last trace word",
                           TAIL_BOUND));
        wait_drained("dispatch tail");
        check_counters_clean(pass_drop_bytes());
        check_fill_errors();
        check_idle_status();
    endtask

    // Syncs during a cfg_clk reset and before the copy after it, each in a segment of one word
    task automatic run_reset_cfg_sync();
        int          next;
        bring_up(case_name);
        apply_knobs(4, 4, 100, 0, 0, 0, 100);
        check_case_totals();
        u_score.add_pass(0);
        for (int s = 1; s <= 5; s++)
            u_score.drop_item(s);
        extend_deadline(200000);

        // Segment 0 starts before the reset, and the sync of segment 1 closes it.
        play_segments(0, 0);
        repeat (50) @(posedge core_clk);

        // Ten cfg_clk cycles of reset, with syncs 1, 6 and 9 cycles into it
        @(posedge cfg_clk);
        #2.3 cfg_rst_n = 1'b0;
        $display("bench: cfg_clk reset at %0t", $time);
        next = 1;
        for (int k = 1; k <= 10; k++) begin
            @(posedge cfg_clk);
            if (k == 1 || k == 6 || k == 9) begin
                play_segments(next, next);
                $display("bench: sync of segment %0d at %0t, %0d cfg_clk cycles into the reset", next, $time, k);
                next++;
            end
        end
        #1.7 cfg_rst_n = 1'b1;

        // A sync two cycles after the release, and one once the defaults are in the core
        repeat (2) @(posedge cfg_clk);
        play_segments(4, 4);
        wait_configured("copy of the defaults after a cfg_clk reset");
        reg_expect(CTRL, 32'h0, "CTRL after a cfg_clk reset", 32'h3);
        play_segments(5, 5);
        configure(params[5], params[6]);
        play_segments(6, 7);

        wait_drained("syncs across a cfg_clk reset");
        check_counters_clean(u_trace.sync_byte[6] - u_trace.sync_byte[1]);
        check_fill_errors();
        check_idle_status();
        check_coverage(64, 1'b0);
    endtask

    // Every tile held with res_tready low while BARE_SYNCS segments of 15 bytes arrive at line rate
    task automatic run_loss_count();
        int burst_line;
        bring_up(case_name);
        apply_knobs(4, 8, 100, 1, 0, 0, 100);
        u_score.loss_allowed = 1'b1;
        for (int s = 0; s < 8; s++)
            u_score.add_segment(s, 0);
        u_score.add_lost_run(BARE_SYNCS, 0);
        u_score.add_segment(8, 0);
        extend_deadline(longint'(lines_used) * 3 + BARE_SYNCS + 100000);

        // The bare syncs go in at the pause ahead of the last segment, once the tiles drain.
        burst_line = u_trace.line_of_byte(u_trace.sync_byte[8] - 1) + 1;
        u_sink.set_pattern(3, 0);
        u_trace.play(0, burst_line - 1);
        u_trace.send_bare_syncs(BARE_SYNCS);
        u_sink.set_pattern(0, 100);
        u_trace.play(burst_line, lines_used - 1);
        u_trace.stop();
        wait_drained("loss count");

        $display("bench: %0d segments lost in %0d LOSS records, %0d played", u_score.lost_segments,
                 u_score.loss_records, BARE_SYNCS);
        for (int i = 0; i < u_score.item_count; i++)
            if (u_score.item_status[i] != (i == 8 ? 3 : 1))
                fail($sformatf("%s ends with status %0d", u_score.describe(i), u_score.item_status[i]));
        check_segment_counters(u_score.complete_segments, BARE_SYNCS);
        check_counter(CUT_COUNT, "CUT_COUNT", 0);
        check_counter(BRANCHES, "BRANCHES", u_score.branches);
        check_counter(DROP_BYTES, "DROP_BYTES", params[12]);
        check_fill_errors();
        check_idle_status();
    endtask

    // Segments dropped with DECODE_EN = 0 between a call and its cross return, and ahead of a sync
    // deeper than the merge unit has counted; then two losses on either side of a dropped segment
    task automatic run_decode_gap();
        bring_up(case_name);
        apply_knobs(4, 8, 100, 1, 0, 0, 100);
        u_score.loss_allowed = 1'b1;
        u_score.add_pass(0);
        u_score.drop_item(1);
        u_score.drop_item(3);
        u_score.drop_item(14);
        extend_deadline(longint'(lines_used) * 3 + 200000);

        play_segments(0, 0);
        set_decode(1'b0);
        play_segments(1, 1);
        set_decode(1'b1);
        play_segments(2, 2);
        set_decode(1'b0);
        play_segments(3, 3);
        set_decode(1'b1);
        play_segments(4, 4);
        for (int i = 0; i < 20000 && u_score.next_item() < 5; i++)
            @(posedge core_clk);

        // Every tile held by a walk of 1,000 calls
        u_sink.set_pattern(3, 0);
        play_segments(5, 13);
        set_decode(1'b0);
        play_segments(14, 14);
        set_decode(1'b1);
        play_segments(15, 15);
        u_sink.set_pattern(0, 100);
        repeat (4000) @(posedge core_clk);
        play_segments(16, 17);
        wait_drained("decode gaps");

        $display("bench: %0d segments lost in %0d LOSS records", u_score.lost_segments, u_score.loss_records);
        for (int i = 0; i < u_score.item_count; i++)
            if (u_score.item_status[i] != (i == 13 || i == 15 ? 3 : i == 1 || i == 3 || i == 14 ? 6 : 1))
                fail($sformatf("%s ends with status %0d", u_score.describe(i), u_score.item_status[i]));
        if (u_score.loss_records != 1)
            fail($sformatf("%0d LOSS records for two losses on either side of a dropped segment", u_score.loss_records));
        check_counters_clean(segment_bytes(1) + segment_bytes(3) + segment_bytes(14));
        check_fill_errors();
        check_idle_status();
    endtask

    // MAIN
    task automatic run_test();
        case (test_name)
            "workload": run_workload();
            "fetch": run_fetch();
            "loss": run_loss();
            "reset_core": run_reset_core();
            "reset_cfg": run_reset_cfg();
            "registers": run_registers();
            "coverage": run_coverage();
            "line_buffer": run_line_buffer();
            "dispatch_tail": run_dispatch_tail();
            "reset_cfg_sync": run_reset_cfg_sync();
            "loss_count": run_loss_count();
            "decode_gap": run_decode_gap();
            default: run_replay(1'b0);
        endcase
    endtask

    // The sign-off command allows twelve runs, so +then=a+b plays more tests in the same
    // simulation, each on its own case from a power-on reset. Each starts from the same random
    // state, so it behaves the same wherever it stands in the list.
    task automatic run_then(input string list);
        string names [$];
        int    from;
        from = 0;
        for (int i = 0; i <= list.len(); i++)
            if (i == list.len() || list[i] == "+") begin
                if (i > from)
                    names.push_back(list.substr(from, i - 1));
                from = i + 1;
            end
        foreach (names[n]) begin
            test_name = names[n];
            case_name = names[n];
            $display("bench: then test %s", test_name);
            u_score.new_case();
            u_fill.error_bursts = 0;
            void'($urandom(THEN_SEED));
            run_test();
        end
    endtask

    initial begin
        int    seed;
        string then_list;
        // Let the units' own initial blocks clear their state before the case is
        // loaded into them. The standard leaves the order of initial blocks open.
        #0;
        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "smoke";
        if (!$value$plusargs("case=%s", case_name))
            case_name = test_name;
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        $display("bench: test %s, case %s, core_clk period %0.4f ns", test_name, case_name, period_ns);

        run_test();
        if ($value$plusargs("then=%s", then_list))
            run_then(then_list);
        finish_run();
    end

endmodule
