// One bank of the program-image cache: 256 direct-mapped lines, one outstanding miss.
module tdu_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // REQUESTS, FROM THE PORT INPUT REGISTERS
    input  wire         breq_valid,
    input  wire [26:0]  breq_line,
    input  wire [2:0]   breq_walker,
    input  wire [1:0]   breq_slot,
    output reg          breq_ready,

    // RESPONSES
    output reg          brsp_valid,
    output reg  [2:0]   brsp_walker,
    output reg  [1:0]   brsp_slot,
    output reg          brsp_beat,
    output reg          brsp_err,
    output reg  [127:0] brsp_data,
    input  wire         brsp_ready,

    // MISSES AND FILLS
    output reg          miss_valid,
    output reg  [26:0]  miss_line,
    input  wire         miss_ready,
    input  wire         fill_valid,
    input  wire         fill_beat,
    input  wire         fill_err,
    input  wire [127:0] fill_data
);

    localparam [1:0] MISS_IDLE    = 2'd0;
    localparam [1:0] MISS_PENDING = 2'd1;
    localparam [1:0] MISS_SENT    = 2'd2;

    genvar i;

    // TAG INITIALIZATION
    // The tag macro powers up with random contents, so every index is written invalid after
    // reset before the first lookup.
    reg         init_active;
    reg  [7:0]  init_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            init_active <= 1'b1;
            init_index <= 8'd0;
        end else if (init_active) begin
            init_index <= init_index + 8'd1;
            if (init_index == 8'd255)
                init_active <= 1'b0;
        end
    end

    // MISS STATE
    reg  [1:0]  miss_state;
    reg         fill_first_err;             // beat 0 of the current fill failed
    wire        miss_busy = miss_state != MISS_IDLE;
    wire        fill_write = fill_valid && fill_beat && miss_state == MISS_SENT;
    wire        fill_failed = fill_err || fill_first_err;

    // REQUEST QUEUE
    // Requests that cannot enter the lookup at once wait here in order. breq_ready is lowered
    // while fewer than five places are free, which leaves room for the four in flight.
    reg  [2:0]  queue_write_ptr;
    reg  [2:0]  queue_read_ptr;
    reg  [3:0]  queue_count;
    wire [255:0] queue_flat;
    wire        queue_push;
    wire        queue_pop;
    wire [31:0] queue_head = queue_flat[queue_read_ptr * 32 +: 32];

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_queue
            localparam [2:0] INDEX = i;
            wire        entry_clk;
            reg  [31:0] entry;

            tdu_clock_gate u_gate (
                .clk         (clk),
                .enable      (queue_push && queue_write_ptr == INDEX),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                entry <= {breq_line, breq_walker, breq_slot};

            assign queue_flat[i * 32 +: 32] = entry;
        end
    endgenerate

    // WAITING TABLE
    reg  [3:0]  wait_valid;
    reg  [3:0]  wait_replay;                // replay through the lookup
    reg  [3:0]  wait_err;                   // answer with error beats
    reg  [3:0]  wait_for_miss;              // waits for the outstanding miss line
    wire [3:0]  wait_load;
    wire [31:0] wait_word [0:3];

    wire [3:0]  replay_flags = wait_valid & wait_replay;
    wire        replay_any = |replay_flags;
    wire        wait_room = ~&wait_valid;
    wire [1:0]  replay_pick = replay_flags[0] ? 2'd0 :
                              replay_flags[1] ? 2'd1 :
                              replay_flags[2] ? 2'd2 : 2'd3;
    wire [1:0]  free_pick = !wait_valid[0] ? 2'd0 :
                            !wait_valid[1] ? 2'd1 :
                            !wait_valid[2] ? 2'd2 : 2'd3;

    // LOOKUP STAGE 0
    // A lookup issues only when stage 1 and the response queue are empty, so its answer
    // always has a place to go in the cycle its data leaves the macros.
    reg         stage_valid;
    reg         response_queued;

    wire        from_queue = queue_count != 4'd0;
    wire        new_available = from_queue || breq_valid;
    wire [31:0] new_word = from_queue ? queue_head : {breq_line, breq_walker, breq_slot};
    wire        lookup_open = !init_active && !fill_write && !stage_valid && !response_queued;
    wire        issue_replay = lookup_open && replay_any;
    wire        issue_new = lookup_open && !replay_any && new_available && wait_room;
    wire        issue = issue_replay || issue_new;
    // The word is chosen by what would issue, not by whether it does, to keep the lookup
    // decision off the macro address path. The macros ignore the address without ce.
    wire [31:0] lookup_word = replay_any ? wait_word[replay_pick] : new_word;
    wire [7:0]  lookup_index = lookup_word[15:8];   // line bits 10:3

    assign queue_pop = issue_new && from_queue;
    assign queue_push = breq_valid && !(issue_new && !from_queue);

    wire [3:0]  queue_count_next = queue_count + {3'd0, queue_push} - {3'd0, queue_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write_ptr <= 3'd0;
            queue_read_ptr <= 3'd0;
            queue_count <= 4'd0;
            breq_ready <= 1'b0;
        end else begin
            if (queue_push)
                queue_write_ptr <= queue_write_ptr + 3'd1;
            if (queue_pop)
                queue_read_ptr <= queue_read_ptr + 3'd1;
            queue_count <= queue_count_next;
            breq_ready <= !init_active && queue_count_next <= 4'd3;
        end
    end

    // MACROS
    wire [7:0]   ram_addr = init_active ? init_index :
                            fill_write  ? miss_line[10:3] : lookup_index;
    wire         data_ce = fill_write || issue;
    wire         tag_ce = init_active || data_ce;
    wire         tag_we = init_active || fill_write;
    wire [31:0]  tag_wdata = {15'd0, fill_write && !fill_failed, miss_line[26:11]};
    reg  [127:0] fill_buffer;
    wire [127:0] data0_rdata;
    wire [127:0] data1_rdata;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0]  tag_rdata;                 // bits 31:17 are written as zero and never read
    /* verilator lint_on UNUSEDSIGNAL */

    tdu_ram_256x128 u_data0 (
        .clk   (clk),
        .ce    (data_ce),
        .we    (fill_write),
        .addr  (ram_addr),
        .wdata (fill_buffer),
        .rdata (data0_rdata)
    );

    tdu_ram_256x128 u_data1 (
        .clk   (clk),
        .ce    (data_ce),
        .we    (fill_write),
        .addr  (ram_addr),
        .wdata (fill_data),
        .rdata (data1_rdata)
    );

    tdu_ram_256x32 u_tag (
        .clk   (clk),
        .ce    (tag_ce),
        .we    (tag_we),
        .addr  (ram_addr),
        .wdata (tag_wdata),
        .rdata (tag_rdata)
    );

    // LOOKUP STAGE 1
    wire        stage_clk;
    reg         stage_replay;
    reg  [1:0]  stage_entry;
    reg         stage_error;
    reg  [31:0] stage_word;

    tdu_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_replay <= issue_replay;
        stage_entry <= replay_pick;
        stage_error <= issue_replay && wait_err[replay_pick];
        stage_word <= lookup_word;
    end

    always @(posedge clk) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else
            stage_valid <= issue;
    end

    wire [26:0] stage_line = stage_word[31:5];
    wire        tag_hit = tag_rdata[16] && tag_rdata[15:0] == stage_line[26:11];
    wire        stage_answer = stage_valid && (stage_error || tag_hit);
    wire        stage_park = stage_valid && !stage_error && !tag_hit;
    wire        stage_on_miss = stage_line == miss_line;
    wire        miss_create = stage_park && !fill_write && !miss_busy;
    wire [1:0]  park_entry = stage_replay ? stage_entry : free_pick;

    // WAITING TABLE UPDATE
    // A request parked in the cycle of the fill write read its tag before that write, so it
    // is marked for replay at once and never waits for a fill that has already ended.
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_wait
            localparam [1:0] INDEX = i;
            wire        entry_clk;
            reg  [31:0] entry;
            wire        park_here = stage_park && park_entry == INDEX;
            wire        free_here = stage_answer && stage_replay && stage_entry == INDEX;
            wire        issue_here = issue_replay && replay_pick == INDEX;

            assign wait_load[i] = park_here && !stage_replay;

            tdu_clock_gate u_gate (
                .clk         (clk),
                .enable      (wait_load[i]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                entry <= stage_word;

            always @(posedge clk) begin
                if (!rst_n) begin
                    wait_valid[i] <= 1'b0;
                    wait_replay[i] <= 1'b0;
                    wait_err[i] <= 1'b0;
                    wait_for_miss[i] <= 1'b0;
                end else if (free_here) begin
                    wait_valid[i] <= 1'b0;
                    wait_replay[i] <= 1'b0;
                    wait_err[i] <= 1'b0;
                    wait_for_miss[i] <= 1'b0;
                end else if (park_here) begin
                    wait_valid[i] <= 1'b1;
                    wait_replay[i] <= fill_write;
                    wait_err[i] <= fill_write && fill_failed && stage_on_miss;
                    wait_for_miss[i] <= !fill_write && (!miss_busy || stage_on_miss);
                end else if (fill_write && wait_valid[i]) begin
                    wait_replay[i] <= 1'b1;
                    wait_err[i] <= wait_for_miss[i] && fill_failed;
                    wait_for_miss[i] <= 1'b0;
                end else if (issue_here) begin
                    wait_replay[i] <= 1'b0;
                end
            end

            assign wait_word[i] = entry;
        end
    endgenerate

    // MISS REQUEST AND FILL
    // A new miss waits until every replay of the last fill has read the macros, so that no
    // second fill can replace a line before its waiting requests have seen it.
    wire        beat_clk;
    wire        miss_send = miss_state == MISS_PENDING && miss_ready && !replay_any;

    always @(posedge clk) begin
        if (!rst_n) begin
            miss_state <= MISS_IDLE;
            miss_valid <= 1'b0;
            fill_first_err <= 1'b0;
        end else begin
            miss_valid <= miss_send;
            if (miss_create)
                miss_state <= MISS_PENDING;
            else if (miss_send)
                miss_state <= MISS_SENT;
            else if (fill_write)
                miss_state <= MISS_IDLE;
            if (fill_valid && !fill_beat)
                fill_first_err <= fill_err;
        end
    end

    always @(posedge clk) begin
        if (miss_create)
            miss_line <= stage_line;
    end

    tdu_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (fill_valid && !fill_beat),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk)
        fill_buffer <= fill_data;

    // RESPONSE QUEUE
    wire         response_clk;
    reg  [127:0] queued_data0;
    reg  [127:0] queued_data1;
    reg  [2:0]   queued_walker;
    reg  [1:0]   queued_slot;
    reg          queued_err;
    reg          hold_pending;              // beat 1 goes out next cycle
    wire         take_line = !hold_pending && brsp_ready;
    wire         send_queued = take_line && response_queued;
    wire         send_stage = take_line && !response_queued && stage_answer;
    wire         queue_stage = stage_answer && !send_stage;
    wire         load_beat0 = send_queued || send_stage;

    tdu_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (queue_stage),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        queued_data0 <= data0_rdata;
        queued_data1 <= data1_rdata;
        queued_walker <= stage_word[4:2];
        queued_slot <= stage_word[1:0];
        queued_err <= stage_error;
    end

    always @(posedge clk) begin
        if (!rst_n)
            response_queued <= 1'b0;
        else
            response_queued <= queue_stage || (response_queued && !send_queued);
    end

    // RESPONSE OUTPUT
    // Beat 1 always follows beat 0 in the next cycle. The four transfers that the ready rule
    // leaves room for cover it.
    wire         hold_clk;
    wire         output_clk;
    wire         header_clk;
    reg  [127:0] hold_data;

    tdu_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (load_beat0),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    tdu_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load_beat0 || hold_pending),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    tdu_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (load_beat0),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge hold_clk)
        hold_data <= response_queued ? queued_data1 : data1_rdata;

    always @(posedge output_clk)
        brsp_data <= hold_pending ? hold_data : response_queued ? queued_data0 : data0_rdata;

    always @(posedge header_clk) begin
        brsp_walker <= response_queued ? queued_walker : stage_word[4:2];
        brsp_slot <= response_queued ? queued_slot : stage_word[1:0];
        brsp_err <= response_queued ? queued_err : stage_error;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            brsp_valid <= 1'b0;
            brsp_beat <= 1'b0;
            hold_pending <= 1'b0;
        end else begin
            brsp_valid <= load_beat0 || hold_pending;
            brsp_beat <= hold_pending;
            hold_pending <= load_beat0;
        end
    end

endmodule
