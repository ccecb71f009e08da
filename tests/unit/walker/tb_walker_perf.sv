module tb_walker_perf;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    longint cycle = 0;

    always #5 clk = !clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // RUN SETTINGS
    string  dir = ".";
    int     latency = 10;               // request register to beat 1 in the input register
    int     jitter = 0;                 // extra latency, uniform 0 to jitter
    int     busy_percent = 0;           // cycles with lreq_ready low
    int     cold = 0;                   // extra latency on the first fetch of a line
    int     cov_busy = 0;               // cycles with cov_ready low
    int     rec_busy = 0;               // cycles with rec_wready low
    int     period = 0;                 // segment hand-out period, 0 for as soon as the tile is free
    int     limit = 0;                  // segments to play, 0 for all
    int     verbose = 1;

    // CASE FILES
    logic [127:0] seg_index [0:4095];
    logic [127:0] seg_words [0:262143];
    logic [63:0]  seg_records [0:65535];
    logic [255:0] image [0:65535];
    logic [63:0]  expect_cover [0:1023];
    logic [31:0]  params [0:4];
    int           segments;
    logic [26:0]  image_first;
    int           image_lines;

    // DUT WIRING
    logic         seg_valid = 1'b0;
    logic         seg_first = 1'b0;
    logic         seg_last = 1'b0;
    logic [127:0] seg_data = '0;
    logic [12:0]  seg_len = '0;
    logic         seg_cut = 1'b0;
    logic         seg_release;
    logic         sync_valid;
    logic [15:0]  sync_seq;
    logic [7:0]   sync_depth;
    logic [31:0]  sync_addr;
    logic         sync_cut;
    logic         atom_valid;
    logic         atom_taken;
    logic         atom_pop;
    logic         target_valid;
    logic [31:0]  target_addr;
    logic         target_pop;
    logic         parse_done;
    logic         parse_error;
    logic         walk_done;
    logic         lreq_valid;
    logic [26:0]  lreq_line;
    logic [1:0]   lreq_slot;
    logic         lreq_ready = 1'b1;
    logic         lrsp_valid = 1'b0;
    logic [1:0]   lrsp_slot = '0;
    logic         lrsp_beat = 1'b0;
    logic         lrsp_err = 1'b0;
    logic [127:0] lrsp_data = '0;
    logic         cov_valid;
    logic [9:0]   cov_addr;
    logic [63:0]  cov_mask;
    logic         cov_ready = 1'b1;
    logic         rec_wvalid;
    logic [63:0]  rec_wdata;
    logic         rec_wready = 1'b1;
    logic [5:0]   stat_fetch_max;
    logic         walk_busy;
    logic         cfg_cov_en = 1'b0;
    logic [15:0]  cfg_cov_base = '0;

    tdu_parser u_parser (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .seg_valid    (seg_valid),
        .seg_first    (seg_first),
        .seg_last     (seg_last),
        .seg_data     (seg_data),
        .seg_len      (seg_len),
        .seg_cut      (seg_cut),
        .seg_release  (seg_release),
        .sync_valid   (sync_valid),
        .sync_seq     (sync_seq),
        .sync_depth   (sync_depth),
        .sync_addr    (sync_addr),
        .sync_cut     (sync_cut),
        .atom_valid   (atom_valid),
        .atom_taken   (atom_taken),
        .atom_pop     (atom_pop),
        .target_valid (target_valid),
        .target_addr  (target_addr),
        .target_pop   (target_pop),
        .parse_done   (parse_done),
        .parse_error  (parse_error),
        .walk_done    (walk_done)
    );

    tdu_walker u_walker (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .tile_id        (3'd0),
        .cfg_cov_en     (cfg_cov_en),
        .cfg_cov_base   (cfg_cov_base),
        .sync_valid     (sync_valid),
        .sync_seq       (sync_seq),
        .sync_depth     (sync_depth),
        .sync_addr      (sync_addr),
        .sync_cut       (sync_cut),
        .atom_valid     (atom_valid),
        .atom_taken     (atom_taken),
        .atom_pop       (atom_pop),
        .target_valid   (target_valid),
        .target_addr    (target_addr),
        .target_pop     (target_pop),
        .parse_done     (parse_done),
        .parse_error    (parse_error),
        .walk_done      (walk_done),
        .lreq_valid     (lreq_valid),
        .lreq_line      (lreq_line),
        .lreq_slot      (lreq_slot),
        .lreq_ready     (lreq_ready),
        .lrsp_valid     (lrsp_valid),
        .lrsp_slot      (lrsp_slot),
        .lrsp_beat      (lrsp_beat),
        .lrsp_err       (lrsp_err),
        .lrsp_data      (lrsp_data),
        .cov_valid      (cov_valid),
        .cov_addr       (cov_addr),
        .cov_mask       (cov_mask),
        .cov_ready      (cov_ready),
        .rec_wvalid     (rec_wvalid),
        .rec_wdata      (rec_wdata),
        .rec_wready     (rec_wready),
        .stat_fetch_max (stat_fetch_max),
        .stat_clear     (1'b0),
        .walk_busy      (walk_busy)
    );

    // LINE SERVER
    // Beats leave one a cycle, the two beats of a line back to back, in order of readiness.
    typedef struct {
        logic [26:0] line;
        logic [1:0]  slot;
        longint      due;
    } request_t;

    request_t requests[$];
    request_t serving;
    logic     second_beat = 1'b0;
    bit       fetched [logic [26:0]];
    int       requests_made = 0;

    function automatic logic [127:0] beat_data(logic [26:0] line, logic beat);
        int offset = int'(line - image_first);
        if (offset < 0 || offset >= image_lines)
            return '0;
        return beat ? image[offset][255:128] : image[offset][127:0];
    endfunction

    function automatic logic line_fails(logic [26:0] line);
        int offset = int'(line - image_first);
        return offset < 0 || offset >= image_lines;
    endfunction

    always @(posedge clk) begin
        int extra;
        lreq_ready <= busy_percent == 0 || $urandom_range(99) >= busy_percent;
        cov_ready <= cov_busy == 0 || $urandom_range(99) >= cov_busy;
        rec_wready <= rec_busy == 0 || $urandom_range(99) >= rec_busy;
        if (lreq_valid) begin
            extra = jitter ? $urandom_range(jitter) : 0;
            if (cold && !fetched.exists(lreq_line))
                extra += cold;
            fetched[lreq_line] = 1'b1;
            requests.push_back('{lreq_line, lreq_slot, cycle + latency - 2 + extra});
            requests_made++;
        end
        lrsp_valid <= 1'b0;
        if (second_beat) begin
            lrsp_valid <= 1'b1;
            lrsp_slot <= serving.slot;
            lrsp_beat <= 1'b1;
            lrsp_err <= line_fails(serving.line);
            lrsp_data <= beat_data(serving.line, 1'b1);
            second_beat <= 1'b0;
        end else begin
            for (int k = 0; k < requests.size(); k++) begin
                if (requests[k].due <= cycle) begin
                    serving = requests[k];
                    requests.delete(k);
                    lrsp_valid <= 1'b1;
                    lrsp_slot <= serving.slot;
                    lrsp_beat <= 1'b0;
                    lrsp_err <= line_fails(serving.line);
                    lrsp_data <= beat_data(serving.line, 1'b0);
                    second_beat <= 1'b1;
                    break;
                end
            end
        end
    end

    // SEGMENT TIMES AND STALLS
    localparam int CAUSES = 14;
    string cause_names[CAUSES] = '{"branch", "start", "end", "atom", "target", "rec", "cov", "far",
                                   "step", "restart", "inflight", "replaced", "unrequested", "other"};
    typedef enum int {C_BRANCH, C_START, C_END, C_ATOM, C_TARGET, C_REC, C_COV, C_FAR, C_STEP,
                      C_RESTART, C_INFLIGHT, C_REPLACED, C_UNREQUESTED, C_OTHER} cause_t;

    longint t_last [0:4095];
    longint t_start [0:4095];
    longint t_sync [0:4095];
    longint t_release [0:4095];
    longint t_done [0:4095];
    longint stalls [0:4095][CAUSES];
    longint parser_full [0:4095];
    longint branch_count [0:4095];
    int     walking = -1;
    int     parsing = -1;
    int     written = 0;
    bit     seen [logic [26:0]];

    wire [2:0] w_state = u_walker.state;

    always @(posedge clk) begin
        cause_t cause;
        logic [26:0] wanted;
        if (u_parser.start) begin
            parsing++;
            t_start[parsing] = cycle;
        end
        if (seg_release)
            t_release[parsing] = cycle;
        if (u_parser.decode && !u_parser.room && parsing >= 0)
            parser_full[parsing]++;
        if (w_state == 3'd1 && walking < parsing) begin
            walking = parsing;
            t_sync[walking] = cycle;
            seen.delete();
        end
        if (walking >= 0 && w_state != 3'd0) begin
            for (int s = 0; s < $bits(u_walker.slot_ready); s++)
                if (u_walker.slot_ready[s])
                    seen[u_walker.slot_line[27*s +: 27]] = 1'b1;
            wanted = u_walker.redirect_line;
            case (w_state)
                3'd1:
                    cause = C_START;
                3'd2:
                    if (!atom_valid)
                        cause = C_ATOM;
                    else if (|u_walker.redirect_hit)
                        cause = C_RESTART;
                    else if (|(u_walker.redirect_match & u_walker.slot_pending))
                        cause = seen.exists(wanted) ? C_REPLACED : C_INFLIGHT;
                    else
                        cause = seen.exists(wanted) ? C_REPLACED : C_UNREQUESTED;
                3'd3:
                    if (u_walker.resolve)
                        cause = C_BRANCH;
                    else if (!atom_valid)
                        cause = C_ATOM;
                    else if (u_walker.over_limit)
                        cause = C_END;
                    else if (u_walker.pass_line)
                        cause = C_STEP;
                    else if (u_walker.kind == 3'd7)
                        cause = C_END;
                    else if (!u_walker.far_ready)
                        cause = C_FAR;
                    else if (u_walker.packet_missing)
                        cause = C_TARGET;
                    else if (!u_walker.rec_room)
                        cause = C_REC;
                    else if (!u_walker.cov_room)
                        cause = C_COV;
                    else
                        cause = C_OTHER;
                3'd4:
                    cause = C_FAR;
                default:
                    cause = C_END;
            endcase
            stalls[walking][cause]++;
            if (atom_pop)
                branch_count[walking]++;
        end
        if (walk_done)
            t_done[walking] = cycle;
    end

    // RECORD CHECK
    int errors = 0;
    int checked = 0;
    int record_segment = 0;
    int record_next = 0;

    always @(posedge clk) begin
        logic [63:0] want;
        if (rec_wvalid && rec_wready) begin
            while (record_segment < segments && record_next == int'(seg_index[record_segment][47:32])) begin
                record_segment++;
                record_next = 0;
            end
            if (record_segment >= segments) begin
                $display("FAIL unexpected record %016h", rec_wdata);
                errors++;
            end else begin
                want = seg_records[int'(seg_index[record_segment][95:64]) + record_next];
                if (rec_wdata !== want) begin
                    if (errors < 20)
                        $display("FAIL segment %0d record %0d: %016h, expected %016h", record_segment,
                                 record_next, rec_wdata, want);
                    errors++;
                end
                record_next++;
                checked++;
            end
        end
    end

    // COVERAGE
    // Every beat with cov_valid is a transfer, since the walker raises it only after a ready.
    logic [63:0] coverage [0:1023];

    always @(posedge clk)
        if (cov_valid)
            coverage[cov_addr] <= coverage[cov_addr] | cov_mask;

    // SEGMENT WRITER
    bit free = 1'b1;

    always @(posedge clk)
        if (seg_release)
            free <= 1'b1;

    task automatic send(int number);
        int base = int'(seg_index[number][127:96]);
        int bytes = int'(seg_index[number][63:48]);
        int words = (bytes + 15) / 16;
        while (!free || (period != 0 && cycle < longint'(period) * number))
            @(posedge clk);
        free = 1'b0;
        for (int w = 0; w < words; w++) begin
            @(negedge clk);
            seg_valid = 1'b1;
            seg_first = w == 0;
            seg_last = w == words - 1;
            seg_len = 13'(bytes);
            seg_cut = seg_index[number][28];
            seg_data = seg_words[base + w];
        end
        @(posedge clk);
        t_last[number] = cycle;
        @(negedge clk);
        seg_valid = 1'b0;
        seg_first = 1'b0;
        seg_last = 1'b0;
    endtask

    // RUN
    initial begin
        longint total_branches;
        longint total_release;
        longint total_done;
        longint worst_release;
        longint total_wait;
        longint total_words;
        longint totals [CAUSES];
        string  line;

        void'($value$plusargs("dir=%s", dir));
        void'($value$plusargs("latency=%d", latency));
        void'($value$plusargs("jitter=%d", jitter));
        void'($value$plusargs("busy=%d", busy_percent));
        void'($value$plusargs("cold=%d", cold));
        void'($value$plusargs("cov_busy=%d", cov_busy));
        void'($value$plusargs("rec_busy=%d", rec_busy));
        void'($value$plusargs("period=%d", period));
        void'($value$plusargs("segments=%d", limit));
        void'($value$plusargs("verbose=%d", verbose));
        $readmemh({dir, "/perf_params.hex"}, params);
        $readmemh({dir, "/perf_index.hex"}, seg_index);
        $readmemh({dir, "/perf_words.hex"}, seg_words);
        $readmemh({dir, "/perf_records.hex"}, seg_records);
        $readmemh({dir, "/perf_image.hex"}, image);
        $readmemh({dir, "/perf_cover.hex"}, expect_cover);
        segments = int'(params[0]);
        if (limit != 0 && limit < segments)
            segments = limit;
        image_first = params[1][26:0];
        image_lines = int'(params[2]);
        cfg_cov_en = params[3][1];
        cfg_cov_base = params[4][31:16];
        for (int k = 0; k < 1024; k++)
            coverage[k] = '0;
        for (int k = 0; k < segments; k++) begin
            branch_count[k] = 0;
            parser_full[k] = 0;
            for (int c = 0; c < CAUSES; c++)
                stalls[k][c] = 0;
        end

        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);

        for (int k = 0; k < segments; k++) begin
            send(k);
            written++;
        end
        while (walking < segments - 1 || walk_busy)
            @(posedge clk);
        repeat (30) @(posedge clk);

        // REPORT
        total_branches = 0;
        total_release = 0;
        total_done = 0;
        worst_release = 0;
        total_wait = 0;
        total_words = 0;
        for (int c = 0; c < CAUSES; c++)
            totals[c] = 0;
        if (verbose != 0)
            $display("seg  branches  words  wait  last>rel  last>done  start>done  br/cyc  atom  line  step  far  restart  cov  rec  target  pfull");
        for (int k = 0; k < segments; k++) begin
            longint walk;
            longint line_wait;
            walk = t_done[k] - t_start[k];
            line_wait = stalls[k][C_INFLIGHT] + stalls[k][C_REPLACED] + stalls[k][C_UNREQUESTED];
            if (verbose != 0)
                $display("%3d  %8d  %5d  %4d  %8d  %9d  %10d  %6.3f  %4d  %4d  %4d  %3d  %7d  %3d  %3d  %6d  %5d", k,
                         branch_count[k], (seg_index[k][63:48] + 15) / 16, t_start[k] - t_last[k], t_release[k] - t_last[k], t_done[k] - t_last[k], walk,
                         real'(branch_count[k]) / real'(walk), stalls[k][C_ATOM], line_wait,
                         stalls[k][C_STEP], stalls[k][C_FAR], stalls[k][C_RESTART], stalls[k][C_COV],
                         stalls[k][C_REC], stalls[k][C_TARGET], parser_full[k]);
            if (branch_count[k] != longint'(seg_index[k][27:0])) begin
                $display("FAIL segment %0d decoded %0d branches, expected %0d", k, branch_count[k],
                         seg_index[k][27:0]);
                errors++;
            end
            total_branches += branch_count[k];
            total_wait += t_start[k] - t_last[k];
            total_words += (seg_index[k][63:48] + 15) / 16;
            total_release += t_release[k] - t_last[k];
            total_done += t_done[k] - t_last[k];
            if (t_release[k] - t_last[k] > worst_release)
                worst_release = t_release[k] - t_last[k];
            for (int c = 0; c < CAUSES; c++)
                totals[c] += stalls[k][c];
        end
        for (int k = 0; k < 1024; k++) begin
            if (coverage[k] !== expect_cover[k]) begin
                if (errors < 20)
                    $display("FAIL coverage word %0d: %016h, expected %016h", k, coverage[k], expect_cover[k]);
                errors++;
            end
        end
        if (record_segment != segments - 1 || record_next != int'(seg_index[segments - 1][47:32])) begin
            $display("FAIL records stop at segment %0d record %0d", record_segment, record_next);
            errors++;
        end

        $display("segments %0d, branches %0d, records %0d, line requests %0d", segments, total_branches,
                 checked, requests_made);
        $display("mean last word to release %0.1f cycles (worst %0d), to walk done %0.1f",
                 real'(total_release) / segments, worst_release, real'(total_done) / segments);
        $display("mean wait for the previous walk %0.1f cycles; segment every %0.1f cycles, line rate gives each tile %0.1f",
                 real'(total_wait) / segments, real'(t_start[segments - 1] - t_start[0]) / (segments - 1),
                 8.0 * real'(total_words) / segments);
        $display("walker cycles a branch %0.4f (%0.3f branch a cycle)",
                 real'(total_done) / real'(total_branches), real'(total_branches) / real'(total_done));
        line = "stall cycles a branch:";
        for (int c = 1; c < CAUSES; c++)
            if (totals[c] != 0)
                line = {line, $sformatf(" %s %0.4f", cause_names[c], real'(totals[c]) / real'(total_branches))};
        $display("%s", line);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
