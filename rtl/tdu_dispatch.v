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
    output wire [23:0]     ord_lost_count,
    output wire            ord_gap,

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

    function [23:0] counted;
        input [23:0] run;
        begin
            counted = (run == 24'hFFFFFF) ? run : run + 24'd1;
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

    // SYNC SEARCH
    // A start at byte i is known once byte i+7 has arrived. The starts at bytes
    // 0 to 8 of a word are found in the word itself, those at bytes 9 to 15
    // when the next word arrives.
    wire [14:0] edge_zero;
    wire [15:7] edge_marker;
    wire [8:0]  edge_early;
    wire [21:9] late_zero;
    wire [22:16] late_marker;
    wire [15:9] late;
    wire [183:72] window;            // bytes 9 to 22 from the start of word1

    reg  [127:0] word1_data;
    reg  [127:0] word2_data;
    reg  [127:0] word3_data;
    reg  [127:0] word4_data;
    reg  [8:0]   word1_early;
    reg  [15:0]  word2_starts;
    reg  [15:0]  word3_starts;

    assign window = {in_data[55:0], word1_data[127:72]};

    genvar g;
    generate
        for (g = 0; g < 15; g = g + 1) begin : g_edge_zero
            assign edge_zero[g] = (in_data[8*g +: 8] == 8'h00);
        end
        for (g = 7; g < 16; g = g + 1) begin : g_edge_marker
            assign edge_marker[g] = (in_data[8*g +: 8] == 8'h80);
        end
        for (g = 0; g < 9; g = g + 1) begin : g_early
            assign edge_early[g] = (&edge_zero[g +: 7]) & edge_marker[g + 7];
        end
        for (g = 9; g < 22; g = g + 1) begin : g_late_zero
            assign late_zero[g] = (window[8*g +: 8] == 8'h00);
        end
        for (g = 16; g < 23; g = g + 1) begin : g_late_marker
            assign late_marker[g] = (window[8*g +: 8] == 8'h80);
        end
        for (g = 9; g < 16; g = g + 1) begin : g_late
            assign late[g] = (&late_zero[g +: 7]) & late_marker[g + 7];
        end
    endgenerate

    // WORD CHAIN, ONE STEP PER VALID WORD
    wire step;
    wire chain_clk;

    assign step = in_valid;

    tdu_clock_gate u_chain_gate (
        .clk         (clk),
        .enable      (step),
        .test_enable (scan_en),
        .gated_clk   (chain_clk)
    );

    always @(posedge chain_clk) begin
        word1_data <= in_data;
        word2_data <= word1_data;
        word3_data <= word2_data;
        word4_data <= word3_data;
        word1_early <= edge_early;
        word2_starts <= {late, word1_early};
        word3_starts <= word2_starts;
    end

    // WORD UNDER WORK
    // The word under work lags the newest word by 0, 1 or 2 words. With a lag
    // of 2 every question about it has its answer, so it is finished in one
    // cycle and the lag never grows past 2.
    reg  [1:0]  unfinished;         // words taken in and not finished
    wire        active;
    wire        lag0;
    wire        lag1;
    wire        lag2;
    wire        advance;
    wire [15:0] cur_starts;
    wire [15:0] next_starts;
    wire        has;
    wire        two;
    wire [3:0]  first_at;
    wire [3:0]  second_at;
    wire        next_any;
    wire [3:0]  next_first;

    assign active = (unfinished != 2'd0);
    assign lag0 = (unfinished == 2'd1);
    assign lag1 = (unfinished == 2'd2);
    assign lag2 = (unfinished == 2'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            unfinished <= 2'd0;
        end else begin
            unfinished <= unfinished + {1'b0, step} - {1'b0, advance};
        end
    end

    assign cur_starts = lag0 ? {7'd0, word1_early} : lag1 ? word2_starts : word3_starts;
    assign next_starts = lag1 ? {7'd0, word1_early} : lag2 ? word2_starts : 16'd0;
    assign has = |cur_starts;
    assign two = |(cur_starts & (cur_starts - 16'd1));
    assign first_at = lowest_index(cur_starts);
    assign second_at = highest_index(cur_starts);
    assign next_any = |next_starts;
    assign next_first = lowest_index(next_starts);

    // SEGMENT STATE
    reg [1:0] mode;                 // of the segment carried into the word
    reg [3:0] seg_offset;
    reg [2:0] seg_tile;
    reg       seg_on_b;
    reg [7:0] seg_words;            // words already written
    reg       next_on_b;
    reg       enable_q;
    reg [7:0] release_q;
    reg       done_carry;
    reg       done_first;
    reg       done_second;
    reg       done_write_first;
    reg       done_write_second;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            release_q <= 8'h00;
        end else begin
            enable_q <= cfg_decode_en & cfg_ready;
            release_q <= seg_release;
        end
    end

    // CARRIED SEGMENT
    // The segment word that begins in this trace word is the segment's last
    // if a start follows within 16 bytes of its first byte.
    wire        carry_open;
    wire        carry_end_here;
    wire        carry_end_next;
    wire        carry_known;
    wire        carry_now;
    wire        carry_full;
    wire        carry_last;
    wire        carry_cut;
    wire        carry_done;
    wire [4:0]  carry_tail;
    wire [12:0] carry_len;

    assign carry_open = active & (mode == MODE_WRITE) & ~done_carry;
    assign carry_end_here = has;
    assign carry_end_next = next_any & (next_first <= seg_offset);
    assign carry_known = carry_end_here | carry_end_next | lag2 | (lag1 & (seg_offset <= 4'd8));
    assign carry_now = carry_open & carry_known;
    assign carry_full = (seg_words == 8'd255);
    assign carry_last = carry_end_here | carry_end_next | carry_full;
    assign carry_cut = ~carry_end_here & ~carry_end_next & carry_full;
    assign carry_done = done_carry | (mode != MODE_WRITE) | carry_now;
    assign carry_tail = carry_end_here ? ({1'b0, first_at} - {1'b0, seg_offset}) :
                        carry_end_next ? (5'd16 + {1'b0, next_first} - {1'b0, seg_offset}) :
                        5'd16;
    assign carry_len = {1'b0, seg_words, 4'd0} + {8'd0, carry_tail};

    // TILE SELECTION AND LOSS
    // Two starts share a word only as a 15-byte segment at byte 0 and a sync
    // at byte 15. With closer syncs, which a correct source never sends, the
    // second start is lost whenever the carried segment still has a word here.
    reg  [7:0] busy;
    wire [7:0] free;
    wire [7:0] pick_first;
    wire [7:0] free_rest;
    wire [7:0] pick_second;
    wire [4:0] free_entries;
    wire       first_ready;
    wire       first_done;
    wire       first_take;
    wire       first_lose;
    wire       first_drop;
    wire       second_ready;
    wire       second_done;
    wire       second_take;
    wire       second_lose;
    wire       second_drop;
    wire [7:0] second_pick;
    wire [2:0] first_tile;
    wire [2:0] second_tile;
    wire       first_on_b;
    wire       second_on_b;

    assign free = ~busy;
    assign pick_first = free & (~free + 8'd1);
    assign free_rest = free & ~pick_first;
    assign pick_second = free_rest & (~free_rest + 8'd1);

    assign first_ready = active & ~done_first & (~lag0 | has);
    assign first_done = done_first | first_ready;
    assign first_take = first_ready & has & enable_q & (|free) & (free_entries != 5'd0);
    assign first_lose = first_ready & has & enable_q & ~first_take;
    assign first_drop = first_ready & has & ~enable_q;

    assign second_ready = active & ~done_second & ~lag0 & first_done;
    assign second_done = done_second | second_ready;
    assign second_pick = first_take ? pick_second : pick_first;
    assign second_take = second_ready & two & enable_q & (mode != MODE_WRITE) & (|second_pick) &
                         (free_entries > {4'd0, first_take});
    assign second_lose = second_ready & two & enable_q & ~second_take;
    assign second_drop = second_ready & two & ~enable_q;

    assign first_tile = tile_index(pick_first);
    assign second_tile = tile_index(second_pick);
    assign first_on_b = next_on_b;
    assign second_on_b = next_on_b ^ first_take;

    // decisions kept until the word is finished
    reg       first_taken_q;
    reg [2:0] first_tile_q;
    reg       first_on_b_q;
    reg       first_enable_q;
    reg       second_taken_q;
    reg [2:0] second_tile_q;
    reg       second_on_b_q;
    reg       second_enable_q;

    always @(posedge clk) begin
        if (first_ready) begin
            first_taken_q <= first_take;
            first_tile_q <= first_tile;
            first_on_b_q <= first_on_b;
            first_enable_q <= enable_q;
        end
        if (second_ready) begin
            second_taken_q <= second_take;
            second_tile_q <= second_tile;
            second_on_b_q <= second_on_b;
            second_enable_q <= enable_q;
        end
    end

    wire       first_taken;
    wire [2:0] first_tile_now;
    wire       first_on_b_now;
    wire       first_enable;
    wire       second_taken;
    wire [2:0] second_tile_now;
    wire       second_on_b_now;
    wire       second_enable;

    assign first_taken = done_first ? first_taken_q : first_take;
    assign first_tile_now = done_first ? first_tile_q : first_tile;
    assign first_on_b_now = done_first ? first_on_b_q : first_on_b;
    assign first_enable = done_first ? first_enable_q : enable_q;
    assign second_taken = done_second ? second_taken_q : second_take;
    assign second_tile_now = done_second ? second_tile_q : second_tile;
    assign second_on_b_now = done_second ? second_on_b_q : second_on_b;
    assign second_enable = done_second ? second_enable_q : enable_q;

    // FIRST WORDS OF NEW SEGMENTS
    wire       first_end_next;
    wire       first_last;
    wire [4:0] first_len;
    wire       first_known;
    wire       second_last;
    wire [4:0] second_len;
    wire       second_known;
    wire       write_first_now;
    wire       write_second_now;
    wire       write_done;
    wire       first_write;
    wire       second_write;

    assign first_end_next = ~two & next_any & (next_first <= first_at);
    assign first_last = two | first_end_next;
    assign first_len = two ? ({1'b0, second_at} - {1'b0, first_at}) :
                       (5'd16 + {1'b0, next_first} - {1'b0, first_at});
    assign first_known = first_last | lag2 | (lag1 & (first_at <= 4'd8));
    assign second_last = next_any & (next_first <= second_at);
    assign second_len = 5'd16 + {1'b0, next_first} - {1'b0, second_at};
    assign second_known = second_last | lag2 | (lag1 & (second_at <= 4'd8));

    // The two first words are written on their own, so a 15-byte segment at byte 0 never waits
    // for the word after it, which only the segment that starts at byte 15 needs.
    assign write_first_now = active & ~done_write_first & second_done & (~first_taken | first_known);
    assign write_second_now = active & ~done_write_second & second_done & (~(two & second_taken) | second_known);
    assign write_done = (done_write_first | write_first_now) & (done_write_second | write_second_now);
    assign first_write = write_first_now & first_taken;
    assign second_write = write_second_now & two & second_taken;

    assign advance = active & carry_done & first_done & second_done & write_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_carry <= 1'b0;
            done_first <= 1'b0;
            done_second <= 1'b0;
            done_write_first <= 1'b0;
            done_write_second <= 1'b0;
        end else if (advance) begin
            done_carry <= 1'b0;
            done_first <= 1'b0;
            done_second <= 1'b0;
            done_write_first <= 1'b0;
            done_write_second <= 1'b0;
        end else begin
            done_carry <= done_carry | carry_now;
            done_first <= first_done;
            done_second <= second_done;
            done_write_first <= done_write_first | write_first_now;
            done_write_second <= done_write_second | write_second_now;
        end
    end

    // ORDER ENTRIES
    // A run of lost segments is counted here and goes into the queue with the
    // next hand-out, so the merge unit sees the whole run as one loss. A
    // dropped segment goes with it as a flag, because the merge unit has not
    // seen its calls and returns either.
    reg  [23:0] lost_run;
    reg  [23:0] run_next;
    reg         dropped_run;
    reg         dropped_next;
    reg  [1:0]  push_count;
    reg  [27:0] push_first;
    reg  [27:0] push_second;

    always @(*) begin
        run_next = lost_run;
        dropped_next = dropped_run;
        push_count = 2'd0;
        push_first = 28'd0;
        push_second = 28'd0;

        if (first_take) begin
            push_count = 2'd1;
            push_first = {dropped_next, run_next, first_tile};
            run_next = 24'd0;
            dropped_next = 1'b0;
        end else if (first_lose) begin
            run_next = counted(run_next);
        end else if (first_drop) begin
            dropped_next = 1'b1;
        end

        if (second_take & first_take) begin
            push_count = 2'd2;
            push_second = {dropped_next, run_next, second_tile};
            run_next = 24'd0;
            dropped_next = 1'b0;
        end else if (second_take) begin
            push_count = 2'd1;
            push_first = {dropped_next, run_next, second_tile};
            run_next = 24'd0;
            dropped_next = 1'b0;
        end else if (second_lose) begin
            run_next = counted(run_next);
        end else if (second_drop) begin
            dropped_next = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lost_run <= 24'd0;
            dropped_run <= 1'b0;
        end else begin
            lost_run <= run_next;
            dropped_run <= dropped_next;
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
        .ord_lost_count (ord_lost_count),
        .ord_gap        (ord_gap)
    );

    // STATE UPDATE WHEN THE WORD IS FINISHED
    always @(posedge clk) begin
        if (!rst_n) begin
            mode <= MODE_DROP;
            seg_offset <= 4'd0;
            seg_tile <= 3'd0;
            seg_on_b <= 1'b0;
            seg_words <= 8'd0;
        end else if (advance) begin
            if (two) begin
                mode <= !second_enable ? MODE_DROP : (second_taken & ~second_last) ? MODE_WRITE : MODE_SKIP;
                seg_offset <= second_at;
                seg_tile <= second_tile_now;
                seg_on_b <= second_on_b_now;
                seg_words <= 8'd1;
            end else if (has) begin
                mode <= !first_enable ? MODE_DROP : (first_taken & ~first_last) ? MODE_WRITE : MODE_SKIP;
                seg_offset <= first_at;
                seg_tile <= first_tile_now;
                seg_on_b <= first_on_b_now;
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
            next_on_b <= 1'b0;
            busy <= 8'h00;
            tile_busy_mask <= 8'h00;
        end else begin
            next_on_b <= next_on_b ^ first_take ^ second_take;
            busy <= (busy & ~release_q) | ({8{first_take}} & pick_first) | ({8{second_take}} & second_pick);
            tile_busy_mask <= busy;
        end
    end

    // DROPPED BYTES OF THE WORD
    // Counted once the word's starts are all known.
    reg [15:0] drop;

    always @(*) begin
        for (b = 0; b < 16; b = b + 1) begin
            if (two & (b[3:0] >= second_at)) begin
                drop[b] = ~second_enable;
            end else if (has & (b[3:0] >= first_at)) begin
                drop[b] = ~first_enable;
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
    reg [1:0]  emit_word;           // chain place of the word in the next cycle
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
            emit_a_valid <= (carry_now & ~seg_on_b) | (first_write & ~first_on_b_now) | (second_write & ~second_on_b_now);
            emit_b_valid <= (carry_now & seg_on_b) | (first_write & first_on_b_now) | (second_write & second_on_b_now);
            drop_q <= second_ready ? drop : 16'd0;
            add_segments <= {1'b0, first_take} + {1'b0, second_take};
            add_lost <= {1'b0, first_lose} + {1'b0, second_lose};
            add_cut <= carry_now & carry_cut;
        end
    end

    always @(posedge clk) begin
        emit_word <= unfinished - 2'd1 + {1'b0, step};
    end

    always @(posedge clk) begin
        if (carry_now & ~seg_on_b) begin
            emit_a_tile <= seg_tile;
            emit_a_offset <= seg_offset;
            emit_a_first <= 1'b0;
            emit_a_last <= carry_last;
            emit_a_len <= carry_len;
            emit_a_cut <= carry_cut;
        end else if (first_write & ~first_on_b_now) begin
            emit_a_tile <= first_tile_now;
            emit_a_offset <= first_at;
            emit_a_first <= 1'b1;
            emit_a_last <= first_last;
            emit_a_len <= {8'd0, first_len};
            emit_a_cut <= 1'b0;
        end else if (second_write & ~second_on_b_now) begin
            emit_a_tile <= second_tile_now;
            emit_a_offset <= second_at;
            emit_a_first <= 1'b1;
            emit_a_last <= second_last;
            emit_a_len <= {8'd0, second_len};
            emit_a_cut <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (carry_now & seg_on_b) begin
            emit_b_tile <= seg_tile;
            emit_b_offset <= seg_offset;
            emit_b_first <= 1'b0;
            emit_b_last <= carry_last;
            emit_b_len <= carry_len;
            emit_b_cut <= carry_cut;
        end else if (first_write & first_on_b_now) begin
            emit_b_tile <= first_tile_now;
            emit_b_offset <= first_at;
            emit_b_first <= 1'b1;
            emit_b_last <= first_last;
            emit_b_len <= {8'd0, first_len};
            emit_b_cut <= 1'b0;
        end else if (second_write & second_on_b_now) begin
            emit_b_tile <= second_tile_now;
            emit_b_offset <= second_at;
            emit_b_first <= 1'b1;
            emit_b_last <= second_last;
            emit_b_len <= {8'd0, second_len};
            emit_b_cut <= 1'b0;
        end
    end

    // REALIGNMENT
    // The window holds the word with the first byte of the segment word and
    // the word after it, wherever the chain has moved them by now. With the
    // word in word1, the segment word ends inside it.
    reg  [127:0] window_low;
    reg  [119:0] window_high;
    wire [247:0] shift_window;
    wire [127:0] shifted_a;
    wire [127:0] shifted_b;
    wire         path_a_clk;
    wire         path_b_clk;
    reg  [127:0] path_a_q;
    reg  [127:0] path_b_q;

    always @(*) begin
        case (emit_word)
            2'd0: begin
                window_low = word1_data;
                window_high = word1_data[119:0];
            end
            2'd1: begin
                window_low = word2_data;
                window_high = word1_data[119:0];
            end
            2'd2: begin
                window_low = word3_data;
                window_high = word2_data[119:0];
            end
            default: begin
                window_low = word4_data;
                window_high = word3_data[119:0];
            end
        endcase
    end

    assign shift_window = {window_high, window_low};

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
