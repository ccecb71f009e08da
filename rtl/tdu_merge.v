// Merge unit: drains the result queues in segment order onto the result stream.
module tdu_merge (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,
    input  wire [7:0]      rec_valid,
    input  wire [8*64-1:0] rec_data,
    output wire [7:0]      rec_ready,
    input  wire            ord_valid,
    output wire            ord_ready,
    input  wire            ord_lost,
    input  wire [2:0]      ord_tile,
    input  wire [23:0]     ord_lost_count,
    input  wire            ord_gap,
    output wire            res_tvalid,
    input  wire            res_tready,
    output wire [127:0]    res_tdata,
    output wire [15:0]     res_tkeep,
    output wire            res_tlast,
    output reg  [31:0]     stat_branches
);

    localparam [3:0] TYPE_START = 4'd1;
    localparam [3:0] TYPE_CALL  = 4'd2;
    localparam [3:0] TYPE_RET   = 4'd4;
    localparam [3:0] TYPE_END   = 4'd5;
    localparam [3:0] TYPE_ERR   = 4'd6;
    localparam [3:0] TYPE_LOSS  = 4'd7;

    localparam [63:0] DEPTH_ERROR = {TYPE_ERR, 4'd4, 24'd0, 32'd0};

    // RECORD QUEUES
    wire [7:0]      queue_nonempty;
    wire [8*64-1:0] queue_head;
    wire [7:0]      queue_pop;

    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_tile
            tdu_merge_queue u_queue (
                .clk      (clk),
                .rst_n    (rst_n),
                .scan_en  (scan_en),
                .in_valid (rec_valid[t]),
                .in_data  (rec_data[64*t +: 64]),
                .in_ready (rec_ready[t]),
                .pop      (queue_pop[t]),
                .nonempty (queue_nonempty[t]),
                .head     (queue_head[64*t +: 64])
            );
        end
    endgenerate

    // ORDER ENTRIES
    // The order queue feeds a one-entry holding register, so the next segment's
    // tile is known by the time the current END leaves its queue.
    reg        current_valid;
    reg        current_lost;
    reg [2:0]  current_tile;
    reg [23:0] current_count;
    reg        current_gap;          // segments were dropped before it
    reg        next_valid;
    reg        next_lost;
    reg [2:0]  next_tile;
    reg [23:0] next_count;
    reg        next_gap;

    assign ord_ready = !next_valid;

    // SELECT STAGE
    reg         stage_valid;
    reg  [63:0] stage_record;
    reg         stage_gap;
    wire        stage_go;
    wire        stage_free = !stage_valid || stage_go;

    wire [63:0] current_head = queue_head[64*current_tile +: 64];
    wire        current_ready = current_lost || queue_nonempty[current_tile];
    wire        take = current_valid && current_ready && stage_free;
    wire [63:0] loss_record = {TYPE_LOSS, 4'd0, current_count, 32'd0};
    wire [63:0] take_record = current_lost ? loss_record : current_head;
    wire        current_done = take && (current_lost || (current_head[63:60] == TYPE_END));
    wire        current_open = !current_valid || current_done;

    assign queue_pop = (take && !current_lost) ? (8'd1 << current_tile) : 8'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            if (current_open) begin
                current_valid <= next_valid;
            end
            if (ord_valid && ord_ready) begin
                next_valid <= 1'b1;
            end else if (current_open) begin
                next_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (current_open) begin
            current_lost <= next_lost;
            current_tile <= next_tile;
            current_count <= next_count;
            current_gap <= next_gap;
        end
        if (ord_ready) begin
            next_lost <= ord_lost;
            next_tile <= ord_tile;
            next_count <= ord_lost_count;
            next_gap <= ord_gap;
        end
    end

    wire stage_clk;

    tdu_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_record <= take_record;
        stage_gap <= current_gap;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else if (stage_free) begin
            stage_valid <= take;
        end
    end

    // RECORD FIELDS
    wire [3:0]  record_type = stage_record[63:60];
    wire [1:0]  end_flags = stage_record[57:56];
    wire [31:0] record_address = stage_record[31:0];
    wire [7:0]  sync_depth = stage_record[39:32];

    wire is_start = (record_type == TYPE_START);
    wire is_call = (record_type == TYPE_CALL);
    wire is_ret = (record_type == TYPE_RET);
    wire is_end = (record_type == TYPE_END);
    wire is_loss = (record_type == TYPE_LOSS);

    // RETURN STACK
    reg  [3:0]  top;
    reg  [4:0]  used;
    reg  [15:0] known;
    reg  [7:0]  depth;
    reg         depth_valid;
    wire [16*32-1:0] stack;
    wire [3:0]  push_slot = top + 4'd1;

    wire push = stage_go && is_call;
    wire pop = stage_go && is_ret && (used != 5'd0);
    // A START after dropped segments takes its depth unchecked, as after a loss.
    wire gap_start = is_start && stage_gap;
    wire depth_mismatch = is_start && depth_valid && !stage_gap && (depth != sync_depth);
    wire closes_unknown = is_loss || (is_end && (end_flags != 2'b00));
    wire forget = stage_go && (depth_mismatch || closes_unknown || gap_start);

    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : g_stack
            wire       entry_clk;
            reg [31:0] address;

            tdu_clock_gate u_gate (
                .clk         (clk),
                .enable      (push && (push_slot == s)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                address <= record_address;
            end

            assign stack[32*s +: 32] = address;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            top <= 4'd0;
            used <= 5'd0;
            known <= 16'd0;
        end else if (forget) begin
            known <= 16'd0;
        end else if (push) begin
            top <= push_slot;
            used <= (used == 5'd16) ? used : used + 5'd1;
            known[push_slot] <= 1'b1;
        end else if (pop) begin
            top <= top - 4'd1;
            used <= used - 5'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            depth <= 8'd0;
            depth_valid <= 1'b0;
        end else if (stage_go) begin
            if (is_start) begin
                depth <= sync_depth;
                depth_valid <= 1'b1;
            end else if (closes_unknown) begin
                depth_valid <= 1'b0;
            end else if (is_call && (depth != 8'hFF)) begin
                depth <= depth + 8'd1;
            end else if (is_ret && (depth != 8'h00)) begin
                depth <= depth - 8'd1;
            end
        end
    end

    // RETURN RESOLUTION
    wire [31:0] top_address = stack[32*top +: 32];
    wire        top_known = known[top] && (used != 5'd0);
    wire        is_cross = stage_record[56];
    reg  [1:0]  resolution;

    always @(*) begin
        if (!is_cross) begin
            resolution = 2'd0;
        end else if (!top_known) begin
            resolution = 2'd2;
        end else if (top_address == record_address) begin
            resolution = 2'd1;
        end else begin
            resolution = 2'd3;
        end
    end

    wire [63:0] out_record = is_ret ? {stage_record[63:59], resolution, stage_record[56:0]} : stage_record;

    // BEAT PACKING
    reg          low_valid;
    reg  [63:0]  low_record;
    reg          beat_valid;
    reg  [127:0] beat_data;
    reg          beat_full;
    reg          beat_last;

    always @(*) begin
        beat_valid = 1'b0;
        beat_data = {64'd0, out_record};
        beat_full = 1'b0;
        beat_last = 1'b0;
        if (low_valid) begin
            beat_valid = 1'b1;
            beat_data = {out_record, low_record};
            beat_full = 1'b1;
            beat_last = is_end;
        end else if (is_end || is_loss) begin
            beat_valid = 1'b1;
            beat_last = 1'b1;
        end else if (depth_mismatch) begin
            beat_valid = 1'b1;
            beat_data = {DEPTH_ERROR, out_record};
            beat_full = 1'b1;
        end
    end

    wire low_clk;

    tdu_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (stage_go && !beat_valid),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    always @(posedge low_clk) begin
        low_record <= out_record;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            low_valid <= 1'b0;
        end else if (stage_go) begin
            low_valid <= !beat_valid;
        end
    end

    // OUTPUT AND SKID REGISTERS
    // A stream beat may change only after its handshake, so res_tready must
    // still reach the output flops in its own cycle. It drives only their hold
    // mux and the valid, skid and count flags. The clock gates and the packer
    // see registered state alone, and the packer stops while the skid is full.
    reg          out_valid;
    reg  [127:0] out_data;
    reg          out_full;
    reg          out_last;
    reg          skid_valid;
    reg  [127:0] skid_data;
    reg          skid_full;
    reg          skid_last;

    assign stage_go = stage_valid && !skid_valid;

    wire emit = stage_go && beat_valid;
    wire out_open = !out_valid || res_tready;
    wire offered = skid_valid || emit;
    wire out_clk;
    wire skid_clk;

    tdu_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (offered),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    // The skid takes every beat the packer emits; it counts only when the
    // output holds its beat in that cycle.
    tdu_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (emit),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge out_clk) begin
        if (out_open) begin
            out_data <= skid_valid ? skid_data : beat_data;
        end
    end

    // Keep and last are reset so that no stream control pin is unknown before the first beat.
    always @(posedge clk) begin
        if (!rst_n) begin
            out_full <= 1'b0;
            out_last <= 1'b0;
        end else if (offered && out_open) begin
            out_full <= skid_valid ? skid_full : beat_full;
            out_last <= skid_valid ? skid_last : beat_last;
        end
    end

    always @(posedge skid_clk) begin
        skid_data <= beat_data;
        skid_full <= beat_full;
        skid_last <= beat_last;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            out_valid <= offered || !out_open;
            skid_valid <= offered && !out_open;
        end
    end

    assign res_tvalid = out_valid;
    assign res_tdata = out_data;
    assign res_tkeep = {{8{out_full}}, 8'hFF};
    assign res_tlast = out_last;

    // BRANCH COUNT
    // An END's count is added in the cycle after its beat leaves, from
    // registered copies, so res_tready reaches no adder.
    wire [3:0]  last_type = out_full ? out_data[127:124] : out_data[63:60];
    wire [23:0] last_aux = out_full ? out_data[119:96] : out_data[55:32];
    wire        end_offered = out_valid && out_last && (last_type == TYPE_END);
    reg         end_left;
    reg  [23:0] end_count;
    wire        count_clk;

    tdu_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (end_offered),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        end_count <= last_aux;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            end_left <= 1'b0;
            stat_branches <= 32'd0;
        end else begin
            end_left <= end_offered && res_tready;
            if (end_left) begin
                stat_branches <= stat_branches + {8'd0, end_count};
            end
        end
    end

endmodule
