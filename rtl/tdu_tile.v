// Walker tile: parser, walker, cache bank, result buffer and coverage slice behind registered ports.
module tdu_tile (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         test_mode,          // no tile logic depends on the test mode
    input  wire [1:0]   scan_in,            // chains are stitched in layout
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]   scan_out,
    input  wire [2:0]   tile_id,
    input  wire         cfg_cov_en,
    input  wire [15:0]  cfg_cov_base,

    // SEGMENT INPUT
    input  wire         seg_valid,
    input  wire         seg_first,
    input  wire         seg_last,
    input  wire [127:0] seg_data,
    input  wire [12:0]  seg_len,
    input  wire         seg_cut,
    output wire         seg_release,

    // WALKER LINE FETCH
    output wire         lreq_valid,
    input  wire         lreq_ready,
    output wire [26:0]  lreq_line,
    output wire [1:0]   lreq_slot,
    input  wire         lrsp_valid,
    input  wire [1:0]   lrsp_slot,
    input  wire         lrsp_beat,
    input  wire         lrsp_err,
    input  wire [127:0] lrsp_data,

    // CACHE BANK
    input  wire         breq_valid,
    output wire         breq_ready,
    input  wire [26:0]  breq_line,
    input  wire [2:0]   breq_walker,
    input  wire [1:0]   breq_slot,
    output wire         brsp_valid,
    input  wire         brsp_ready,
    output wire [2:0]   brsp_walker,
    output wire [1:0]   brsp_slot,
    output wire         brsp_beat,
    output wire         brsp_err,
    output wire [127:0] brsp_data,
    output wire         miss_valid,
    input  wire         miss_ready,
    output wire [26:0]  miss_line,
    input  wire         fill_valid,
    input  wire         fill_beat,
    input  wire         fill_err,
    input  wire [127:0] fill_data,

    // COVERAGE
    output wire         cov_valid,
    input  wire         cov_ready,
    output wire [9:0]   cov_addr,
    output wire [63:0]  cov_mask,
    input  wire         covw_valid,
    input  wire [6:0]   covw_addr,
    input  wire [63:0]  covw_mask,
    input  wire         covw_clear,
    input  wire         covr_valid,
    input  wire [6:0]   covr_addr,
    output wire         covr_data_valid,
    output wire [63:0]  covr_data,

    // RESULTS AND STATUS
    output wire         rec_valid,
    input  wire         rec_ready,
    output wire [63:0]  rec_data,
    output wire [5:0]   stat_fetch_max,
    input  wire         stat_clear,
    output reg          tile_busy
);

    wire clk = core_clk;

    // Chains are stitched after placement, so the RTL drives the outputs low.
    assign scan_out = 2'b00;

    // RESET REGISTER
    reg rst_n;

    always @(posedge clk)
        rst_n <= core_rst_n;

    // PORT INPUT REGISTERS, CONTROL
    reg         seg_valid_q;
    reg         lreq_ready_q;
    reg         lrsp_valid_q;
    reg         breq_valid_q;
    reg         brsp_ready_q;
    reg         miss_ready_q;
    reg         fill_valid_q;
    reg         cov_ready_q;
    reg         covw_valid_q;
    reg         covr_valid_q;
    reg         rec_ready_q;
    reg         stat_clear_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            seg_valid_q <= 1'b0;
            lreq_ready_q <= 1'b0;
            lrsp_valid_q <= 1'b0;
            breq_valid_q <= 1'b0;
            brsp_ready_q <= 1'b0;
            miss_ready_q <= 1'b0;
            fill_valid_q <= 1'b0;
            cov_ready_q <= 1'b0;
            covw_valid_q <= 1'b0;
            covr_valid_q <= 1'b0;
            rec_ready_q <= 1'b0;
            stat_clear_q <= 1'b0;
        end else begin
            seg_valid_q <= seg_valid;
            lreq_ready_q <= lreq_ready;
            lrsp_valid_q <= lrsp_valid;
            breq_valid_q <= breq_valid;
            brsp_ready_q <= brsp_ready;
            miss_ready_q <= miss_ready;
            fill_valid_q <= fill_valid;
            cov_ready_q <= cov_ready;
            covw_valid_q <= covw_valid;
            covr_valid_q <= covr_valid;
            rec_ready_q <= rec_ready;
            stat_clear_q <= stat_clear;
        end
    end

    // PORT INPUT REGISTERS, CONFIGURATION
    reg  [2:0]  tile_id_q;
    reg         cfg_cov_en_q;
    reg  [15:0] cfg_cov_base_q;

    always @(posedge clk) begin
        tile_id_q <= tile_id;
        cfg_cov_en_q <= cfg_cov_en;
        cfg_cov_base_q <= cfg_cov_base;
    end

    // PORT INPUT REGISTERS, PAYLOADS
    // Each payload register loads only with its valid, so it is gated by the port's valid.
    wire        seg_clk;
    wire        lrsp_clk;
    wire        breq_clk;
    wire        fill_clk;
    wire        covw_clk;
    wire        covr_clk;
    reg         seg_first_q;
    reg         seg_last_q;
    reg  [127:0] seg_data_q;
    reg  [12:0] seg_len_q;
    reg         seg_cut_q;
    reg  [1:0]  lrsp_slot_q;
    reg         lrsp_beat_q;
    reg         lrsp_err_q;
    reg  [127:0] lrsp_data_q;
    reg  [26:0] breq_line_q;
    reg  [2:0]  breq_walker_q;
    reg  [1:0]  breq_slot_q;
    reg         fill_beat_q;
    reg         fill_err_q;
    reg  [127:0] fill_data_q;
    reg  [6:0]  covw_addr_q;
    reg  [63:0] covw_mask_q;
    reg         covw_clear_q;
    reg  [6:0]  covr_addr_q;

    tdu_clock_gate u_seg_gate (
        .clk         (clk),
        .enable      (seg_valid),
        .test_enable (scan_en),
        .gated_clk   (seg_clk)
    );

    tdu_clock_gate u_lrsp_gate (
        .clk         (clk),
        .enable      (lrsp_valid),
        .test_enable (scan_en),
        .gated_clk   (lrsp_clk)
    );

    tdu_clock_gate u_breq_gate (
        .clk         (clk),
        .enable      (breq_valid),
        .test_enable (scan_en),
        .gated_clk   (breq_clk)
    );

    tdu_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (fill_valid),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
    );

    tdu_clock_gate u_covw_gate (
        .clk         (clk),
        .enable      (covw_valid),
        .test_enable (scan_en),
        .gated_clk   (covw_clk)
    );

    tdu_clock_gate u_covr_gate (
        .clk         (clk),
        .enable      (covr_valid),
        .test_enable (scan_en),
        .gated_clk   (covr_clk)
    );

    always @(posedge seg_clk) begin
        seg_first_q <= seg_first;
        seg_last_q <= seg_last;
        seg_data_q <= seg_data;
        seg_len_q <= seg_len;
        seg_cut_q <= seg_cut;
    end

    always @(posedge lrsp_clk) begin
        lrsp_slot_q <= lrsp_slot;
        lrsp_beat_q <= lrsp_beat;
        lrsp_err_q <= lrsp_err;
        lrsp_data_q <= lrsp_data;
    end

    always @(posedge breq_clk) begin
        breq_line_q <= breq_line;
        breq_walker_q <= breq_walker;
        breq_slot_q <= breq_slot;
    end

    always @(posedge fill_clk) begin
        fill_beat_q <= fill_beat;
        fill_err_q <= fill_err;
        fill_data_q <= fill_data;
    end

    always @(posedge covw_clk) begin
        covw_addr_q <= covw_addr;
        covw_mask_q <= covw_mask;
        covw_clear_q <= covw_clear;
    end

    always @(posedge covr_clk)
        covr_addr_q <= covr_addr;

    // PARSER
    wire        sync_valid;
    wire [15:0] sync_seq;
    wire [7:0]  sync_depth;
    wire [31:0] sync_addr;
    wire        sync_cut;
    wire        atom_valid;
    wire        atom_taken;
    wire        atom_pop;
    wire        target_valid;
    wire [31:0] target_addr;
    wire        target_pop;
    wire        parse_done;
    wire        parse_error;
    wire        walk_done;

    tdu_parser u_parser (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .seg_valid    (seg_valid_q),
        .seg_first    (seg_first_q),
        .seg_last     (seg_last_q),
        .seg_data     (seg_data_q),
        .seg_len      (seg_len_q),
        .seg_cut      (seg_cut_q),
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

    // WALKER
    wire        rec_wvalid;
    wire [63:0] rec_wdata;
    wire        rec_wready;
    wire        walk_busy;

    tdu_walker u_walker (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .tile_id        (tile_id_q),
        .cfg_cov_en     (cfg_cov_en_q),
        .cfg_cov_base   (cfg_cov_base_q),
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
        .lreq_ready     (lreq_ready_q),
        .lrsp_valid     (lrsp_valid_q),
        .lrsp_slot      (lrsp_slot_q),
        .lrsp_beat      (lrsp_beat_q),
        .lrsp_err       (lrsp_err_q),
        .lrsp_data      (lrsp_data_q),
        .cov_valid      (cov_valid),
        .cov_addr       (cov_addr),
        .cov_mask       (cov_mask),
        .cov_ready      (cov_ready_q),
        .rec_wvalid     (rec_wvalid),
        .rec_wdata      (rec_wdata),
        .rec_wready     (rec_wready),
        .stat_fetch_max (stat_fetch_max),
        .stat_clear     (stat_clear_q),
        .walk_busy      (walk_busy)
    );

    // CACHE BANK
    tdu_bank u_bank (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .breq_valid  (breq_valid_q),
        .breq_line   (breq_line_q),
        .breq_walker (breq_walker_q),
        .breq_slot   (breq_slot_q),
        .breq_ready  (breq_ready),
        .brsp_valid  (brsp_valid),
        .brsp_walker (brsp_walker),
        .brsp_slot   (brsp_slot),
        .brsp_beat   (brsp_beat),
        .brsp_err    (brsp_err),
        .brsp_data   (brsp_data),
        .brsp_ready  (brsp_ready_q),
        .miss_valid  (miss_valid),
        .miss_line   (miss_line),
        .miss_ready  (miss_ready_q),
        .fill_valid  (fill_valid_q),
        .fill_beat   (fill_beat_q),
        .fill_err    (fill_err_q),
        .fill_data   (fill_data_q)
    );

    // RESULT BUFFER
    wire        buffer_busy;

    tdu_result_buffer u_results (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .rec_wvalid  (rec_wvalid),
        .rec_wdata   (rec_wdata),
        .rec_wready  (rec_wready),
        .rec_valid   (rec_valid),
        .rec_data    (rec_data),
        .rec_ready   (rec_ready_q),
        .buffer_busy (buffer_busy)
    );

    // COVERAGE SLICE
    tdu_coverage_slice u_coverage (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .covw_valid      (covw_valid_q),
        .covw_addr       (covw_addr_q),
        .covw_mask       (covw_mask_q),
        .covw_clear      (covw_clear_q),
        .covr_valid      (covr_valid_q),
        .covr_addr       (covr_addr_q),
        .covr_data_valid (covr_data_valid),
        .covr_data       (covr_data)
    );

    // BUSY
    // Segments are counted from their first word to the walker's end, so a segment written
    // while the walker finishes the one before keeps the tile busy.
    reg  [1:0]  segments_open;
    wire        segment_starts = seg_valid_q && seg_first_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            segments_open <= 2'd0;
            tile_busy <= 1'b0;
        end else begin
            segments_open <= segments_open + {1'b0, segment_starts} - {1'b0, walk_done};
            tile_busy <= segments_open != 2'd0 || seg_valid_q || walk_busy || buffer_busy;
        end
    end

endmodule
