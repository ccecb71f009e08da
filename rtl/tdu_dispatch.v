// Trace ingress: finds syncs, realigns each segment and hands it to a free tile.
module tdu_dispatch (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,
    input  wire            trc_valid,
    input  wire [127:0]    trc_data,
    input  wire            cfg_decode_en,
    input  wire            cfg_ready,

    // tile write paths
    output wire [127:0]    segw_a_data,
    output wire [127:0]    segw_b_data,
    output reg  [7:0]      seg_valid,
    output reg  [7:0]      seg_first,
    output reg  [7:0]      seg_last,
    output reg  [7:0]      seg_path,
    output reg  [8*13-1:0] seg_len,
    output reg  [7:0]      seg_cut,
    input  wire [7:0]      seg_release,

    // order queue
    output wire            ord_valid,
    input  wire            ord_ready,
    output wire            ord_lost,
    output wire [2:0]      ord_tile,
    output wire [15:0]     ord_lost_count,

    // counters and status
    output reg  [31:0]     stat_segments,
    output reg  [31:0]     stat_lost,
    output reg  [31:0]     stat_cut,
    output reg  [31:0]     stat_drop_bytes,
    output reg  [7:0]      tile_busy_mask
);

    localparam MODE_DROP  = 2'd0;   // bytes count in DROP_BYTES
    localparam MODE_SKIP  = 2'd1;   // bytes of a lost or finished segment
    localparam MODE_WRITE = 2'd2;   // a segment is being written
    localparam MODE_CUT   = 2'd3;   // bytes from the segment offset on are dropped

    integer b;

    // HELPERS
    function [3:0] lowest_index;
        input [15:0] bits;
        integer i;
        begin
            lowest_index = 4'd0;
            for (i = 15; i >= 0; i = i - 1) begin
                if (bits[i]) begin
                    lowest_index = i[3:0];
                end
            end
        end
    endfunction

    function [3:0] highest_index;
        input [15:0] bits;
        integer i;
        begin
            highest_index = 4'd0;
            for (i = 0; i < 16; i = i + 1) begin
                if (bits[i]) begin
                    highest_index = i[3:0];
                end
            end
        end
    endfunction

    function [2:0] tile_index;
        input [7:0] onehot;
        integer i;
        begin
            tile_index = 3'd0;
            for (i = 0; i < 8; i = i + 1) begin
                if (onehot[i]) begin
                    tile_index = tile_index | i[2:0];
                end
            end
        end
    endfunction

    function [15:0] counted;
        input [15:0] run;
        begin
            counted = (run == 16'hFFFF) ? run : run + 16'd1;
        end
    endfunction

    function [4:0] ones;
        input [15:0] bits;
        integer i;
        begin
            ones = 5'd0;
            for (i = 0; i < 16; i = i + 1) begin
                ones = ones + {4'd0, bits[i]};
            end
        end
    endfunction

    // EDGE REGISTERS
    reg         in_valid;
    reg [127:0] in_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= trc_valid;
        end
    end

    always @(posedge clk) begin
        in_data <= trc_data;
    end

    // WORD CHAIN, ONE STEP PER VALID WORD
    // A word's start mask is finished one step after the word enters word1,
    // because a sync that begins in its last nine bytes ends in the next word.
    wire        step;
    wire        chain_clk;
    reg         word1_valid;
    reg         word2_valid;
    reg         word3_valid;
    reg [127:0] word1_data;
    reg [127:0] word2_data;
    reg [127:0] word3_data;
    reg [127:0] word4_data;
    reg [15:0]  word2_starts;
    reg         word3_has;      // a segment starts in the word
    reg         word3_two;      // a second one starts after it
    reg [3:0]   word3_first;
    reg [3:0]   word3_second;
    reg [4:0]   word3_gap;      // bytes between the two starts
    reg [15:0]  word3_from;     // bytes at or after the first start

    assign step = in_valid;

    // SYNC SEARCH
    // A start at byte i of word1 needs zeros at i to i+6 and 0x80 at i+7, so the
    // search runs over word1 and the first seven bytes of the word at the edge.
    wire [183:0] window;
    wire [21:0]  zero;
    wire [22:7]  marker;
    wire [15:0]  found;

    assign window = {in_data[55:0], word1_data};

    genvar g;
    generate
        for (g = 0; g < 22; g = g + 1) begin : g_zero
            assign zero[g] = (window[8*g +: 8] == 8'h00);
        end
        for (g = 7; g < 23; g = g + 1) begin : g_marker
            assign marker[g] = (window[8*g +: 8] == 8'h80);
        end
        for (g = 0; g < 16; g = g + 1) begin : g_start
            assign found[g] = (&zero[g +: 7]) & marker[g + 7] & word1_valid;
        end
    endgenerate

    // bytes at or after the first start of word2
    wire [15:0] start_seen;

    generate
        assign start_seen[0] = word2_starts[0];
        for (g = 1; g < 16; g = g + 1) begin : g_seen
            assign start_seen[g] = start_seen[g - 1] | word2_starts[g];
        end
    endgenerate

    tdu_clock_gate u_chain_gate (
        .clk         (clk),
        .enable      (step),
        .test_enable (scan_en),
        .gated_clk   (chain_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            word1_valid <= 1'b0;
            word2_valid <= 1'b0;
            word3_valid <= 1'b0;
        end else if (step) begin
            word1_valid <= 1'b1;
            word2_valid <= word1_valid;
            word3_valid <= word2_valid;
        end
    end

    always @(posedge chain_clk) begin
        word1_data <= in_data;
        word2_data <= word1_data;
        word3_data <= word2_data;
        word4_data <= word3_data;
        word2_starts <= found;
        word3_has <= |word2_starts;
        word3_two <= |(word2_starts & (word2_starts - 16'd1));
        word3_first <= lowest_index(word2_starts);
        word3_second <= highest_index(word2_starts);
        word3_gap <= {1'b0, highest_index(word2_starts)} - {1'b0, lowest_index(word2_starts)};
        word3_from <= start_seen;
    end

    // SEGMENT STATE
    reg [1:0] mode;
    reg [3:0] seg_offset;
    reg [2:0] seg_tile;
    reg       seg_on_b;
    reg [7:0] seg_words;        // words already written
    reg       next_on_b;
    reg       enable_q;
    reg [7:0] release_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            release_q <= 8'h00;
        end else begin
            enable_q <= cfg_decode_en & cfg_ready;
            release_q <= seg_release;
        end
    end

    // The control takes word3 once, when the starts of word2 are known too.
    wire fire;

    assign fire = step & word3_valid;

    // CARRIED SEGMENT
    wire        near_any;
    wire [3:0]  near_first;
    wire        carry_write;
    wire        carry_end_here;
    wire        carry_end_next;
    wire        carry_full;
    wire        carry_last;
    wire        carry_cut;
    wire [4:0]  carry_tail;
    wire [12:0] carry_len;

    assign near_any = |word2_starts;
    assign near_first = lowest_index(word2_starts);

    assign carry_write = fire & (mode == MODE_WRITE);
    assign carry_end_here = word3_has;
    assign carry_end_next = near_any & (near_first <= seg_offset);
    assign carry_full = (seg_words == 8'd255);
    assign carry_last = carry_end_here | carry_end_next | carry_full;
    assign carry_cut = carry_write & ~carry_end_here & ~carry_end_next & carry_full;
    assign carry_tail = carry_end_here ? ({1'b0, word3_first} - {1'b0, seg_offset}) :
                        carry_end_next ? (5'd16 + {1'b0, near_first} - {1'b0, seg_offset}) :
                        5'd16;
    assign carry_len = {1'b0, seg_words, 4'd0} + {8'd0, carry_tail};

    // NEW SEGMENTS
    // Two starts share a word only as a 15-byte segment at byte 0 followed by a
    // sync at byte 15. A segment under 15 bytes is malformed and is lost.
    wire       first_end_next;
    wire       first_last;
    wire [4:0] first_len;
    wire       first_short;
    wire       second_last;
    wire [4:0] second_len;
    wire       second_short;

    assign first_end_next = ~word3_two & near_any & (near_first <= word3_first);
    assign first_last = word3_two | first_end_next;
    assign first_len = word3_two ? word3_gap : (5'd16 + {1'b0, near_first} - {1'b0, word3_first});
    assign first_short = first_last & (first_len < 5'd15);
    assign second_last = near_any & (near_first <= word3_second);
    assign second_len = 5'd16 + {1'b0, near_first} - {1'b0, word3_second};
    assign second_short = second_last & (second_len < 5'd15);

    // TILE SELECTION AND LOSS
    reg  [7:0] busy;
    wire [7:0] free;
    wire [7:0] pick_first;
    wire [7:0] free_rest;
    wire [7:0] pick_second;
    wire [4:0] free_entries;
    wire       first_take;
    wire       first_lose;
    wire       second_take;
    wire       second_lose;
    wire [7:0] second_pick;
    wire [2:0] first_tile;
    wire [2:0] second_tile;
    wire       first_on_b;
    wire       second_on_b;

    assign free = ~busy;
    assign pick_first = free & (~free + 8'd1);
    assign free_rest = free & ~pick_first;
    assign pick_second = free_rest & (~free_rest + 8'd1);

    assign first_take = fire & enable_q & word3_has & ~first_short & (|free) & (free_entries != 5'd0);
    assign first_lose = fire & enable_q & word3_has & ~first_take;
    assign second_pick = first_take ? pick_second : pick_first;
    assign second_take = fire & enable_q & word3_two & ~second_short & (|second_pick) &
                         (free_entries > {4'd0, first_take});
    assign second_lose = fire & enable_q & word3_two & ~second_take;

    assign first_tile = tile_index(pick_first);
    assign second_tile = tile_index(second_pick);
    assign first_on_b = next_on_b;
    assign second_on_b = next_on_b ^ first_take;

    // ORDER ENTRIES
    // A run of lost segments is counted here and goes into the queue with the
    // next hand-out, so the merge unit sees the whole run as one loss.
    reg  [15:0] lost_run;
    reg  [15:0] run_next;
    reg  [1:0]  push_count;
    reg  [18:0] push_first;
    reg  [18:0] push_second;

    always @(*) begin
        run_next = lost_run;
        push_count = 2'd0;
        push_first = 19'd0;
        push_second = 19'd0;

        if (first_take) begin
            push_count = 2'd1;
            push_first = {run_next, first_tile};
            run_next = 16'd0;
        end else if (first_lose) begin
            run_next = counted(run_next);
        end

        if (second_take & first_take) begin
            push_count = 2'd2;
            push_second = {run_next, second_tile};
            run_next = 16'd0;
        end else if (second_take) begin
            push_count = 2'd1;
            push_first = {run_next, second_tile};
            run_next = 16'd0;
        end else if (second_lose) begin
            run_next = counted(run_next);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lost_run <= 16'd0;
        end else begin
            lost_run <= run_next;
        end
    end

    tdu_dispatch_order u_order (
        .clk            (clk),
        .rst_n          (rst_n),
        .push_count     (push_count),
        .push_first     (push_first),
        .push_second    (push_second),
        .free_entries   (free_entries),
        .ord_valid      (ord_valid),
        .ord_ready      (ord_ready),
        .ord_lost       (ord_lost),
        .ord_tile       (ord_tile),
        .ord_lost_count (ord_lost_count)
    );

    // STATE UPDATE
    always @(posedge clk) begin
        if (!rst_n) begin
            mode <= MODE_DROP;
            seg_offset <= 4'd0;
            seg_tile <= 3'd0;
            seg_on_b <= 1'b0;
            seg_words <= 8'd0;
            next_on_b <= 1'b0;
        end else if (fire) begin
            next_on_b <= next_on_b ^ first_take ^ second_take;
            if (word3_two) begin
                mode <= !enable_q ? MODE_DROP : (second_take & ~second_last) ? MODE_WRITE : MODE_SKIP;
                seg_offset <= word3_second;
                seg_tile <= second_tile;
                seg_on_b <= second_on_b;
                seg_words <= 8'd1;
            end else if (word3_has) begin
                mode <= !enable_q ? MODE_DROP : (first_take & ~first_last) ? MODE_WRITE : MODE_SKIP;
                seg_offset <= word3_first;
                seg_tile <= first_tile;
                seg_on_b <= first_on_b;
                seg_words <= 8'd1;
            end else if (mode == MODE_WRITE) begin
                if (carry_cut) begin
                    mode <= MODE_CUT;
                end else if (carry_last) begin
                    mode <= MODE_SKIP;
                end
                seg_words <= seg_words + 8'd1;
            end else if (mode == MODE_CUT) begin
                mode <= MODE_DROP;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 8'h00;
            tile_busy_mask <= 8'h00;
        end else begin
            busy <= (busy & ~release_q) | ({8{first_take}} & pick_first) | ({8{second_take}} & second_pick);
            tile_busy_mask <= busy;
        end
    end

    // DROPPED BYTES OF THE WORD
    reg [15:0] drop;

    always @(*) begin
        for (b = 0; b < 16; b = b + 1) begin
            if (word3_from[b]) begin
                drop[b] = ~enable_q;
            end else begin
                drop[b] = (mode == MODE_DROP) | ((mode == MODE_CUT) & (b[3:0] >= seg_offset));
            end
        end
    end

    // WORDS FOR THE TWO PATHS
    // Segments alternate between the paths, and a segment occupies its path
    // only from its first word to its last, so the three candidates never
    // meet on one path.
    reg        emit_a_valid;
    reg [2:0]  emit_a_tile;
    reg [3:0]  emit_a_offset;
    reg        emit_a_first;
    reg        emit_a_last;
    reg [12:0] emit_a_len;
    reg        emit_a_cut;
    reg        emit_b_valid;
    reg [2:0]  emit_b_tile;
    reg [3:0]  emit_b_offset;
    reg        emit_b_first;
    reg        emit_b_last;
    reg [12:0] emit_b_len;
    reg        emit_b_cut;
    reg [15:0] drop_q;
    reg [1:0]  add_segments;
    reg [1:0]  add_lost;
    reg        add_cut;

    always @(posedge clk) begin
        if (!rst_n) begin
            emit_a_valid <= 1'b0;
            emit_b_valid <= 1'b0;
            drop_q <= 16'd0;
            add_segments <= 2'd0;
            add_lost <= 2'd0;
            add_cut <= 1'b0;
        end else begin
            emit_a_valid <= (carry_write & ~seg_on_b) | (first_take & ~first_on_b) | (second_take & ~second_on_b);
            emit_b_valid <= (carry_write & seg_on_b) | (first_take & first_on_b) | (second_take & second_on_b);
            drop_q <= fire ? drop : 16'd0;
            add_segments <= {1'b0, first_take} + {1'b0, second_take};
            add_lost <= {1'b0, first_lose} + {1'b0, second_lose};
            add_cut <= carry_cut;
        end
    end

    always @(posedge clk) begin
        if (carry_write & ~seg_on_b) begin
            emit_a_tile <= seg_tile;
            emit_a_offset <= seg_offset;
            emit_a_first <= 1'b0;
            emit_a_last <= carry_last;
            emit_a_len <= carry_len;
            emit_a_cut <= carry_cut;
        end else if (first_take & ~first_on_b) begin
            emit_a_tile <= first_tile;
            emit_a_offset <= word3_first;
            emit_a_first <= 1'b1;
            emit_a_last <= first_last;
            emit_a_len <= {8'd0, first_len};
            emit_a_cut <= 1'b0;
        end else if (second_take & ~second_on_b) begin
            emit_a_tile <= second_tile;
            emit_a_offset <= word3_second;
            emit_a_first <= 1'b1;
            emit_a_last <= second_last;
            emit_a_len <= {8'd0, second_len};
            emit_a_cut <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (carry_write & seg_on_b) begin
            emit_b_tile <= seg_tile;
            emit_b_offset <= seg_offset;
            emit_b_first <= 1'b0;
            emit_b_last <= carry_last;
            emit_b_len <= carry_len;
            emit_b_cut <= carry_cut;
        end else if (first_take & first_on_b) begin
            emit_b_tile <= first_tile;
            emit_b_offset <= word3_first;
            emit_b_first <= 1'b1;
            emit_b_last <= first_last;
            emit_b_len <= {8'd0, first_len};
            emit_b_cut <= 1'b0;
        end else if (second_take & second_on_b) begin
            emit_b_tile <= second_tile;
            emit_b_offset <= word3_second;
            emit_b_first <= 1'b1;
            emit_b_last <= second_last;
            emit_b_len <= {8'd0, second_len};
            emit_b_cut <= 1'b0;
        end
    end

    // REALIGNMENT
    // The window holds the word with the first byte of the segment word and
    // the word after it, which the chain has moved into word4 and word3 by now.
    wire [247:0] shift_window;
    wire [127:0] shifted_a;
    wire [127:0] shifted_b;
    wire         path_a_clk;
    wire         path_b_clk;
    reg  [127:0] path_a_q;
    reg  [127:0] path_b_q;

    assign shift_window = {word3_data[119:0], word4_data};

    tdu_dispatch_shifter u_shift_a (
        .window (shift_window),
        .offset (emit_a_offset),
        .word   (shifted_a)
    );

    tdu_dispatch_shifter u_shift_b (
        .window (shift_window),
        .offset (emit_b_offset),
        .word   (shifted_b)
    );

    tdu_clock_gate u_path_a_gate (
        .clk         (clk),
        .enable      (emit_a_valid),
        .test_enable (scan_en),
        .gated_clk   (path_a_clk)
    );

    tdu_clock_gate u_path_b_gate (
        .clk         (clk),
        .enable      (emit_b_valid),
        .test_enable (scan_en),
        .gated_clk   (path_b_clk)
    );

    always @(posedge path_a_clk) begin
        path_a_q <= shifted_a;
    end

    always @(posedge path_b_clk) begin
        path_b_q <= shifted_b;
    end

    assign segw_a_data = path_a_q;
    assign segw_b_data = path_b_q;

    // TILE CONTROLS
    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_tile
            wire hit_a;
            wire hit_b;

            assign hit_a = emit_a_valid & (emit_a_tile == t);
            assign hit_b = emit_b_valid & (emit_b_tile == t);

            always @(posedge clk) begin
                if (!rst_n) begin
                    seg_valid[t] <= 1'b0;
                    seg_first[t] <= 1'b0;
                    seg_last[t] <= 1'b0;
                    seg_cut[t] <= 1'b0;
                    seg_path[t] <= 1'b0;
                end else if (hit_b) begin
                    seg_valid[t] <= 1'b1;
                    seg_first[t] <= emit_b_first;
                    seg_last[t] <= emit_b_last;
                    seg_cut[t] <= emit_b_cut;
                    seg_path[t] <= 1'b1;
                end else begin
                    seg_valid[t] <= hit_a;
                    seg_first[t] <= hit_a & emit_a_first;
                    seg_last[t] <= hit_a & emit_a_last;
                    seg_cut[t] <= hit_a & emit_a_cut;
                    seg_path[t] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (hit_b) begin
                    seg_len[13*t +: 13] <= emit_b_len;
                end else if (hit_a) begin
                    seg_len[13*t +: 13] <= emit_a_len;
                end
            end
        end
    endgenerate

    // COUNTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            stat_segments <= 32'd0;
            stat_lost <= 32'd0;
            stat_cut <= 32'd0;
            stat_drop_bytes <= 32'd0;
        end else begin
            stat_segments <= stat_segments + {30'd0, add_segments};
            stat_lost <= stat_lost + {30'd0, add_lost};
            stat_cut <= stat_cut + {31'd0, add_cut};
            stat_drop_bytes <= stat_drop_bytes + {27'd0, ones(drop_q)};
        end
    end

endmodule
