// Unit test of the merge unit: tile senders, order queue, result sink and a reference model.
`timescale 1ns / 1ps

module tb_merge;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    localparam [3:0] START = 4'd1;
    localparam [3:0] CALL  = 4'd2;
    localparam [3:0] IND   = 4'd3;
    localparam [3:0] RET   = 4'd4;
    localparam [3:0] END   = 4'd5;
    localparam [3:0] ERR   = 4'd6;
    localparam [3:0] LOSS  = 4'd7;

    reg          rst_n;
    reg  [7:0]   rec_valid;
    reg  [511:0] rec_data;
    wire [7:0]   rec_ready;
    reg          ord_valid;
    wire         ord_ready;
    reg          ord_lost;
    reg  [2:0]   ord_tile;
    reg  [15:0]  ord_lost_count;
    wire         res_tvalid;
    reg          res_tready;
    wire [127:0] res_tdata;
    wire [15:0]  res_tkeep;
    wire         res_tlast;
    wire [31:0]  stat_branches;

    tdu_merge dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .rec_valid      (rec_valid),
        .rec_data       (rec_data),
        .rec_ready      (rec_ready),
        .ord_valid      (ord_valid),
        .ord_ready      (ord_ready),
        .ord_lost       (ord_lost),
        .ord_tile       (ord_tile),
        .ord_lost_count (ord_lost_count),
        .res_tvalid     (res_tvalid),
        .res_tready     (res_tready),
        .res_tdata      (res_tdata),
        .res_tkeep      (res_tkeep),
        .res_tlast      (res_tlast),
        .stat_branches  (stat_branches)
    );

    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors < 20)
            $display("ERROR %0t: %s", $time, message);
    endtask

    function automatic [63:0] record(input [3:0] kind, input [3:0] flags, input [23:0] aux, input [31:0] address);
        record = {kind, flags, aux, address};
    endfunction

    // STIMULUS QUEUES
    typedef struct {
        bit        lost;
        bit [2:0]  tile;
        bit [15:0] count;
    } order_t;

    typedef struct {
        bit [127:0] data;
        bit         full;
        bit         last;
    } beat_t;

    bit [63:0] tile_queue [8][$];
    order_t    order_queue [$];
    beat_t     expected [$];
    integer    tile_latency [8];
    integer    tile_pace = 90;
    integer    ready_percent = 100;
    integer    ready_mode = 0;                // 0 random, 1 every other cycle, 2 stall runs
    integer    stall_left = 0;
    integer    skid_cycles = 0;
    longint    branch_total = 0;

    // REFERENCE MODEL
    // Stack entries are {known, address}; index 0 is the oldest.
    bit [32:0] model_stack [$];
    bit [7:0]  model_depth = 0;
    bit        model_depth_valid = 0;
    bit [63:0] segment_records [$];
    integer    seen_resolved = 0;
    integer    seen_unresolved = 0;
    integer    seen_mismatch = 0;
    integer    seen_depth_error = 0;
    integer    seen_loss = 0;
    integer    seen_forget = 0;

    task automatic model_forget;
        integer i;
        for (i = 0; i < model_stack.size(); i = i + 1)
            model_stack[i][32] = 1'b0;
        seen_forget = seen_forget + 1;
    endtask

    // Push one segment or loss through the rules and append the beats it gives
    task automatic model_segment(input bit lost, input bit [15:0] count, input bit [63:0] records [$]);
        bit [63:0] outputs [$];
        bit [63:0] r;
        bit [32:0] top;
        bit [1:0]  resolution;
        beat_t     beat;
        integer    i;
        if (lost) begin
            beat.data = {64'd0, record(LOSS, 0, {8'd0, count}, 0)};
            beat.full = 0;
            beat.last = 1;
            expected.push_back(beat);
            model_forget();
            model_depth_valid = 0;
            seen_loss = seen_loss + 1;
            return;
        end
        for (i = 0; i < records.size(); i = i + 1) begin
            r = records[i];
            case (r[63:60])
                START: begin
                    outputs.push_back(r);
                    if (model_depth_valid && model_depth != r[39:32]) begin
                        outputs.push_back(record(ERR, 4'd4, 0, 0));
                        model_forget();
                        seen_depth_error = seen_depth_error + 1;
                    end
                    model_depth = r[39:32];
                    model_depth_valid = 1;
                end
                CALL: begin
                    outputs.push_back(r);
                    if (model_stack.size() == 16)
                        void'(model_stack.pop_front());
                    model_stack.push_back({1'b1, r[31:0]});
                    if (model_depth != 8'hFF)
                        model_depth = model_depth + 1;
                end
                RET: begin
                    resolution = 0;
                    if (model_stack.size() == 0) begin
                        resolution = 2;
                    end else begin
                        top = model_stack.pop_back();
                        if (!top[32])
                            resolution = 2;
                        else if (top[31:0] == r[31:0])
                            resolution = 1;
                        else
                            resolution = 3;
                    end
                    if (!r[56]) begin
                        resolution = 0;
                    end else begin
                        case (resolution)
                            1: seen_resolved = seen_resolved + 1;
                            2: seen_unresolved = seen_unresolved + 1;
                            3: seen_mismatch = seen_mismatch + 1;
                        endcase
                    end
                    r[58:57] = resolution;
                    outputs.push_back(r);
                    if (model_depth != 0)
                        model_depth = model_depth - 1;
                end
                END: begin
                    outputs.push_back(r);
                    branch_total = branch_total + r[55:32];
                    if (r[57:56] != 0) begin
                        model_forget();
                        model_depth_valid = 0;
                    end
                end
                default: outputs.push_back(r);
            endcase
        end
        for (i = 0; i < outputs.size(); i = i + 2) begin
            if (i + 1 < outputs.size()) begin
                beat.data = {outputs[i + 1], outputs[i]};
                beat.full = 1;
                beat.last = (i + 2 == outputs.size());
            end else begin
                beat.data = {64'd0, outputs[i]};
                beat.full = 0;
                beat.last = 1;
            end
            expected.push_back(beat);
        end
    endtask

    // PROGRAM GENERATOR
    // A call stack across segments gives cross returns their real targets.
    bit [31:0] program_stack [$];
    integer    sequence_number = 0;

    function automatic bit [31:0] random_address;
        random_address = {$urandom} & 32'hFFFFFFFE;
    endfunction

    task automatic make_segment(output bit [63:0] records [$], input integer length, input bit wrong_depth,
                                input bit wrong_target, input bit [1:0] end_flags);
        bit [31:0] walker_stack [$];
        bit [31:0] address;
        bit [7:0]  depth;
        integer    i;
        integer    choice;
        records = {};
        depth = (program_stack.size() > 255) ? 8'hFF : program_stack.size();
        if (wrong_depth)
            depth = depth + 8'd3;
        records.push_back(record(START, 0, {sequence_number[15:0], depth}, random_address()));
        sequence_number = sequence_number + 1;
        for (i = 0; i < length; i = i + 1) begin
            choice = $urandom_range(0, 99);
            if (choice < 35 && program_stack.size() < 40) begin
                address = random_address();
                program_stack.push_back(address);
                if (walker_stack.size() == 8)
                    void'(walker_stack.pop_front());
                walker_stack.push_back(address);
                records.push_back(record(CALL, choice[0], 0, address));
                if (choice[0])
                    records.push_back(record(IND, 4'd1, 0, random_address()));
            end else if (choice < 75 && program_stack.size() > 0) begin
                address = program_stack.pop_back();
                if (walker_stack.size() > 0) begin
                    void'(walker_stack.pop_back());
                    records.push_back(record(RET, 0, 0, address));
                end else begin
                    if (wrong_target && $urandom_range(0, 3) == 0)
                        address = address ^ 32'h40;
                    records.push_back(record(RET, 1, 0, address));
                end
            end else begin
                records.push_back(record(IND, 0, 0, random_address()));
            end
        end
        if (end_flags[1])
            records.push_back(record(ERR, 4'd1 + $urandom_range(0, 2), 0, random_address()));
        records.push_back(record(END, {2'd0, end_flags}, $urandom_range(1, 3000), random_address()));
    endtask

    // Queue one segment on a tile, or one loss entry covering several dropped segments
    task automatic add_segment(input integer tile, input integer length, input bit wrong_depth,
                               input bit wrong_target, input bit [1:0] end_flags);
        bit [63:0] records [$];
        order_t    entry;
        integer    i;
        make_segment(records, length, wrong_depth, wrong_target, end_flags);
        for (i = 0; i < records.size(); i = i + 1)
            tile_queue[tile].push_back(records[i]);
        entry.lost = 0;
        entry.tile = tile;
        entry.count = 0;
        order_queue.push_back(entry);
        model_segment(0, 0, records);
    endtask

    task automatic add_loss(input integer count);
        bit [63:0] records [$];
        bit [63:0] none [$];
        order_t    entry;
        integer    i;
        for (i = 0; i < count; i = i + 1)
            make_segment(records, $urandom_range(2, 30), 0, 0, 0);
        entry.lost = 1;
        entry.tile = 0;
        entry.count = count;
        order_queue.push_back(entry);
        model_segment(1, count, none);
    endtask

    // DRIVERS AND MONITOR
    reg [7:0]  ready_history [8];
    reg        held_valid = 0;
    reg [127:0] held_data;
    reg [15:0] held_keep;
    reg        held_last;
    integer    beats_seen = 0;
    integer    max_fill = 0;
    integer    records_sent = 0;
    bit        order_taken = 0;
    integer    rate_start;
    integer    rate_cycles;

    always @(negedge clk) begin
        integer t;
        beat_t  want;
        bit     allowed;

        if (rst_n) begin
            // AXI-Stream hold rule
            if (held_valid) begin
                if (!res_tvalid || res_tdata != held_data || res_tkeep != held_keep || res_tlast != held_last)
                    fail("result beat changed while not accepted");
            end
            case (ready_mode)
                1: res_tready = !res_tready;
                2: begin
                    if (stall_left > 0) begin
                        stall_left = stall_left - 1;
                        res_tready = 0;
                    end else begin
                        res_tready = 1;
                        if ($urandom_range(0, 99) < 20)
                            stall_left = $urandom_range(1, 12);
                    end
                end
                default: res_tready = ($urandom_range(0, 99) < ready_percent);
            endcase
            if (dut.skid_valid)
                skid_cycles = skid_cycles + 1;
            held_valid = res_tvalid && !res_tready;
            held_data = res_tdata;
            held_keep = res_tkeep;
            held_last = res_tlast;
            if (res_tvalid && res_tready) begin
                beats_seen = beats_seen + 1;
                if (expected.size() == 0) begin
                    fail("unexpected result beat");
                end else begin
                    want = expected.pop_front();
                    if (res_tdata != want.data || res_tlast != want.last || res_tkeep != (want.full ? 16'hFFFF : 16'h00FF))
                        fail($sformatf("beat %0d: got %h keep %h last %0d, expected %h full %0d last %0d",
                                       beats_seen, res_tdata, res_tkeep, res_tlast, want.data, want.full, want.last));
                end
            end

            // Order queue
            if (order_taken)
                ord_valid = 0;
            if (!ord_valid && order_queue.size() > 0 && $urandom_range(0, 99) < 80) begin
                ord_valid = 1;
                ord_lost = order_queue[0].lost;
                ord_tile = order_queue[0].tile;
                ord_lost_count = order_queue[0].count;
            end
            order_taken = ord_valid && ord_ready;
            if (order_taken)
                void'(order_queue.pop_front());

            // Tiles send while the ready they saw some cycles ago was high
            for (t = 0; t < 8; t = t + 1) begin
                ready_history[t] = {ready_history[t][6:0], rec_ready[t]};
                allowed = ready_history[t][tile_latency[t]];
                rec_valid[t] = 0;
                if (allowed && tile_queue[t].size() > 0 && $urandom_range(0, 99) < tile_pace) begin
                    rec_valid[t] = 1;
                    rec_data[64*t +: 64] = tile_queue[t].pop_front();
                    records_sent = records_sent + 1;
                end
            end
        end
    end

    // Queue occupancy never passes its six entries
    always @(posedge clk) begin
        if (rst_n) begin
            if (dut.g_tile[0].u_queue.count > max_fill) max_fill = dut.g_tile[0].u_queue.count;
            if (dut.g_tile[1].u_queue.count > max_fill) max_fill = dut.g_tile[1].u_queue.count;
            if (dut.g_tile[2].u_queue.count > max_fill) max_fill = dut.g_tile[2].u_queue.count;
            if (dut.g_tile[3].u_queue.count > max_fill) max_fill = dut.g_tile[3].u_queue.count;
            if (dut.g_tile[4].u_queue.count > max_fill) max_fill = dut.g_tile[4].u_queue.count;
            if (dut.g_tile[5].u_queue.count > max_fill) max_fill = dut.g_tile[5].u_queue.count;
            if (dut.g_tile[6].u_queue.count > max_fill) max_fill = dut.g_tile[6].u_queue.count;
            if (dut.g_tile[7].u_queue.count > max_fill) max_fill = dut.g_tile[7].u_queue.count;
            if (max_fill > 6)
                fail("record queue overflow");
        end
    end

    task automatic drain(input integer limit);
        integer waited;
        waited = 0;
        while ((expected.size() > 0 || order_queue.size() > 0) && waited < limit) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (expected.size() > 0)
            fail($sformatf("%0d beats never came", expected.size()));
        repeat (20) @(negedge clk);
    endtask

    // DIRECTED CHECK
    // A short sequence whose beats are written out by hand.
    task automatic directed;
        bit [63:0] seg_a [$];
        bit [63:0] seg_b [$];
        order_t    entry;
        beat_t     beat;
        seg_a = '{record(START, 0, {16'd1, 8'd2}, 32'h1000),
                  record(CALL, 0, 0, 32'h1104),
                  record(END, 0, 24'd7, 32'h1200)};
        seg_b = '{record(START, 0, {16'd2, 8'd4}, 32'h2000),
                  record(RET, 1, 0, 32'h1104),
                  record(RET, 1, 0, 32'h3000),
                  record(END, 1, 24'd5, 32'h2100)};
        foreach (seg_a[i]) tile_queue[3].push_back(seg_a[i]);
        foreach (seg_b[i]) tile_queue[3].push_back(seg_b[i]);
        entry.lost = 0;
        entry.tile = 3;
        entry.count = 0;
        order_queue.push_back(entry);
        order_queue.push_back(entry);
        entry.lost = 1;
        entry.count = 16'd9;
        order_queue.push_back(entry);
        // seg_a: depth 2 taken at the first START, then one call gives 3
        beat.full = 1; beat.last = 0; beat.data = {seg_a[1], seg_a[0]}; expected.push_back(beat);
        beat.full = 0; beat.last = 1; beat.data = {64'd0, seg_a[2]}; expected.push_back(beat);
        // seg_b: depth 4 against 3 gives ERR 4 and forgets the call, so its return is unresolved
        beat.full = 1; beat.last = 0; beat.data = {64'h6400000000000000, seg_b[0]}; expected.push_back(beat);
        beat.full = 1; beat.last = 0; beat.data = {64'h4500000000003000, 64'h4500000000001104}; expected.push_back(beat);
        beat.full = 0; beat.last = 1; beat.data = {64'd0, seg_b[3]}; expected.push_back(beat);
        beat.full = 0; beat.last = 1; beat.data = {64'd0, 64'h7000000900000000}; expected.push_back(beat);
        branch_total = branch_total + 12;
        drain(400);
        model_stack = {};
        model_depth_valid = 0;
    endtask

    initial begin
        integer i;
        integer tile;
        integer kind;
        for (i = 0; i < 8; i = i + 1) begin
            tile_latency[i] = 1 + (i % 4);
            ready_history[i] = 0;
        end
        rst_n = 0;
        rec_valid = 0;
        rec_data = 0;
        ord_valid = 0;
        ord_lost = 0;
        ord_tile = 0;
        ord_lost_count = 0;
        res_tready = 0;
        repeat (5) @(negedge clk);
        rst_n = 1;

        directed();
        $display("directed: %0d beats, branches %0d", beats_seen, stat_branches);
        if (stat_branches != 32'd12)
            fail("branch count after the directed sequence");

        // Random segments: free output, back-pressure, long stalls, a ready
        // that toggles every cycle, and stall runs of up to 12 cycles
        for (kind = 0; kind < 5; kind = kind + 1) begin
            ready_percent = (kind == 0) ? 100 : (kind == 1) ? 60 : 15;
            ready_mode = (kind < 3) ? 0 : kind - 2;
            for (i = 0; i < 120; i = i + 1) begin
                tile = $urandom_range(0, 7);
                if ($urandom_range(0, 99) < 8)
                    add_loss($urandom_range(1, 3));
                else
                    add_segment(tile, $urandom_range(0, 40), $urandom_range(0, 99) < 6,
                                $urandom_range(0, 99) < 20,
                                ($urandom_range(0, 99) < 6) ? 2'b01 : ($urandom_range(0, 99) < 6) ? 2'b10 : 2'b00);
            end
            drain(200000);
            $display("phase %0d: %0d beats, %0d records sent", kind, beats_seen, records_sent);
        end

        $display("skid held a beat in %0d cycles", skid_cycles);
        if (skid_cycles == 0)
            fail("the skid register never held a beat");

        // Rate of one long segment from a tile that sends every cycle it may
        tile_pace = 100;
        ready_percent = 100;
        ready_mode = 0;
        add_segment(7, 400, 0, 0, 0);
        rate_start = beats_seen;
        rate_cycles = 0;
        while (expected.size() > 0 && rate_cycles < 5000) begin
            @(negedge clk);
            rate_cycles = rate_cycles + 1;
        end
        $display("rate: %0d beats in %0d cycles", beats_seen - rate_start, rate_cycles);
        if ((beats_seen - rate_start) * 100 < rate_cycles * 45)
            fail("merge unit slower than 0.9 record a cycle");
        drain(1000);

        if (stat_branches != branch_total[31:0])
            fail($sformatf("stat_branches %0d, expected %0d", stat_branches, branch_total));
        $display("returns resolved %0d unresolved %0d mismatch %0d, depth errors %0d, losses %0d, forgets %0d, deepest queue %0d",
                 seen_resolved, seen_unresolved, seen_mismatch, seen_depth_error, seen_loss, seen_forget, max_fill);
        if (seen_resolved == 0 || seen_unresolved == 0 || seen_mismatch == 0 || seen_depth_error == 0 || seen_loss == 0)
            fail("a return or loss case was not reached");
        if (max_fill < 5)
            fail("queues never filled under back-pressure");

        if (errors == 0)
            $display("PASS tb_merge");
        else
            $display("FAIL tb_merge: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL tb_merge: timeout");
        $finish;
    end

endmodule
