`timescale 1ns / 1ps

module tb_dispatch;

    // CLOCK, RESET AND DEVICE
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    logic           trc_valid = 1'b0;
    logic [127:0]   trc_data = '0;
    logic           cfg_decode_en = 1'b1;
    logic           cfg_ready = 1'b1;
    logic [127:0]   segw_a_data;
    logic [127:0]   segw_b_data;
    logic [7:0]     seg_valid;
    logic [7:0]     seg_first;
    logic [7:0]     seg_last;
    logic [7:0]     seg_path;
    logic [8*13-1:0] seg_len;
    logic [7:0]     seg_cut;
    logic [7:0]     seg_release = 8'h00;
    logic           ord_valid;
    logic           ord_ready = 1'b1;
    logic           ord_lost;
    logic [2:0]     ord_tile;
    logic [15:0]    ord_lost_count;
    logic [31:0]    stat_segments;
    logic [31:0]    stat_lost;
    logic [31:0]    stat_cut;
    logic [31:0]    stat_drop_bytes;
    logic [7:0]     tile_busy_mask;

    tdu_dispatch dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .trc_valid       (trc_valid),
        .trc_data        (trc_data),
        .cfg_decode_en   (cfg_decode_en),
        .cfg_ready       (cfg_ready),
        .segw_a_data     (segw_a_data),
        .segw_b_data     (segw_b_data),
        .seg_valid       (seg_valid),
        .seg_first       (seg_first),
        .seg_last        (seg_last),
        .seg_path        (seg_path),
        .seg_len         (seg_len),
        .seg_cut         (seg_cut),
        .seg_release     (seg_release),
        .ord_valid       (ord_valid),
        .ord_ready       (ord_ready),
        .ord_lost        (ord_lost),
        .ord_tile        (ord_tile),
        .ord_lost_count  (ord_lost_count),
        .stat_segments   (stat_segments),
        .stat_lost       (stat_lost),
        .stat_cut        (stat_cut),
        .stat_drop_bytes (stat_drop_bytes),
        .tile_busy_mask  (tile_busy_mask)
    );

    int errors = 0;
    int cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // STREAM UNDER TEST
    byte unsigned stream[$];
    int           seg_start[$];
    int           seg_size[$];
    int           prefix_bytes;
    bit           word_enabled[$];      // enable level when each word was driven
    int           word_cycle[$];        // cycle in which each word was driven

    function automatic byte unsigned body_byte();
        byte unsigned value;
        do begin
            value = byte'($urandom_range(1, 255));
        end while (value == 8'h80);
        return value;
    endfunction

    task automatic add_prefix(int count);
        for (int i = 0; i < count; i++) stream.push_back(body_byte());
        prefix_bytes += count;
    endtask

    // A segment of size bytes; padding zeros at its end lengthen the zero run
    // of the next sync, which must still start at the first of its seven.
    task automatic add_segment(int size, int padding = 0);
        seg_start.push_back(stream.size());
        seg_size.push_back(size);
        for (int i = 0; i < 7; i++) stream.push_back(8'h00);
        stream.push_back(8'h80);
        for (int i = 8; i < 15; i++) stream.push_back(byte'($urandom_range(0, 255)));
        for (int i = 15; i < size; i++) stream.push_back(i >= size - padding ? 8'h00 : body_byte());
    endtask

    // A malformed sync whose payload holds the next sync gives a segment of
    // only eight bytes, which the dispatcher must count as lost.
    task automatic add_short_pair(int size);
        seg_start.push_back(stream.size());
        seg_size.push_back(8);
        for (int i = 0; i < 7; i++) stream.push_back(8'h00);
        stream.push_back(8'h80);
        seg_start.push_back(stream.size());
        seg_size.push_back(size);
        for (int i = 0; i < 7; i++) stream.push_back(8'h00);
        stream.push_back(8'h80);
        for (int i = 8; i < 15; i++) stream.push_back(8'h44);
        for (int i = 15; i < size; i++) stream.push_back(body_byte());
    endtask

    // The trace ends with the word that holds the last sync's payload, as the
    // top-level cases end; the rest of that word is zero.
    task automatic close_tight();
        seg_start.push_back(stream.size());
        seg_size.push_back(-1);
        for (int i = 0; i < 7; i++) stream.push_back(8'h00);
        stream.push_back(8'h80);
        for (int i = 0; i < 7; i++) stream.push_back(8'h11);
        while (stream.size() % 16 != 0) stream.push_back(8'h00);
    endtask

    // The last sync opens a segment that never ends; filler flushes the chain.
    task automatic close_stream();
        seg_start.push_back(stream.size());
        seg_size.push_back(-1);
        for (int i = 0; i < 7; i++) stream.push_back(8'h00);
        stream.push_back(8'h80);
        for (int i = 0; i < 7; i++) stream.push_back(8'h11);
        while (stream.size() % 16 != 0) stream.push_back(8'h22);
        for (int i = 0; i < 64; i++) stream.push_back(8'h33);
    endtask

    // TILE MODELS
    typedef struct {
        int first;                      // index of its first word in captured
        int count;
        int size;
        bit cut;
    } capture_t;

    int           release_delay = 4;    // cycles after seg_last; negative holds the tile, over 1000 random
    bit           capturing[8];
    logic [127:0] open_words[8][$];
    logic [127:0] captured[$];
    capture_t     done[8][$];
    int           release_at[8];
    int           first_cycle[8][$];

    always @(posedge clk) begin
        for (int t = 0; t < 8; t++) begin
            if (rst_n && seg_valid[t]) begin
                logic [127:0] word;
                word = seg_path[t] ? segw_b_data : segw_a_data;
                if (seg_first[t]) begin
                    if (capturing[t]) begin
                        $display("ERROR tile %0d: first word while a segment is open", t);
                        errors++;
                    end
                    capturing[t] = 1'b1;
                    open_words[t].delete();
                    first_cycle[t].push_back(cycle);
                end else if (!capturing[t]) begin
                    $display("ERROR tile %0d: word outside a segment", t);
                    errors++;
                end
                open_words[t].push_back(word);
                if (seg_last[t]) begin
                    capture_t got;
                    got.first = captured.size();
                    got.count = open_words[t].size();
                    got.size = int'(seg_len[13*t +: 13]);
                    got.cut = seg_cut[t];
                    foreach (open_words[t][j]) captured.push_back(open_words[t][j]);
                    done[t].push_back(got);
                    capturing[t] = 1'b0;
                    if (release_delay > 1000) release_at[t] = cycle + $urandom_range(1, release_delay - 1000);
                    else if (release_delay >= 0) release_at[t] = cycle + release_delay;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (int t = 0; t < 8; t++) begin
            seg_release[t] <= (release_at[t] == cycle);
        end
    end

    // ORDER SINK
    typedef struct {
        bit       lost;
        int       tile;
        int       count;
    } order_t;

    order_t order_log[$];
    int     ready_pattern = 0;          // 0 always ready, 1 random, 2 held low
    bit     order_multiple;

    always @(posedge clk) begin
        if (rst_n && ord_valid && ord_ready) begin
            order_t entry;
            entry.lost = ord_lost;
            entry.tile = ord_tile;
            entry.count = ord_lost_count;
            order_log.push_back(entry);
        end
        case (ready_pattern)
            0: ord_ready <= 1'b1;
            1: ord_ready <= ($urandom_range(0, 3) != 0);
            default: ord_ready <= 1'b0;
        endcase
    end

    // DRIVER
    int valid_percent = 100;
    int enable_off_from = -1;           // word range driven with DECODE_EN low
    int enable_off_to = -1;
    int ready_off_to = -1;              // words driven before the configuration copy
    int release_word = -1;              // all tiles are released when this word is driven
    int merge_word = -1;                // the merge unit starts taking entries at this word

    task automatic reset_all();
        rst_n = 1'b0;
        trc_valid = 1'b0;
        stream.delete();
        seg_start.delete();
        seg_size.delete();
        word_enabled.delete();
        word_cycle.delete();
        order_log.delete();
        prefix_bytes = 0;
        for (int t = 0; t < 8; t++) begin
            capturing[t] = 1'b0;
            done[t].delete();
            first_cycle[t].delete();
            release_at[t] = -1;
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
    endtask

    task automatic drive_stream();
        int words = stream.size() / 16;
        for (int w = 0; w < words; w++) begin
            bit enabled;
            while ($urandom_range(0, 99) >= valid_percent) begin
                trc_valid = 1'b0;
                trc_data = {4{$urandom()}};
                @(negedge clk);
            end
            enabled = !(w >= enable_off_from && w < enable_off_to) && !(w < ready_off_to);
            cfg_decode_en = !(w >= enable_off_from && w < enable_off_to);
            cfg_ready = !(w < ready_off_to);
            for (int i = 0; i < 16; i++) trc_data[8*i +: 8] = stream[16*w + i];
            trc_valid = 1'b1;
            word_enabled.push_back(enabled);
            word_cycle.push_back(cycle);
            if (w == release_word) begin
                release_delay = 3;
                for (int t = 0; t < 8; t++) release_at[t] = cycle + 2 + t;
            end
            if (w == merge_word) ready_pattern = 1;
            @(negedge clk);
        end
        trc_valid = 1'b0;
        repeat (40) @(negedge clk);
        ready_pattern = 0;
        repeat (40) @(negedge clk);
        release_word = -1;
        merge_word = -1;
    endtask

    // CHECKS
    // Every enabled segment is either handed out (its bytes arrive at the tile
    // named by its order entry) or covered by a loss count, in stream order.
    // Only a handed-out segment is cut; a lost one drops nothing.
    task automatic check_run(string name, int expect_lost = -1, int expect_cut = -1, bit check_latency = 0);
        int segment = 0;
        int handed = 0;
        int lost = 0;
        int cut = 0;
        int drop = prefix_bytes;
        int latency = -1;
        int latency_max = -1;
        int final_lost = 0;
        int enabled_list[$];
        int taken_from[8];

        for (int i = 0; i < seg_start.size(); i++) begin
            if (word_enabled[seg_start[i] / 16]) begin
                enabled_list.push_back(i);
            end else if (seg_size[i] > 0) begin
                drop += seg_size[i];
            end
        end
        for (int t = 0; t < 8; t++) taken_from[t] = 0;

        foreach (order_log[e]) begin
            if (order_log[e].lost) begin
                if (order_log[e].count == 0) begin
                    $display("ERROR %s: loss entry with count 0", name);
                    errors++;
                end
                segment += order_log[e].count;
                lost += order_log[e].count;
            end else begin
                int t = order_log[e].tile;
                if (segment >= enabled_list.size()) begin
                    $display("ERROR %s: order entry %0d beyond the stream", name, e);
                    errors++;
                    break;
                end
                if (seg_size[enabled_list[segment]] > 0) begin
                    int index = enabled_list[segment];
                    int size = seg_size[index] > 4096 ? 4096 : seg_size[index];
                    capture_t got;
                    if (seg_size[index] > 4096) begin
                        cut++;
                        drop += seg_size[index] - 4096;
                    end
                    if (taken_from[t] >= done[t].size()) begin
                        $display("ERROR %s: tile %0d has no finished segment for entry %0d", name, t, e);
                        errors++;
                        break;
                    end
                    got = done[t][taken_from[t]];
                    if (got.size != size || got.cut != (seg_size[index] > 4096) || got.count != (size + 15) / 16) begin
                        $display("ERROR %s: segment %0d at byte %0d: len %0d cut %0d words %0d, expected len %0d cut %0d",
                                 name, index, seg_start[index], got.size, got.cut, got.count, size, seg_size[index] > 4096);
                        errors++;
                    end else begin
                        for (int j = 0; j < size; j++) begin
                            logic [7:0] value;
                            value = captured[got.first + j / 16][8*(j % 16) +: 8];
                            if (value !== stream[seg_start[index] + j]) begin
                                $display("ERROR %s: segment %0d byte %0d is %02x, expected %02x", name, index, j,
                                         value, stream[seg_start[index] + j]);
                                errors++;
                                break;
                            end
                        end
                    end
                    if (check_latency) begin
                        int gap = first_cycle[t][taken_from[t]] - word_cycle[seg_start[index] / 16];
                        if (latency < 0 || gap < latency) latency = gap;
                        if (gap > latency_max) latency_max = gap;
                    end
                    taken_from[t]++;
                end
                segment++;
                handed++;
            end
        end

        // A run of losses reaches the queue with the next hand-out, so losses
        // after the last one, the open segment's among them, are only counted.
        for (int e = 1; e < order_log.size(); e++) begin
            if (order_log[e].lost && order_log[e - 1].lost) begin
                $display("ERROR %s: loss entry %0d follows another", name, e);
                errors++;
            end
        end
        if (order_log.size() > 0 && order_log[order_log.size() - 1].lost) begin
            $display("ERROR %s: a loss entry without a hand-out after it", name);
            errors++;
        end
        if (segment + int'(stat_lost) - lost != enabled_list.size()) begin
            $display("ERROR %s: entries cover %0d segments and %0d more are lost, of %0d",
                     name, segment, int'(stat_lost) - lost, enabled_list.size());
            errors++;
        end
        if (segment < enabled_list.size()) final_lost = 1;
        lost = int'(stat_lost);
        if (stat_segments != handed) begin
            $display("ERROR %s: SEG_COUNT %0d, entries %0d", name, stat_segments, handed);
            errors++;
        end
        if (expect_lost >= 0 && lost - final_lost != expect_lost) begin
            $display("ERROR %s: %0d segments lost, expected %0d", name, lost, expect_lost);
            errors++;
        end
        if (stat_cut != cut || (expect_cut >= 0 && cut != expect_cut)) begin
            $display("ERROR %s: CUT_COUNT %0d, expected %0d", name, stat_cut, cut);
            errors++;
        end
        if (stat_drop_bytes != drop) begin
            $display("ERROR %s: DROP_BYTES %0d, expected %0d", name, stat_drop_bytes, drop);
            errors++;
        end
        if (check_latency && latency_max > latency + 1) begin
            $display("ERROR %s: first words reach their tiles after %0d to %0d cycles", name, latency, latency_max);
            errors++;
        end
        $display("%-28s segments %0d handed %0d lost %0d cut %0d drop %0d entries %0d latency %0d to %0d",
                 name, seg_start.size() - 1, handed, lost, cut, drop, order_log.size(), latency, latency_max);
    endtask

    // SCENARIOS
    initial begin
        int offsets[$];

        // syncs at every byte offset, each crossing word edges in turn
        reset_all();
        add_prefix(5);
        for (int i = 0; i < 16; i++) add_segment(16 * (2 + i % 3) + 1, i % 4);
        for (int i = 0; i < 16; i++) add_segment(16 * 3 + 15);
        close_stream();
        for (int i = 0; i < seg_start.size(); i++) offsets.push_back(seg_start[i] % 16);
        for (int o = 0; o < 16; o++) begin
            bit seen = 1'b0;
            foreach (offsets[i]) if (offsets[i] == o) seen = 1'b1;
            if (!seen) begin
                $display("ERROR offsets: no sync at byte %0d", o);
                errors++;
            end
        end
        drive_stream();
        check_run("sync at every offset", 0, 0);

        // the same with gaps in the stream and a slow merge unit
        reset_all();
        valid_percent = 60;
        ready_pattern = 1;
        add_prefix(21);
        for (int i = 0; i < 40; i++) add_segment($urandom_range(15, 300), $urandom_range(0, 3));
        close_stream();
        drive_stream();
        check_run("random with gaps", 0, 0);
        valid_percent = 100;

        // back-to-back segments of 4,081 bytes: no loss, and the first word of
        // each reaches its tile 5 or 6 cycles after its sync, by its offset
        reset_all();
        release_delay = 300;
        for (int i = 0; i < 12; i++) add_segment(4081);
        close_stream();
        drive_stream();
        check_run("back-to-back 4081", 0, 0, 1);

        // 31-byte segments at full rate and 17-byte ones at half rate keep up
        // with tiles that release at once
        reset_all();
        release_delay = 1;
        add_prefix(16);
        for (int i = 0; i < 48; i++) add_segment(31);
        close_stream();
        drive_stream();
        check_run("31 bytes", 0, 0);

        reset_all();
        valid_percent = 50;
        add_prefix(16);
        for (int i = 0; i < 48; i++) add_segment(i % 3 ? 17 : 31);
        close_stream();
        drive_stream();
        check_run("17 bytes, half rate", 0, 0);
        valid_percent = 100;

        // 15- and 16-byte segments outrun eight tiles; the losses are counted
        reset_all();
        add_prefix(16);
        for (int i = 0; i < 16; i++) add_segment(15);
        for (int i = 0; i < 16; i++) add_segment(16);
        for (int i = 0; i < 16; i++) add_segment(i % 2 ? 17 : 15);
        close_stream();
        drive_stream();
        check_run("15 and 16 bytes");

        // a 15-byte segment at byte 0 and the next sync at byte 15 of one word
        reset_all();
        add_prefix(32);
        add_segment(15);
        add_segment(15);
        add_segment(40);
        add_segment(24);
        add_segment(15);
        add_segment(15);
        add_segment(66);
        for (int i = 0; i < 6; i++) begin
            add_segment(40 + 16 - (stream.size() + 40) % 16);
            add_segment(15);
        end
        close_stream();
        if (seg_start[0] % 16 != 0 || seg_start[1] % 16 != 15) begin
            $display("ERROR two starts: layout");
            errors++;
        end
        drive_stream();
        check_run("two starts in one word", 0, 0);

        // a 5,000-byte segment is cut at 4,096 and the rest is dropped
        reset_all();
        release_delay = 10;
        add_prefix(3);
        add_segment(100);
        add_segment(5000);
        add_segment(4096);
        add_segment(4097);
        add_segment(200);
        close_stream();
        drive_stream();
        check_run("5000 bytes, cut", 0, 2);

        // no free tile: the ninth to twelfth segments are lost and reported
        // as one loss ahead of the thirteenth, handed out after a release
        reset_all();
        release_delay = -1;
        ready_pattern = 1;
        release_word = 115;
        for (int i = 0; i < 16; i++) add_segment(160);
        close_stream();
        drive_stream();
        check_run("no free tile", 4);
        if (order_log.size() < 10 || !order_log[8].lost || order_log[8].count != 4 || order_log[9].lost) begin
            $display("ERROR no free tile: expected eight tiles, one loss entry of 4, then a tile");
            errors++;
        end

        // tiles held, then released: losses in between, hand-out resumes
        reset_all();
        release_delay = -1;
        ready_pattern = 1;
        for (int i = 0; i < 30; i++) add_segment(48);
        close_stream();
        fork
            drive_stream();
            begin
                repeat (40) @(negedge clk);
                release_delay = 3;
                for (int t = 0; t < 8; t++) release_at[t] = cycle + 2 + t;
            end
        join
        check_run("held tiles then release");

        // order queue full: the merge unit takes nothing for a while
        reset_all();
        release_delay = 1;
        ready_pattern = 2;
        merge_word = 70;
        for (int i = 0; i < 40; i++) add_segment(33);
        for (int i = 0; i < 10; i++) add_segment(64);
        close_stream();
        drive_stream();
        check_run("order queue full");

        // DECODE_EN low and the configuration copy missing drop whole segments
        reset_all();
        release_delay = 5;
        ready_off_to = 12;
        enable_off_from = 44;
        enable_off_to = 75;
        add_prefix(7);
        add_segment(100);
        add_segment(300);
        add_segment(200);
        add_segment(230);
        add_segment(500);
        add_segment(90);
        add_segment(80);
        close_stream();
        drive_stream();
        check_run("enable off", 0, 0);
        ready_off_to = -1;
        enable_off_from = -1;
        enable_off_to = -1;

        // two starts in one word while tiles are scarce
        reset_all();
        release_delay = 1000 + 40;
        ready_pattern = 1;
        for (int i = 0; i < 80; i++) begin
            add_segment(24 + 16 - (stream.size() + 24) % 16);
            add_segment(15);
        end
        close_stream();
        drive_stream();
        check_run("two starts, scarce tiles");

        // the order queue fills while two segments start in one word
        reset_all();
        release_delay = 1;
        ready_pattern = 2;
        merge_word = 120;
        for (int i = 0; i < 40; i++) begin
            add_segment(24 + 16 - (stream.size() + 24) % 16);
            add_segment(15);
        end
        close_stream();
        drive_stream();
        check_run("order queue full, two starts");

        // malformed syncs 8 bytes apart: whatever becomes of the short
        // segments, the others arrive whole and the counts add up
        reset_all();
        release_delay = 1;
        ready_pattern = 1;
        add_prefix(16);
        add_segment(40);
        add_short_pair(50);
        add_segment(40 + 16 - (stream.size() + 40) % 16);
        add_short_pair(70);
        add_segment(33);
        close_stream();
        drive_stream();
        check_run("malformed short segments");

        // the trace ends with the last sync's payload: the segment before it
        // is finished and the open one is handed out, for every offset
        for (int last = 0; last < 16; last++) begin
            for (int lead = 0; lead < 3; lead++) begin
                reset_all();
                release_delay = 2;
                add_prefix(5);
                add_segment(100 + 7 * lead);
                add_segment(200 + lead * 5 + (16 + last - (stream.size() + 200 + lead * 5) % 16) % 16);
                close_tight();
                if (seg_start[seg_start.size() - 1] % 16 != last) begin
                    $display("ERROR tight end: layout");
                    errors++;
                end
                drive_stream();
                check_run($sformatf("tight end at byte %0d", last), 0, 0);
                if (stat_segments != 3) begin
                    $display("ERROR tight end at byte %0d: SEG_COUNT %0d, expected 3 with the open segment", last, stat_segments);
                    errors++;
                end
            end
        end

        // random lengths, gaps, release times and merge back-pressure
        reset_all();
        valid_percent = 85;
        release_delay = 1000 + 120;
        ready_pattern = 1;
        add_prefix(9);
        for (int i = 0; i < 300; i++) begin
            case ($urandom_range(0, 9))
                0: add_segment(15);
                1: add_segment($urandom_range(16, 40));
                2: add_segment($urandom_range(4000, 4300));
                3: begin
                    add_segment(40 + 16 - (stream.size() + 40) % 16);
                    add_segment(15);
                end
                default: add_segment($urandom_range(15, 600), $urandom_range(0, 2));
            endcase
        end
        close_stream();
        drive_stream();
        check_run("random stress");
        valid_percent = 100;

        if (errors == 0) $display("PASS tb_dispatch");
        else $display("FAIL tb_dispatch: %0d errors", errors);
        $finish;
    end

endmodule
