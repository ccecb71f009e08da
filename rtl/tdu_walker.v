// Branch walker with a four-line buffer, one-branch-a-cycle next-PC select, return stack, records and coverage.
module tdu_walker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]   tile_id,           // the crossbar adds the walker number
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         cfg_cov_en,
    input  wire [15:0]  cfg_cov_base,
    input  wire         sync_valid,
    input  wire [15:0]  sync_seq,
    input  wire [7:0]   sync_depth,
    input  wire [31:0]  sync_addr,
    input  wire         sync_cut,
    input  wire         atom_valid,
    input  wire         atom_taken,
    output wire         atom_pop,
    input  wire         target_valid,
    input  wire [31:0]  target_addr,
    output wire         target_pop,
    input  wire         parse_done,
    input  wire         parse_error,
    output reg          walk_done,
    output reg          lreq_valid,
    output reg  [26:0]  lreq_line,
    output reg  [1:0]   lreq_slot,
    input  wire         lreq_ready,
    input  wire         lrsp_valid,
    input  wire [1:0]   lrsp_slot,
    input  wire         lrsp_beat,
    input  wire         lrsp_err,
    input  wire [127:0] lrsp_data,
    output wire         cov_valid,
    output wire [9:0]   cov_addr,
    output wire [63:0]  cov_mask,
    input  wire         cov_ready,
    output wire         rec_wvalid,
    output wire [63:0]  rec_wdata,
    input  wire         rec_wready,
    output reg  [5:0]   stat_fetch_max,
    input  wire         stat_clear,
    output reg          walk_busy
);

    localparam S_IDLE  = 3'd0;
    localparam S_START = 3'd1;
    localparam S_JUMP  = 3'd2;
    localparam S_RUN   = 3'd3;
    localparam S_FAR   = 3'd4;
    localparam S_ERR   = 3'd5;
    localparam S_END   = 3'd6;
    localparam S_DRAIN = 3'd7;

    localparam K_BR    = 3'd1;
    localparam K_CALL  = 3'd2;
    localparam K_JMPI  = 3'd3;
    localparam K_CALLI = 3'd4;
    localparam K_RET   = 3'd5;
    localparam K_FAR   = 3'd6;
    localparam K_HALT  = 3'd7;

    localparam E_NONE   = 2'd0;
    localparam E_FILL   = 2'd1;
    localparam E_LINES  = 2'd2;
    localparam E_FORMAT = 2'd3;

    localparam SLOTS = 6;
    localparam PAIRS = SLOTS * (SLOTS - 1) / 2;

    integer i;
    integer k;
    genvar s;

    // WALK STATE
    reg  [2:0]   state;
    reg  [30:0]  block_pc;            // start of the block being walked
    reg  [30:0]  jump_pc;
    reg          jump_keep;           // waiting for a line that the current line needs
    reg  [5:0]   lines_crossed;
    reg  [23:0]  branch_count;
    reg  [30:0]  far_pc;
    reg  [26:0]  far_offset;
    reg  [1:0]   stop_code;
    reg  [30:0]  stop_pc;
    reg  [PAIRS-1:0] order;           // set where the lower slot of a pair was used last

    // CURRENT LINE
    reg  [26:0]  cur_line;
    reg  [26:0]  cur_line_next;
    reg  [17:0]  cur_high_up;
    reg  [17:0]  cur_high_down;
    reg  [SLOTS-1:0] cur_slot;        // one-hot; its slot is never reallocated while current or loading
    reg  [15:0]  scan_from;           // entries at or after the scan position

    // LINE BUFFER SLOTS
    wire [SLOTS-1:0]     slot_valid;
    wire [SLOTS-1:0]     slot_pending;
    wire [SLOTS-1:0]     slot_filled;
    wire [SLOTS-1:0]     slot_error;
    wire [27*SLOTS-1:0]  slot_line;
    wire [27*SLOTS-1:0]  slot_line_next;
    wire [64*SLOTS-1:0]  slot_heads;
    wire [240*SLOTS-1:0] slot_fields;
    wire [16*SLOTS-1:0]  slot_branches;
    wire [2*SLOTS-1:0]   slot_far_valid;
    wire [6*SLOTS-1:0]   slot_far_index;
    wire [62*SLOTS-1:0]  slot_far_target;
    wire [SLOTS-1:0]     slot_first_valid;
    wire [4*SLOTS-1:0]   slot_first_index;
    wire [16*SLOTS-1:0]  slot_first_raw;
    wire [31*SLOTS-1:0]  slot_first_target;
    wire [5*SLOTS-1:0]   slot_first_fall;
    wire [16*SLOTS-1:0]  slot_first_low;
    wire [SLOTS-1:0]     slot_first_low_valid;
    wire [6*SLOTS-1:0]   slot_age;
    wire [SLOTS-1:0]     slot_ready = slot_filled & ~slot_error;

    wire [SLOTS-1:0]     alloc;
    wire [SLOTS-1:0]     victim;
    wire [26:0]   request_line;
    wire [26:0]   request_line_next = request_line + 27'd1;
    wire [17:0]   request_high_up = request_line[26:9] + 18'd1;
    wire [17:0]   request_high_down = request_line[26:9] - 18'd1;
    wire [18*SLOTS-1:0] slot_high_up;
    wire [18*SLOTS-1:0] slot_high_down;
    wire          drop_errors = state == S_START;

    // REQUEST TAGS
    // The two-bit request tag names an outstanding request, and a table maps it to its slot.
    reg  [3:0]  tag_busy;
    reg  [11:0] tag_slot;
    reg  [1:0]  free_tag;
    reg  [2:0]  victim_index;
    reg  [SLOTS-1:0] response;
    reg  [26:0] response_line;
    reg  [17:0] response_high_up;
    reg  [17:0] response_high_down;
    reg  [5:0]  response_age;

    always @* begin
        free_tag = 2'd0;
        for (i = 3; i >= 0; i = i - 1)
            if (!tag_busy[i])
                free_tag = i[1:0];
        victim_index = 3'd0;
        for (i = 0; i < SLOTS; i = i + 1)
            if (victim[i])
                victim_index = victim_index | i[2:0];
        response = {SLOTS{1'b0}};
        for (i = 0; i < SLOTS; i = i + 1)
            response[i] = tag_slot[3*lrsp_slot +: 3] == i[2:0];
        response_line = 27'd0;
        response_high_up = 18'd0;
        response_high_down = 18'd0;
        response_age = 6'd0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            if (response[i]) begin
                response_line = response_line | slot_line[27*i +: 27];
                response_high_up = response_high_up | slot_high_up[18*i +: 18];
                response_high_down = response_high_down | slot_high_down[18*i +: 18];
                response_age = response_age | slot_age[6*i +: 6];
            end
        end
    end

    // FILL PRECOMPUTE
    wire [31:0]  beat_heads;
    wire [119:0] beat_fields;
    wire [7:0]   beat_branches;
    wire         beat_far_valid;
    wire [2:0]   beat_far_index;
    wire [30:0]  beat_far_target;
    wire         beat_first_valid;
    wire [2:0]   beat_first_index;
    wire [15:0]  beat_first_raw;
    wire [30:0]  beat_first_target;
    wire [4:0]   beat_first_fall;
    wire [15:0]  beat_first_low;
    wire         beat_first_low_valid;

    tdu_walker_fill u_fill (
        .beat            (lrsp_beat),
        .raw             (lrsp_data),
        .line            (response_line),
        .high_up         (response_high_up),
        .high_down       (response_high_down),
        .heads           (beat_heads),
        .fields          (beat_fields),
        .branches        (beat_branches),
        .far_valid       (beat_far_valid),
        .far_index       (beat_far_index),
        .far_target      (beat_far_target),
        .first_valid     (beat_first_valid),
        .first_index     (beat_first_index),
        .first_raw       (beat_first_raw),
        .first_target    (beat_first_target),
        .first_fall      (beat_first_fall),
        .first_low       (beat_first_low),
        .first_low_valid (beat_first_low_valid)
    );

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
            tdu_walker_slot u_slot (
                .clk                  (clk),
                .rst_n                (rst_n),
                .scan_en              (scan_en),
                .alloc                (alloc[s]),
                .alloc_line           (request_line),
                .alloc_line_next      (request_line_next),
                .alloc_high_up        (request_high_up),
                .alloc_high_down      (request_high_down),
                .drop_error           (drop_errors),
                .beat_valid           (lrsp_valid && response[s]),
                .beat                 (lrsp_beat),
                .beat_error           (lrsp_err),
                .beat_entry0          (lrsp_data[15:0]),
                .beat_heads           (beat_heads),
                .beat_fields          (beat_fields),
                .beat_branches        (beat_branches),
                .beat_far_valid       (beat_far_valid),
                .beat_far_index       (beat_far_index),
                .beat_far_target      (beat_far_target),
                .beat_first_valid     (beat_first_valid),
                .beat_first_index     (beat_first_index),
                .beat_first_raw       (beat_first_raw),
                .beat_first_target    (beat_first_target),
                .beat_first_fall      (beat_first_fall),
                .beat_first_low       (beat_first_low),
                .beat_first_low_valid (beat_first_low_valid),
                .valid                (slot_valid[s]),
                .pending              (slot_pending[s]),
                .filled               (slot_filled[s]),
                .error                (slot_error[s]),
                .line                 (slot_line[27*s +: 27]),
                .line_next            (slot_line_next[27*s +: 27]),
                .high_up              (slot_high_up[18*s +: 18]),
                .high_down            (slot_high_down[18*s +: 18]),
                .heads                (slot_heads[64*s +: 64]),
                .fields               (slot_fields[240*s +: 240]),
                .branches             (slot_branches[16*s +: 16]),
                .far_valid            (slot_far_valid[2*s +: 2]),
                .far_index            (slot_far_index[6*s +: 6]),
                .far_target           (slot_far_target[62*s +: 62]),
                .first_valid          (slot_first_valid[s]),
                .first_index          (slot_first_index[4*s +: 4]),
                .first_raw            (slot_first_raw[16*s +: 16]),
                .first_target         (slot_first_target[31*s +: 31]),
                .first_fall           (slot_first_fall[5*s +: 5]),
                .first_low            (slot_first_low[16*s +: 16]),
                .first_low_valid      (slot_first_low_valid[s]),
                .age                  (slot_age[6*s +: 6])
            );
        end
    endgenerate

    // CURRENT LINE, READ THROUGH THE SLOT POINTER
    reg  [63:0]  cur_heads;
    reg  [239:0] cur_fields;
    reg  [15:0]  cur_branches;
    reg  [1:0]   cur_far_valid;
    reg  [5:0]   cur_far_index;
    reg  [61:0]  cur_far_target;

    always @* begin
        cur_heads = 64'd0;
        cur_fields = 240'd0;
        cur_branches = 16'd0;
        cur_far_valid = 2'd0;
        cur_far_index = 6'd0;
        cur_far_target = 62'd0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            if (cur_slot[i]) begin
                cur_heads = cur_heads | slot_heads[64*i +: 64];
                cur_fields = cur_fields | slot_fields[240*i +: 240];
                cur_branches = cur_branches | slot_branches[16*i +: 16];
                cur_far_valid = cur_far_valid | slot_far_valid[2*i +: 2];
                cur_far_index = cur_far_index | slot_far_index[6*i +: 6];
                cur_far_target = cur_far_target | slot_far_target[62*i +: 62];
            end
        end
    end

    // LINE COMPARES
    function [SLOTS-1:0] line_match;
        input [26:0]         addr_line;
        input [27*SLOTS-1:0] lines;
        input [SLOTS-1:0]    valid;
        integer m;
        begin
            for (m = 0; m < SLOTS; m = m + 1)
                line_match[m] = valid[m] && lines[27*m +: 27] == addr_line;
        end
    endfunction

    // A direct branch keeps target bits 11:0 in place of its offset, so the offset is their
    // difference from the entry's own address bits.
    function [15:0] entry_raw;
        input [3:0]  head;
        input [11:0] bits;
        input [11:0] place;
        begin
            if (head[3:1] == K_BR || head[3:1] == K_CALL)
                entry_raw = {head, bits - place};
            else
                entry_raw = {head, bits};
        end
    endfunction

    function [15:0] from_entry;
        input [3:0] entry;
        begin
            from_entry = ~((16'd1 << entry) - 16'd1);
        end
    endfunction

    wire [SLOTS-1:0] next_match = line_match(cur_line_next, slot_line, slot_valid);
    wire [SLOTS-1:0] next_hit = next_match & slot_ready;
    wire       next_ok = |next_hit;

    // FIRST BRANCH AT OR AFTER THE SCAN POSITION
    wire [15:0] candidates = cur_branches & scan_from;
    wire [15:0] first = candidates & (~candidates + 16'd1);
    wire        found = |candidates;

    reg  [3:0]  c_head;
    reg  [14:0] c_field;
    reg  [3:0]  c_next_head;
    reg  [11:0] c_next_bits;
    reg  [4:0]  c_fall;
    reg  [3:0]  c_index;
    reg  [3:0]  head;

    wire [63:0]  cur_next_heads = {4'd0, cur_heads[63:4]};
    wire [239:0] cur_next_fields = {15'd0, cur_fields[239:15]};

    always @* begin
        c_head = 4'd0;
        c_field = 15'd0;
        c_next_head = 4'd0;
        c_next_bits = 12'd0;
        c_fall = 5'd0;
        c_index = 4'd0;
        for (i = 0; i < 16; i = i + 1) begin
            head = cur_heads[4*i +: 4];
            if (first[i]) begin
                c_head = c_head | head;
                c_field = c_field | cur_fields[15*i +: 15];
                c_index = c_index | i[3:0];
                c_fall = c_fall | (i[4:0] + ((head[0] || head[3:1] == K_FAR) ? 5'd2 : 5'd1));
                c_next_head = c_next_head | cur_next_heads[4*i +: 4];
                c_next_bits = c_next_bits | cur_next_fields[15*i +: 12];
            end
        end
    end

    wire [30:0] c_target = {c_field[14] ? cur_high_down : c_field[13] ? cur_high_up : cur_line[26:9], c_field[12:0]};
    wire        c_far_direct = cur_far_valid[c_index[3]] && cur_far_index[3*c_index[3] +: 3] == c_index[2:0];
    wire [30:0] c_far_target = cur_far_target[31*c_index[3] +: 31];
    wire [15:0] c_following = entry_raw(c_next_head, c_next_bits, {cur_line[7:0], c_index + 4'd1});

    // FIRST BRANCH OF THE NEXT LINE
    reg  [15:0] n_raw;
    reg  [3:0]  n_index;
    reg  [30:0] n_target;
    reg  [4:0]  n_fall;
    reg  [26:0] n_line_next;
    reg  [15:0] n_low;
    reg         n_low_valid;
    reg         n_first_valid;
    reg  [3:0]  n_head0;
    reg  [11:0] n_bits0;

    always @* begin
        n_raw = 16'd0;
        n_index = 4'd0;
        n_target = 31'd0;
        n_fall = 5'd0;
        n_line_next = 27'd0;
        n_low = 16'd0;
        n_low_valid = 1'b0;
        n_first_valid = 1'b0;
        n_head0 = 4'd0;
        n_bits0 = 12'd0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            if (next_hit[i]) begin
                n_raw = n_raw | slot_first_raw[16*i +: 16];
                n_index = n_index | slot_first_index[4*i +: 4];
                n_target = n_target | slot_first_target[31*i +: 31];
                n_fall = n_fall | slot_first_fall[5*i +: 5];
                n_line_next = n_line_next | slot_line_next[27*i +: 27];
                n_low = n_low | slot_first_low[16*i +: 16];
                n_low_valid = n_low_valid | slot_first_low_valid[i];
                n_first_valid = n_first_valid | slot_first_valid[i];
                n_head0 = n_head0 | slot_heads[64*i +: 4];
                n_bits0 = n_bits0 | slot_fields[240*i +: 12];
            end
        end
    end

    wire [15:0] n_entry0 = entry_raw(n_head0, n_bits0, {cur_line_next[7:0], 4'd0});

    // A far branch in the last entry of the next line waits for a scan into that line.
    wire use_next = !found && next_ok && n_first_valid && (n_raw[15:13] != K_FAR || n_low_valid);
    wire pass_line = !found && !use_next;

    // SELECTED BRANCH
    wire [3:0]  br_head = found ? c_head : n_raw[15:12];
    wire [10:0] far_high = found ? c_field[10:0] : n_raw[10:0];
    wire [2:0]  kind = br_head[3:1];
    wire [30:0] br_pc = found ? {cur_line, c_index} : {cur_line_next, n_index};
    wire [30:0] fall_pc = found ? {c_fall[4] ? cur_line_next : cur_line, c_fall[3:0]} :
                                  {n_fall[4] ? n_line_next : cur_line_next, n_fall[3:0]};
    wire [30:0] near_pc = !found ? n_target : (br_head[3:1] == K_FAR) ? c_far_target : c_target;
    wire [15:0] far_low = !found ? n_low : (c_index != 4'd15) ? c_following : n_entry0;

    wire        is_far = kind == K_FAR;
    wire        is_ind = kind == K_JMPI || kind == K_CALLI;
    wire        is_ret = kind == K_RET;
    wire        is_call = kind == K_CALL || kind == K_CALLI || (is_far && br_head[0]);
    wire        stack_empty;
    wire [30:0] stack_top;
    wire        taken = atom_taken;
    wire        from_packet = taken && (is_ind || (is_ret && stack_empty));
    // A far branch whose target the fill could not add goes through the second stage.
    wire        far_direct = found ? c_far_direct : n_index[2:0] != 3'd7;
    wire        far_taken = taken && is_far && !far_direct;
    wire        far_ready = !is_far || !found || c_index != 4'd15 || next_ok;

    wire [30:0] next_pc = !taken ? fall_pc : from_packet ? target_addr[31:1] : is_ret ? stack_top : near_pc;
    wire [SLOTS-1:0] loop_match = line_match(next_pc[30:4], slot_line, slot_valid);
    wire [SLOTS-1:0] loop_hit = loop_match & slot_ready;

    // LOOP DECISION
    wire rec_room;
    wire rec_empty;
    wire cov_room;
    wire cov_idle;

    wire in_run = state == S_RUN;
    wire moving = in_run && atom_valid;
    wire over_limit = (pass_line || use_next) && lines_crossed == 6'd63;
    wire packet_missing = from_packet && !target_valid;
    wire resolve = moving && !over_limit && !pass_line && kind != K_HALT && far_ready && !packet_missing &&
                   rec_room && cov_room;
    wire step = moving && !over_limit && pass_line;

    assign atom_pop = resolve;
    assign target_pop = resolve && from_packet;

    // REDIRECT LOOKUP
    wire [30:0] far_sum = far_pc + {{4{far_offset[26]}}, far_offset};
    wire [26:0] redirect_line = state == S_FAR ? far_sum[30:4] : jump_pc[30:4];
    wire [SLOTS-1:0] redirect_match = line_match(redirect_line, slot_line, slot_valid);
    wire [SLOTS-1:0] redirect_hit = redirect_match & slot_ready;
    wire [SLOTS-1:0] redirect_bad = redirect_match & slot_filled & slot_error;

    // A jump points at its slot as beat 1 arrives, so the walk resumes as the slot fills.
    wire [SLOTS-1:0] arriving = (lrsp_valid && lrsp_beat && !lrsp_err) ? response & slot_pending & ~slot_error : {SLOTS{1'b0}};
    wire [SLOTS-1:0] jump_arrive = (state == S_JUMP && !jump_keep) ? redirect_match & arriving : {SLOTS{1'b0}};

    // CURRENT LINE LOAD
    reg  [SLOTS-1:0] load_sel;

    always @* begin
        load_sel = {SLOTS{1'b0}};
        if (resolve && !far_taken)
            load_sel = loop_hit;
        else if (step)
            load_sel = next_hit;
        else if (state == S_JUMP && !jump_keep)
            load_sel = redirect_hit | jump_arrive;
        else if (state == S_FAR)
            load_sel = redirect_hit;
    end

    wire cur_load = |load_sel;

    reg [26:0]  load_line;
    reg [26:0]  load_line_next;
    reg [17:0]  load_high_up;
    reg [17:0]  load_high_down;

    always @* begin
        load_line = 27'd0;
        load_line_next = 27'd0;
        load_high_up = 18'd0;
        load_high_down = 18'd0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            if (load_sel[i]) begin
                load_line = load_line | slot_line[27*i +: 27];
                load_line_next = load_line_next | slot_line_next[27*i +: 27];
                load_high_up = load_high_up | slot_high_up[18*i +: 18];
                load_high_down = load_high_down | slot_high_down[18*i +: 18];
            end
        end
    end

    always @(posedge clk) begin
        if (cur_load) begin
            cur_line <= load_line;
            cur_line_next <= load_line_next;
            cur_high_up <= load_high_up;
            cur_high_down <= load_high_down;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            cur_slot <= {SLOTS{1'b0}};
        else if (cur_load)
            cur_slot <= load_sel;
    end

    // WALK CONTROL
    reg [2:0]  state_next;
    reg [15:0] scan_next;
    reg [30:0] block_next;
    reg [30:0] jump_next;
    reg        keep_next;
    reg [5:0]  crossed_next;
    reg [1:0]  code_next;
    reg [30:0] stop_next;

    always @* begin
        state_next = state;
        scan_next = scan_from;
        block_next = block_pc;
        jump_next = jump_pc;
        keep_next = jump_keep;
        crossed_next = lines_crossed;
        code_next = stop_code;
        stop_next = stop_pc;
        case (state)
            S_IDLE: begin
                if (sync_valid && !walk_done)
                    state_next = S_START;
            end
            S_START: begin
                if (rec_room) begin
                    block_next = sync_addr[31:1];
                    jump_next = sync_addr[31:1];
                    keep_next = 1'b0;
                    crossed_next = 6'd0;
                    state_next = S_JUMP;
                end
            end
            S_JUMP: begin
                if (!atom_valid) begin
                    if (parse_done || parse_error) begin
                        code_next = parse_error ? E_FORMAT : E_NONE;
                        stop_next = block_pc;
                        state_next = parse_error ? S_ERR : S_END;
                    end
                end else if (|redirect_hit || |jump_arrive) begin
                    if (!jump_keep)
                        scan_next = from_entry(jump_pc[3:0]);
                    state_next = S_RUN;
                end else if (|redirect_bad) begin
                    code_next = E_FILL;
                    stop_next = jump_pc;
                    state_next = S_ERR;
                end
            end
            S_RUN: begin
                if (!atom_valid) begin
                    if (parse_done || parse_error) begin
                        code_next = parse_error ? E_FORMAT : E_NONE;
                        stop_next = block_pc;
                        state_next = parse_error ? S_ERR : S_END;
                    end
                end else if (over_limit) begin
                    code_next = E_LINES;
                    stop_next = {cur_line_next, 4'd0};
                    state_next = S_ERR;
                end else if (pass_line) begin
                    crossed_next = lines_crossed + 6'd1;
                    scan_next = 16'hFFFF;
                    if (!next_ok) begin
                        jump_next = {cur_line_next, 4'd0};
                        keep_next = 1'b0;
                        state_next = S_JUMP;
                    end
                end else if (kind == K_HALT) begin
                    code_next = E_FORMAT;
                    stop_next = br_pc;
                    state_next = S_ERR;
                end else if (!far_ready) begin
                    jump_next = {cur_line_next, 4'd0};
                    keep_next = 1'b1;
                    state_next = S_JUMP;
                end else if (packet_missing) begin
                    if (parse_done || parse_error) begin
                        code_next = (parse_error || !sync_cut) ? E_FORMAT : E_NONE;
                        stop_next = block_pc;
                        state_next = (parse_error || !sync_cut) ? S_ERR : S_END;
                    end
                end else if (resolve) begin
                    crossed_next = 6'd0;
                    if (far_taken) begin
                        state_next = S_FAR;
                    end else begin
                        block_next = next_pc;
                        scan_next = from_entry(next_pc[3:0]);
                        if (!(|loop_hit)) begin
                            jump_next = next_pc;
                            keep_next = 1'b0;
                            state_next = S_JUMP;
                        end
                    end
                end
            end
            S_FAR: begin
                block_next = far_sum;
                scan_next = from_entry(far_sum[3:0]);
                if (|redirect_hit) begin
                    state_next = S_RUN;
                end else begin
                    jump_next = far_sum;
                    keep_next = 1'b0;
                    state_next = S_JUMP;
                end
            end
            S_ERR: begin
                if (rec_room)
                    state_next = S_END;
            end
            S_END: begin
                if (rec_room)
                    state_next = S_DRAIN;
            end
            default: begin
                if (rec_empty && cov_idle)
                    state_next = S_IDLE;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
            walk_done <= 1'b0;
            walk_busy <= 1'b0;
        end else begin
            state <= state_next;
            walk_done <= state == S_DRAIN && state_next == S_IDLE;
            walk_busy <= state_next != S_IDLE;
        end
    end

    always @(posedge clk) begin
        scan_from <= scan_next;
        block_pc <= block_next;
        jump_pc <= jump_next;
        jump_keep <= keep_next;
        lines_crossed <= crossed_next;
        stop_code <= code_next;
        stop_pc <= stop_next;
    end

    always @(posedge clk) begin
        if (state == S_START)
            branch_count <= 24'd0;
        else if (resolve)
            branch_count <= branch_count + 24'd1;
    end

    always @(posedge clk) begin
        if (resolve && far_taken) begin
            far_pc <= br_pc;
            far_offset <= {far_high, far_low};
        end
    end

    // RETURN STACK
    tdu_walker_stack u_stack (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (state == S_START),
        .push      (resolve && taken && is_call),
        .push_addr (fall_pc),
        .pop       (resolve && taken && is_ret && !stack_empty),
        .top       (stack_top),
        .empty     (stack_empty)
    );

    // RECORDS
    reg        rec_first_push;
    reg [63:0] rec_first;

    always @* begin
        rec_first_push = 1'b0;
        rec_first = 64'd0;
        if (state == S_START) begin
            rec_first_push = rec_room;
            rec_first = {4'd1, 4'd0, sync_seq, sync_depth, sync_addr};
        end else if (state == S_ERR) begin
            rec_first_push = rec_room;
            rec_first = {4'd6, 2'd0, stop_code, 24'd0, stop_pc, 1'b0};
        end else if (state == S_END) begin
            rec_first_push = rec_room;
            rec_first = {4'd5, 2'd0, stop_code != E_NONE, sync_cut, branch_count, stop_pc, 1'b0};
        end else if (is_call) begin
            rec_first_push = resolve && taken;
            rec_first = {4'd2, 3'd0, kind == K_CALLI, 24'd0, fall_pc, 1'b0};
        end else if (is_ind) begin
            rec_first_push = resolve && taken;
            rec_first = {4'd3, 4'd0, 24'd0, target_addr};
        end else if (is_ret) begin
            rec_first_push = resolve && taken;
            rec_first = {4'd4, 3'd0, from_packet, 24'd0, from_packet ? target_addr : {stack_top, 1'b0}};
        end
    end

    tdu_walker_records u_records (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push_first  (rec_first_push),
        .first       (rec_first),
        .push_second (resolve && taken && kind == K_CALLI),
        .second      ({4'd3, 4'd1, 24'd0, target_addr}),
        .rec_wvalid  (rec_wvalid),
        .rec_wdata   (rec_wdata),
        .rec_wready  (rec_wready),
        .room        (rec_room),
        .empty       (rec_empty)
    );

    // COVERAGE
    tdu_walker_cov u_cov (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_cov_en   (cfg_cov_en),
        .cfg_cov_base (cfg_cov_base),
        .branch_valid (resolve),
        .branch_addr  (br_pc),
        .branch_taken (taken),
        .flush        (state == S_DRAIN),
        .room         (cov_room),
        .idle         (cov_idle),
        .cov_valid    (cov_valid),
        .cov_addr     (cov_addr),
        .cov_mask     (cov_mask),
        .cov_ready    (cov_ready)
    );

    // LINE REQUESTS
    wire       demand = (state == S_JUMP || state == S_FAR) && !(|redirect_match);
    wire       want_next = in_run && !(|next_match);
    reg  [26:0] waited_next;

    always @* begin
        waited_next = 27'd0;
        for (i = 0; i < SLOTS; i = i + 1)
            if (redirect_match[i])
                waited_next = waited_next | slot_line_next[27*i +: 27];
    end

    // While a jump waits for its line, the line after it is fetched as well.
    wire       want_after = state == S_JUMP && !jump_keep && |(redirect_match & slot_pending) &&
                            !(|line_match(waited_next, slot_line, slot_valid));
    reg  [2:0] pending_count;

    always @* begin
        pending_count = 3'd0;
        for (i = 0; i < SLOTS; i = i + 1)
            pending_count = pending_count + {2'd0, slot_pending[i]};
    end

    wire [SLOTS-1:0] eligible = ~slot_pending & ~cur_slot;
    wire [SLOTS-1:0] spare = eligible & (~slot_valid | (slot_filled & slot_error));
    // A resolved branch requests its missing line at once, ahead of the next line's prefetch.
    wire       early = resolve && !far_taken && !(|loop_match);
    // A request is never issued in the cycle after another. The response port takes a line every
    // two cycles, and two requests a cycle apart would collide there and delay the second.
    // A victim that the walk makes current in this cycle is kept, and the request waits a cycle.
    wire       victim_loading = |(victim & load_sel);
    wire       issue = lreq_ready && !lreq_valid && pending_count < 3'd3 && |victim && !victim_loading &&
                       (early || demand || want_next || want_after);

    assign request_line = early ? next_pc[30:4] : demand ? redirect_line : want_after ? waited_next : cur_line_next;
    assign alloc = issue ? victim : {SLOTS{1'b0}};

    // A free or failed slot goes first, then the eligible slot used longest ago.
    reg [SLOTS*SLOTS-1:0] after;          // bit SLOTS*a+b: slot a was used after slot b
    reg [SLOTS-1:0]       oldest;
    reg [SLOTS-1:0]       chosen;
    integer               pair;

    always @* begin
        after = {SLOTS*SLOTS{1'b0}};
        pair = 0;
        for (i = 0; i < SLOTS - 1; i = i + 1) begin
            for (k = i + 1; k < SLOTS; k = k + 1) begin
                after[SLOTS*i+k] = order[pair];
                after[SLOTS*k+i] = !order[pair];
                pair = pair + 1;
            end
        end
        for (i = 0; i < SLOTS; i = i + 1) begin
            oldest[i] = eligible[i];
            for (k = 0; k < SLOTS; k = k + 1)
                if (k != i && eligible[k] && !after[SLOTS*k+i])
                    oldest[i] = 1'b0;
        end
        chosen = (|spare) ? spare : oldest;
    end

    assign victim = chosen & (~chosen + {{SLOTS-1{1'b0}}, 1'b1});

    // USE ORDER
    wire [SLOTS-1:0] touched = load_sel | alloc | (resolve && use_next ? next_hit : {SLOTS{1'b0}});
    reg  [PAIRS-1:0] order_next;
    integer          step_pair;

    always @* begin
        order_next = order;
        step_pair = 0;
        for (i = 0; i < SLOTS - 1; i = i + 1) begin
            for (k = i + 1; k < SLOTS; k = k + 1) begin
                if (touched[i] && !touched[k])
                    order_next[step_pair] = 1'b1;
                else if (touched[k] && !touched[i])
                    order_next[step_pair] = 1'b0;
                step_pair = step_pair + 1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            order <= {PAIRS{1'b0}};
        else
            order <= order_next;
    end

    always @(posedge clk) begin
        if (!rst_n)
            lreq_valid <= 1'b0;
        else
            lreq_valid <= issue;
    end

    always @(posedge clk) begin
        if (issue) begin
            lreq_line <= request_line;
            lreq_slot <= free_tag;
        end
    end

    // TAG TABLE
    always @(posedge clk) begin
        if (!rst_n) begin
            tag_busy <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (issue && free_tag == i[1:0])
                    tag_busy[i] <= 1'b1;
                else if (lrsp_valid && lrsp_beat && lrsp_slot == i[1:0])
                    tag_busy[i] <= 1'b0;
            end
        end
    end

    // Written at constant positions: a select at a variable start is read
    // as a shift with a negative offset by some simulators' front ends.
    integer tag;
    always @(posedge clk) begin
        for (tag = 0; tag < 4; tag = tag + 1)
            if (issue && free_tag == tag[1:0])
                tag_slot[3*tag +: 3] <= victim_index;
    end

    // FETCH STATISTIC
    always @(posedge clk) begin
        if (!rst_n || stat_clear)
            stat_fetch_max <= 6'd0;
        else if (lrsp_valid && lrsp_beat && |(response & slot_pending) && response_age > stat_fetch_max)
            stat_fetch_max <= response_age;
    end

endmodule
