// Crossbar between the walkers, the cache banks and the coverage slices.
module tdu_crossbar (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    // walker side
    input  wire [7:0]       lreq_valid,
    input  wire [8*27-1:0]  lreq_line,
    input  wire [8*2-1:0]   lreq_slot,
    output wire [7:0]       lreq_ready,
    output reg  [7:0]       lrsp_valid,
    output reg  [8*2-1:0]   lrsp_slot,
    output reg  [7:0]       lrsp_beat,
    output reg  [7:0]       lrsp_err,
    output wire [8*128-1:0] lrsp_data,

    // bank side
    output reg  [7:0]       breq_valid,
    output reg  [8*27-1:0]  breq_line,
    output reg  [8*3-1:0]   breq_walker,
    output reg  [8*2-1:0]   breq_slot,
    input  wire [7:0]       breq_ready,
    input  wire [7:0]       brsp_valid,
    input  wire [8*3-1:0]   brsp_walker,
    input  wire [8*2-1:0]   brsp_slot,
    input  wire [7:0]       brsp_beat,
    input  wire [7:0]       brsp_err,
    input  wire [8*128-1:0] brsp_data,
    output wire [7:0]       brsp_ready,

    // coverage
    input  wire [7:0]       cov_valid,
    input  wire [8*10-1:0]  cov_addr,
    input  wire [8*64-1:0]  cov_mask,
    output wire [7:0]       cov_ready,
    output reg  [7:0]       covw_valid,
    output reg  [8*7-1:0]   covw_addr,
    output wire [8*64-1:0]  covw_mask,
    output reg  [7:0]       covw_clear,
    input  wire             covclr_valid,
    input  wire [6:0]       covclr_addr
);

    genvar t;   // tile: walker, bank or slice by context
    genvar s;   // source of a switch
    integer k;

    // REQUEST INPUT STAGE
    wire [7:0]      req_valid;
    wire [8*29-1:0] req_entry;      // {line, slot}
    wire [7:0]      req_pop;
    reg  [7:0]      breq_ready_q;

    generate
        for (t = 0; t < 8; t = t + 1) begin : g_req_in
            tdu_crossbar_queue #(
                .WIDTH (29)
            ) u_queue (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .in_valid     (lreq_valid[t]),
                .in_data      ({lreq_line[27*t +: 27], lreq_slot[2*t +: 2]}),
                .in_ready     (lreq_ready[t]),
                .head_valid   (req_valid[t]),
                .head_data    (req_entry[29*t +: 29]),
                .pop          (req_pop[t])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            breq_ready_q <= 8'h00;
        end else begin
            breq_ready_q <= breq_ready;
        end
    end

    // REQUEST SWITCH, ONE ARBITER PER BANK
    wire [63:0] req_grant;          // bank b, walker w at bit 8b+w

    generate
        for (t = 0; t < 8; t = t + 1) begin : g_req_bank
            wire [7:0] request;
            wire [7:0] grant;
            reg  [2:0] winner;
            reg  [28:0] chosen;

            for (s = 0; s < 8; s = s + 1) begin : g_walker
                assign request[s] = req_valid[s] & (req_entry[29*s + 2 +: 3] == t) & breq_ready_q[t];
            end

            tdu_crossbar_arbiter #(
                .N (8)
            ) u_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (request),
                .advance (|request),
                .grant   (grant)
            );

            always @(*) begin
                winner = 3'd0;
                chosen = 29'd0;
                for (k = 0; k < 8; k = k + 1) begin
                    if (grant[k]) begin
                        winner = winner | k[2:0];
                    end
                    chosen = chosen | ({29{grant[k]}} & req_entry[29*k +: 29]);
                end
            end

            // bank output register
            always @(posedge clk) begin
                if (!rst_n) begin
                    breq_valid[t] <= 1'b0;
                end else begin
                    breq_valid[t] <= |grant;
                end
            end

            always @(posedge clk) begin
                if (|grant) begin
                    breq_line[27*t +: 27] <= chosen[28:2];
                    breq_slot[2*t +: 2] <= chosen[1:0];
                    breq_walker[3*t +: 3] <= winner;
                end
            end

            assign req_grant[8*t +: 8] = grant;
        end
    endgenerate

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_req_pop
            wire [7:0] taken;
            for (t = 0; t < 8; t = t + 1) begin : g_bank
                assign taken[t] = req_grant[8*t + s];
            end
            assign req_pop[s] = |taken;
        end
    endgenerate

    // RESPONSE INPUT STAGE
    // A bank sends beat 1 right after beat 0 whatever its ready says, one
    // transfer more than the ready rule allows. Four entries still hold every
    // beat, because ready rises only on an empty stage, so a beat 1 that
    // arrives later belongs to a beat 0 that has already left.
    wire [7:0]       rsp_valid;
    wire [8*135-1:0] rsp_entry;     // {walker, slot, beat, err, data}
    wire [7:0]       rsp_pop;

    generate
        for (t = 0; t < 8; t = t + 1) begin : g_rsp_in
            tdu_crossbar_queue #(
                .WIDTH (135)
            ) u_queue (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .in_valid     (brsp_valid[t]),
                .in_data      ({brsp_walker[3*t +: 3], brsp_slot[2*t +: 2], brsp_beat[t], brsp_err[t], brsp_data[128*t +: 128]}),
                .in_ready     (brsp_ready[t]),
                .head_valid   (rsp_valid[t]),
                .head_data    (rsp_entry[135*t +: 135]),
                .pop          (rsp_pop[t])
            );
        end
    endgenerate

    // RESPONSE SWITCH, ONE ARBITER PER WALKER
    // A bank sends beat 1 in the cycle after beat 0, so a walker that takes
    // beat 0 holds its choice and gets beat 1 in the next cycle. Should beat 1
    // come late, the choice is held until it arrives.
    wire [63:0] rsp_select;         // walker w, bank b at bit 8w+b

    generate
        for (t = 0; t < 8; t = t + 1) begin : g_rsp_walker
            wire [7:0]   request;
            wire [7:0]   grant;
            wire [7:0]   follow;
            wire [7:0]   select;
            reg          locked;
            reg  [2:0]   locked_bank;
            reg  [2:0]   winner;
            reg  [131:0] chosen;
            wire         data_clk;
            reg  [127:0] data_q;

            for (s = 0; s < 8; s = s + 1) begin : g_bank
                wire for_me;
                wire beat;
                assign for_me = rsp_valid[s] & (rsp_entry[135*s + 132 +: 3] == t);
                assign beat = rsp_entry[135*s + 129];
                assign request[s] = for_me & ~beat & ~locked;
                assign follow[s] = for_me & beat & locked & (locked_bank == s);
            end

            tdu_crossbar_arbiter #(
                .N (8)
            ) u_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (request),
                .advance (|request),
                .grant   (grant)
            );

            assign select = grant | follow;

            always @(*) begin
                winner = 3'd0;
                chosen = 132'd0;
                for (k = 0; k < 8; k = k + 1) begin
                    if (select[k]) begin
                        winner = winner | k[2:0];
                    end
                    chosen = chosen | ({132{select[k]}} & rsp_entry[135*k +: 132]);
                end
            end

            // beat lock
            always @(posedge clk) begin
                if (!rst_n) begin
                    locked <= 1'b0;
                    locked_bank <= 3'd0;
                end else if (|grant) begin
                    locked <= 1'b1;
                    locked_bank <= winner;
                end else if (|follow) begin
                    locked <= 1'b0;
                end
            end

            // walker output register
            always @(posedge clk) begin
                if (!rst_n) begin
                    lrsp_valid[t] <= 1'b0;
                end else begin
                    lrsp_valid[t] <= |select;
                end
            end

            always @(posedge clk) begin
                if (|select) begin
                    lrsp_slot[2*t +: 2] <= chosen[131:130];
                    lrsp_beat[t] <= chosen[129];
                    lrsp_err[t] <= chosen[128];
                end
            end

            tdu_clock_gate u_data_gate (
                .clk         (clk),
                .enable      (|select),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                data_q <= chosen[127:0];
            end

            assign lrsp_data[128*t +: 128] = data_q;
            assign rsp_select[8*t +: 8] = select;
        end
    endgenerate

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_rsp_pop
            wire [7:0] taken;
            for (t = 0; t < 8; t = t + 1) begin : g_walker
                assign taken[t] = rsp_select[8*t + s];
            end
            assign rsp_pop[s] = |taken;
        end
    endgenerate

    // COVERAGE INPUT STAGE
    wire [7:0]      upd_valid;
    wire [8*74-1:0] upd_entry;      // {slice, word, mask}
    wire [7:0]      upd_pop;
    reg             clear_q;
    reg  [6:0]      clear_addr_q;

    generate
        for (t = 0; t < 8; t = t + 1) begin : g_cov_in
            tdu_crossbar_queue #(
                .WIDTH (74)
            ) u_queue (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .in_valid     (cov_valid[t]),
                .in_data      ({cov_addr[10*t +: 10], cov_mask[64*t +: 64]}),
                .in_ready     (cov_ready[t]),
                .head_valid   (upd_valid[t]),
                .head_data    (upd_entry[74*t +: 74]),
                .pop          (upd_pop[t])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_q <= 1'b0;
        end else begin
            clear_q <= covclr_valid;
        end
    end

    always @(posedge clk) begin
        clear_addr_q <= covclr_addr;
    end

    // SAME-WORD AND CLEAR MATCHES
    wire [63:0] same_word;          // walker a, walker b at bit 8a+b
    wire [7:0]  clear_hit;

    generate
        for (t = 0; t < 8; t = t + 1) begin : g_match
            assign clear_hit[t] = (upd_entry[74*t + 64 +: 7] == clear_addr_q);
            for (s = 0; s < 8; s = s + 1) begin : g_pair
                assign same_word[8*t + s] = (upd_entry[74*t + 64 +: 10] == upd_entry[74*s + 64 +: 10]);
            end
        end
    endgenerate

    // COVERAGE SWITCH, ONE ARBITER PER SLICE
    // A clear takes the slot of every slice. Updates of the cleared word, or of
    // the arbitration winner's word, are ORed into the same write.
    wire [63:0] upd_merge;          // slice c, walker w at bit 8c+w

    generate
        for (t = 0; t < 8; t = t + 1) begin : g_cov_slice
            wire [7:0]  in_slice;
            wire [7:0]  request;
            wire [7:0]  grant;
            reg  [7:0]  merge;
            reg  [6:0]  word;
            reg  [63:0] mask;
            wire        mask_clk;
            reg  [63:0] mask_q;

            for (s = 0; s < 8; s = s + 1) begin : g_walker
                assign in_slice[s] = upd_valid[s] & (upd_entry[74*s + 71 +: 3] == t);
            end

            assign request = in_slice & {8{~clear_q}};

            tdu_crossbar_arbiter #(
                .N (8)
            ) u_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (request),
                .advance (|request),
                .grant   (grant)
            );

            always @(*) begin
                merge = in_slice & clear_hit & {8{clear_q}};
                word = clear_addr_q;
                mask = 64'd0;
                for (k = 0; k < 8; k = k + 1) begin
                    if (grant[k]) begin
                        merge = merge | (in_slice & same_word[8*k +: 8]);
                        word = upd_entry[74*k + 64 +: 7];
                    end
                end
                for (k = 0; k < 8; k = k + 1) begin
                    mask = mask | ({64{merge[k]}} & upd_entry[74*k +: 64]);
                end
            end

            // slice output register
            always @(posedge clk) begin
                if (!rst_n) begin
                    covw_valid[t] <= 1'b0;
                    covw_clear[t] <= 1'b0;
                end else begin
                    covw_valid[t] <= clear_q | (|grant);
                    covw_clear[t] <= clear_q;
                end
            end

            always @(posedge clk) begin
                if (clear_q | (|grant)) begin
                    covw_addr[7*t +: 7] <= word;
                end
            end

            tdu_clock_gate u_mask_gate (
                .clk         (clk),
                .enable      (clear_q | (|grant)),
                .test_enable (scan_en),
                .gated_clk   (mask_clk)
            );

            always @(posedge mask_clk) begin
                mask_q <= mask;
            end

            assign covw_mask[64*t +: 64] = mask_q;
            assign upd_merge[8*t +: 8] = merge;
        end
    endgenerate

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_upd_pop
            wire [7:0] taken;
            for (t = 0; t < 8; t = t + 1) begin : g_slice
                assign taken[t] = upd_merge[8*t + s];
            end
            assign upd_pop[s] = |taken;
        end
    endgenerate

endmodule
