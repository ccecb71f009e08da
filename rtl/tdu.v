// Top level: eight walker tiles around the dispatcher, crossbar, fill engine, merge unit and register port.
module tdu #(
    // Only eight tiles are built; the units below are written for eight.
    parameter TILES = 8
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         trc_valid,
    input  wire [127:0] trc_data,
    output wire         fill_arvalid,
    input  wire         fill_arready,
    output wire [31:0]  fill_araddr,
    output wire [7:0]   fill_arlen,
    output wire [2:0]   fill_arsize,
    output wire [1:0]   fill_arburst,
    output wire [3:0]   fill_arid,
    input  wire         fill_rvalid,
    output wire         fill_rready,
    input  wire [127:0] fill_rdata,
    input  wire [1:0]   fill_rresp,
    input  wire         fill_rlast,
    input  wire [3:0]   fill_rid,
    output wire         res_tvalid,
    input  wire         res_tready,
    output wire [127:0] res_tdata,
    output wire [15:0]  res_tkeep,
    output wire         res_tlast,
    input  wire         cfg_clk,
    input  wire         cfg_rst_n,
    input  wire         cfg_req,
    input  wire         cfg_we,
    input  wire [9:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire         cfg_ack,
    output wire [31:0]  cfg_rdata,
    output wire         cfg_err,
    input  wire         scan_en,
    input  wire         test_mode,
    // Chains 16 to 18 run through top flops that scan insertion stitches in layout.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [18:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [18:0]  scan_out
);

    // RESETS
    // cfg_rst_n is also synchronized to core_clk, for the core's copy of the
    // configuration and for the fill port's slice, which is cleared only while
    // both resets are asserted.
    wire core_rst_sync_n;
    wire cfg_rst_sync_n;
    wire cfg_rst_core_n;
    wire fill_rst_n = core_rst_sync_n || cfg_rst_core_n;

    tdu_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .raw_rst_n (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_sync_n)
    );

    tdu_reset_sync u_cfg_reset_sync (
        .clk       (cfg_clk),
        .raw_rst_n (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n     (cfg_rst_sync_n)
    );

    tdu_reset_sync u_cfg_reset_core_sync (
        .clk       (core_clk),
        .raw_rst_n (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n     (cfg_rst_core_n)
    );

    // TILE BUSES
    // Tile t uses bits [W*t +: W] of each bus.
    wire [TILES*128-1:0] seg_data;
    wire [127:0]         segw_a_data;
    wire [127:0]         segw_b_data;
    wire [TILES-1:0]     seg_valid;
    wire [TILES-1:0]     seg_first;
    wire [TILES-1:0]     seg_last;
    wire [TILES-1:0]     seg_path;
    wire [TILES*13-1:0]  seg_len;
    wire [TILES-1:0]     seg_cut;
    wire [TILES-1:0]     seg_release;

    wire [TILES-1:0]     lreq_valid;
    wire [TILES-1:0]     lreq_ready;
    wire [TILES*27-1:0]  lreq_line;
    wire [TILES*2-1:0]   lreq_slot;
    wire [TILES-1:0]     lrsp_valid;
    wire [TILES*2-1:0]   lrsp_slot;
    wire [TILES-1:0]     lrsp_beat;
    wire [TILES-1:0]     lrsp_err;
    wire [TILES*128-1:0] lrsp_data;

    wire [TILES-1:0]     breq_valid;
    wire [TILES-1:0]     breq_ready;
    wire [TILES*27-1:0]  breq_line;
    wire [TILES*3-1:0]   breq_walker;
    wire [TILES*2-1:0]   breq_slot;
    wire [TILES-1:0]     brsp_valid;
    wire [TILES-1:0]     brsp_ready;
    wire [TILES*3-1:0]   brsp_walker;
    wire [TILES*2-1:0]   brsp_slot;
    wire [TILES-1:0]     brsp_beat;
    wire [TILES-1:0]     brsp_err;
    wire [TILES*128-1:0] brsp_data;

    wire [TILES-1:0]     miss_valid;
    wire [TILES-1:0]     miss_ready;
    wire [TILES*27-1:0]  miss_line;
    wire [TILES-1:0]     fill_valid;
    wire                 fill_beat;
    wire                 fill_err;
    wire [127:0]         fill_data;

    wire [TILES-1:0]     cov_valid;
    wire [TILES-1:0]     cov_ready;
    wire [TILES*10-1:0]  cov_addr;
    wire [TILES*64-1:0]  cov_mask;
    wire [TILES-1:0]     covw_valid;
    wire [TILES*7-1:0]   covw_addr;
    wire [TILES*64-1:0]  covw_mask;
    wire [TILES-1:0]     covw_clear;
    wire [TILES-1:0]     covr_valid;
    wire [6:0]           covr_addr;
    wire [TILES-1:0]     covr_data_valid;
    wire [TILES*64-1:0]  covr_data;

    wire [TILES-1:0]     rec_valid;
    wire [TILES-1:0]     rec_ready;
    wire [TILES*64-1:0]  rec_data;

    wire [TILES*6-1:0]   stat_fetch_max;
    wire                 stat_clear;
    wire [TILES-1:0]     tile_busy;
    wire [TILES-1:0]     tile_busy_mask;
    wire [TILES*2-1:0]   tile_scan_out;

    // CONFIGURATION AND STATUS
    wire        cfg_decode_en;
    wire        cfg_cov_en;
    wire [15:0] cfg_cov_base;
    wire        cfg_ready;
    wire        ord_valid;
    wire        ord_ready;
    wire        ord_lost;
    wire [2:0]  ord_tile;
    wire [23:0] ord_lost_count;
    wire        ord_gap;
    wire [31:0] stat_segments;
    wire [31:0] stat_lost;
    wire [31:0] stat_cut;
    wire [31:0] stat_drop_bytes;
    wire [31:0] stat_branches;
    wire        fill_error_pulse;
    wire        covclr_valid;
    wire [6:0]  covclr_addr;

    // WRITE-PATH SELECT
    genvar t;
    generate
        for (t = 0; t < TILES; t = t + 1) begin : g_path
            assign seg_data[128*t +: 128] = seg_path[t] ? segw_b_data : segw_a_data;
        end
    endgenerate

    // SCAN
    assign scan_out = {3'b000, tile_scan_out};

    // DISPATCHER
    tdu_dispatch u_dispatch (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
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
        .ord_gap         (ord_gap),
        .stat_segments   (stat_segments),
        .stat_lost       (stat_lost),
        .stat_cut        (stat_cut),
        .stat_drop_bytes (stat_drop_bytes),
        .tile_busy_mask  (tile_busy_mask)
    );

    // CROSSBAR
    tdu_crossbar u_crossbar (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .lreq_valid   (lreq_valid),
        .lreq_line    (lreq_line),
        .lreq_slot    (lreq_slot),
        .lreq_ready   (lreq_ready),
        .lrsp_valid   (lrsp_valid),
        .lrsp_slot    (lrsp_slot),
        .lrsp_beat    (lrsp_beat),
        .lrsp_err     (lrsp_err),
        .lrsp_data    (lrsp_data),
        .breq_valid   (breq_valid),
        .breq_line    (breq_line),
        .breq_walker  (breq_walker),
        .breq_slot    (breq_slot),
        .breq_ready   (breq_ready),
        .brsp_valid   (brsp_valid),
        .brsp_walker  (brsp_walker),
        .brsp_slot    (brsp_slot),
        .brsp_beat    (brsp_beat),
        .brsp_err     (brsp_err),
        .brsp_data    (brsp_data),
        .brsp_ready   (brsp_ready),
        .cov_valid    (cov_valid),
        .cov_addr     (cov_addr),
        .cov_mask     (cov_mask),
        .cov_ready    (cov_ready),
        .covw_valid   (covw_valid),
        .covw_addr    (covw_addr),
        .covw_mask    (covw_mask),
        .covw_clear   (covw_clear),
        .covclr_valid (covclr_valid),
        .covclr_addr  (covclr_addr)
    );

    // FILL ENGINE
    tdu_fill_engine u_fill_engine (
        .clk              (core_clk),
        .rst_n            (fill_rst_n),
        .core_in_reset    (!core_rst_sync_n),
        .scan_en          (scan_en),
        .miss_valid       (miss_valid),
        .miss_line        (miss_line),
        .miss_ready       (miss_ready),
        .fill_valid       (fill_valid),
        .fill_beat        (fill_beat),
        .fill_err         (fill_err),
        .fill_data        (fill_data),
        .fill_arvalid     (fill_arvalid),
        .fill_arready     (fill_arready),
        .fill_araddr      (fill_araddr),
        .fill_arlen       (fill_arlen),
        .fill_arsize      (fill_arsize),
        .fill_arburst     (fill_arburst),
        .fill_arid        (fill_arid),
        .fill_rvalid      (fill_rvalid),
        .fill_rready      (fill_rready),
        .fill_rdata       (fill_rdata),
        .fill_rresp       (fill_rresp),
        .fill_rlast       (fill_rlast),
        .fill_rid         (fill_rid),
        .fill_error_pulse (fill_error_pulse)
    );

    // MERGE UNIT
    tdu_merge u_merge (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .rec_valid      (rec_valid),
        .rec_data       (rec_data),
        .rec_ready      (rec_ready),
        .ord_valid      (ord_valid),
        .ord_ready      (ord_ready),
        .ord_lost       (ord_lost),
        .ord_tile       (ord_tile),
        .ord_lost_count (ord_lost_count),
        .ord_gap        (ord_gap),
        .res_tvalid     (res_tvalid),
        .res_tready     (res_tready),
        .res_tdata      (res_tdata),
        .res_tkeep      (res_tkeep),
        .res_tlast      (res_tlast),
        .stat_branches  (stat_branches)
    );

    // REGISTER PORT
    // A tile counts as busy from hand-out, before its first word arrives, so
    // the dispatcher's view is added to the tiles' own.
    tdu_regport u_regport (
        .cfg_clk          (cfg_clk),
        .cfg_rst_n        (cfg_rst_sync_n),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_sync_n),
        .cfg_rst_core_n   (cfg_rst_core_n),
        .scan_en          (scan_en),
        .cfg_req          (cfg_req),
        .cfg_we           (cfg_we),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_ack          (cfg_ack),
        .cfg_rdata        (cfg_rdata),
        .cfg_err          (cfg_err),
        .cfg_decode_en    (cfg_decode_en),
        .cfg_cov_en       (cfg_cov_en),
        .cfg_cov_base     (cfg_cov_base),
        .cfg_ready        (cfg_ready),
        .tile_busy        (tile_busy | tile_busy_mask),
        .stat_segments    (stat_segments),
        .stat_lost        (stat_lost),
        .stat_cut         (stat_cut),
        .stat_drop_bytes  (stat_drop_bytes),
        .fill_error_pulse (fill_error_pulse),
        .stat_branches    (stat_branches),
        .stat_fetch_max   (stat_fetch_max),
        .stat_clear       (stat_clear),
        .covclr_valid     (covclr_valid),
        .covclr_addr      (covclr_addr),
        .covr_valid       (covr_valid),
        .covr_addr        (covr_addr),
        .covr_data_valid  (covr_data_valid),
        .covr_data        (covr_data)
    );

    // TILES
    tdu_tile u_tile0 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[1:0]),
        .scan_out        (tile_scan_out[1:0]),
        .tile_id         (3'd0),
        .cfg_cov_en      (cfg_cov_en),
        .cfg_cov_base    (cfg_cov_base),
        .seg_valid       (seg_valid[0]),
        .seg_first       (seg_first[0]),
        .seg_last        (seg_last[0]),
        .seg_data        (seg_data[127:0]),
        .seg_len         (seg_len[12:0]),
        .seg_cut         (seg_cut[0]),
        .seg_release     (seg_release[0]),
        .lreq_valid      (lreq_valid[0]),
        .lreq_ready      (lreq_ready[0]),
        .lreq_line       (lreq_line[26:0]),
        .lreq_slot       (lreq_slot[1:0]),
        .lrsp_valid      (lrsp_valid[0]),
        .lrsp_slot       (lrsp_slot[1:0]),
        .lrsp_beat       (lrsp_beat[0]),
        .lrsp_err        (lrsp_err[0]),
        .lrsp_data       (lrsp_data[127:0]),
        .breq_valid      (breq_valid[0]),
        .breq_ready      (breq_ready[0]),
        .breq_line       (breq_line[26:0]),
        .breq_walker     (breq_walker[2:0]),
        .breq_slot       (breq_slot[1:0]),
        .brsp_valid      (brsp_valid[0]),
        .brsp_ready      (brsp_ready[0]),
        .brsp_walker     (brsp_walker[2:0]),
        .brsp_slot       (brsp_slot[1:0]),
        .brsp_beat       (brsp_beat[0]),
        .brsp_err        (brsp_err[0]),
        .brsp_data       (brsp_data[127:0]),
        .miss_valid      (miss_valid[0]),
        .miss_ready      (miss_ready[0]),
        .miss_line       (miss_line[26:0]),
        .fill_valid      (fill_valid[0]),
        .fill_beat       (fill_beat),
        .fill_err        (fill_err),
        .fill_data       (fill_data),
        .cov_valid       (cov_valid[0]),
        .cov_ready       (cov_ready[0]),
        .cov_addr        (cov_addr[9:0]),
        .cov_mask        (cov_mask[63:0]),
        .covw_valid      (covw_valid[0]),
        .covw_addr       (covw_addr[6:0]),
        .covw_mask       (covw_mask[63:0]),
        .covw_clear      (covw_clear[0]),
        .covr_valid      (covr_valid[0]),
        .covr_addr       (covr_addr),
        .covr_data_valid (covr_data_valid[0]),
        .covr_data       (covr_data[63:0]),
        .rec_valid       (rec_valid[0]),
        .rec_ready       (rec_ready[0]),
        .rec_data        (rec_data[63:0]),
        .stat_fetch_max  (stat_fetch_max[5:0]),
        .stat_clear      (stat_clear),
        .tile_busy       (tile_busy[0])
    );

    tdu_tile u_tile1 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[3:2]),
        .scan_out        (tile_scan_out[3:2]),
        .tile_id         (3'd1),
        .cfg_cov_en      (cfg_cov_en),
        .cfg_cov_base    (cfg_cov_base),
        .seg_valid       (seg_valid[1]),
        .seg_first       (seg_first[1]),
        .seg_last        (seg_last[1]),
        .seg_data        (seg_data[255:128]),
        .seg_len         (seg_len[25:13]),
        .seg_cut         (seg_cut[1]),
        .seg_release     (seg_release[1]),
        .lreq_valid      (lreq_valid[1]),
        .lreq_ready      (lreq_ready[1]),
        .lreq_line       (lreq_line[53:27]),
        .lreq_slot       (lreq_slot[3:2]),
        .lrsp_valid      (lrsp_valid[1]),
        .lrsp_slot       (lrsp_slot[3:2]),
        .lrsp_beat       (lrsp_beat[1]),
        .lrsp_err        (lrsp_err[1]),
        .lrsp_data       (lrsp_data[255:128]),
        .breq_valid      (breq_valid[1]),
        .breq_ready      (breq_ready[1]),
        .breq_line       (breq_line[53:27]),
        .breq_walker     (breq_walker[5:3]),
        .breq_slot       (breq_slot[3:2]),
        .brsp_valid      (brsp_valid[1]),
        .brsp_ready      (brsp_ready[1]),
        .brsp_walker     (brsp_walker[5:3]),
        .brsp_slot       (brsp_slot[3:2]),
        .brsp_beat       (brsp_beat[1]),
        .brsp_err        (brsp_err[1]),
        .brsp_data       (brsp_data[255:128]),
        .miss_valid      (miss_valid[1]),
        .miss_ready      (miss_ready[1]),
        .miss_line       (miss_line[53:27]),
        .fill_valid      (fill_valid[1]),
        .fill_beat       (fill_beat),
        .fill_err        (fill_err),
        .fill_data       (fill_data),
        .cov_valid       (cov_valid[1]),
        .cov_ready       (cov_ready[1]),
        .cov_addr        (cov_addr[19:10]),
        .cov_mask        (cov_mask[127:64]),
        .covw_valid      (covw_valid[1]),
        .covw_addr       (covw_addr[13:7]),
        .covw_mask       (covw_mask[127:64]),
        .covw_clear      (covw_clear[1]),
        .covr_valid      (covr_valid[1]),
        .covr_addr       (covr_addr),
        .covr_data_valid (covr_data_valid[1]),
        .covr_data       (covr_data[127:64]),
        .rec_valid       (rec_valid[1]),
        .rec_ready       (rec_ready[1]),
        .rec_data        (rec_data[127:64]),
        .stat_fetch_max  (stat_fetch_max[11:6]),
        .stat_clear      (stat_clear),
        .tile_busy       (tile_busy[1])
    );

    tdu_tile u_tile2 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[5:4]),
        .scan_out        (tile_scan_out[5:4]),
        .tile_id         (3'd2),
        .cfg_cov_en      (cfg_cov_en),
        .cfg_cov_base    (cfg_cov_base),
        .seg_valid       (seg_valid[2]),
        .seg_first       (seg_first[2]),
        .seg_last        (seg_last[2]),
        .seg_data        (seg_data[383:256]),
        .seg_len         (seg_len[38:26]),
        .seg_cut         (seg_cut[2]),
        .seg_release     (seg_release[2]),
        .lreq_valid      (lreq_valid[2]),
        .lreq_ready      (lreq_ready[2]),
        .lreq_line       (lreq_line[80:54]),
        .lreq_slot       (lreq_slot[5:4]),
        .lrsp_valid      (lrsp_valid[2]),
        .lrsp_slot       (lrsp_slot[5:4]),
        .lrsp_beat       (lrsp_beat[2]),
        .lrsp_err        (lrsp_err[2]),
        .lrsp_data       (lrsp_data[383:256]),
        .breq_valid      (breq_valid[2]),
        .breq_ready      (breq_ready[2]),
        .breq_line       (breq_line[80:54]),
        .breq_walker     (breq_walker[8:6]),
        .breq_slot       (breq_slot[5:4]),
        .brsp_valid      (brsp_valid[2]),
        .brsp_ready      (brsp_ready[2]),
        .brsp_walker     (brsp_walker[8:6]),
        .brsp_slot       (brsp_slot[5:4]),
        .brsp_beat       (brsp_beat[2]),
        .brsp_err        (brsp_err[2]),
        .brsp_data       (brsp_data[383:256]),
        .miss_valid      (miss_valid[2]),
        .miss_ready      (miss_ready[2]),
        .miss_line       (miss_line[80:54]),
        .fill_valid      (fill_valid[2]),
        .fill_beat       (fill_beat),
        .fill_err        (fill_err),
        .fill_data       (fill_data),
        .cov_valid       (cov_valid[2]),
        .cov_ready       (cov_ready[2]),
        .cov_addr        (cov_addr[29:20]),
        .cov_mask        (cov_mask[191:128]),
        .covw_valid      (covw_valid[2]),
        .covw_addr       (covw_addr[20:14]),
        .covw_mask       (covw_mask[191:128]),
        .covw_clear      (covw_clear[2]),
        .covr_valid      (covr_valid[2]),
        .covr_addr       (covr_addr),
        .covr_data_valid (covr_data_valid[2]),
        .covr_data       (covr_data[191:128]),
        .rec_valid       (rec_valid[2]),
        .rec_ready       (rec_ready[2]),
        .rec_data        (rec_data[191:128]),
        .stat_fetch_max  (stat_fetch_max[17:12]),
        .stat_clear      (stat_clear),
        .tile_busy       (tile_busy[2])
    );

    tdu_tile u_tile3 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[7:6]),
        .scan_out        (tile_scan_out[7:6]),
        .tile_id         (3'd3),
        .cfg_cov_en      (cfg_cov_en),
        .cfg_cov_base    (cfg_cov_base),
        .seg_valid       (seg_valid[3]),
        .seg_first       (seg_first[3]),
        .seg_last        (seg_last[3]),
        .seg_data        (seg_data[511:384]),
        .seg_len         (seg_len[51:39]),
        .seg_cut         (seg_cut[3]),
        .seg_release     (seg_release[3]),
        .lreq_valid      (lreq_valid[3]),
        .lreq_ready      (lreq_ready[3]),
        .lreq_line       (lreq_line[107:81]),
        .lreq_slot       (lreq_slot[7:6]),
        .lrsp_valid      (lrsp_valid[3]),
        .lrsp_slot       (lrsp_slot[7:6]),
        .lrsp_beat       (lrsp_beat[3]),
        .lrsp_err        (lrsp_err[3]),
        .lrsp_data       (lrsp_data[511:384]),
        .breq_valid      (breq_valid[3]),
        .breq_ready      (breq_ready[3]),
        .breq_line       (breq_line[107:81]),
        .breq_walker     (breq_walker[11:9]),
        .breq_slot       (breq_slot[7:6]),
        .brsp_valid      (brsp_valid[3]),
        .brsp_ready      (brsp_ready[3]),
        .brsp_walker     (brsp_walker[11:9]),
        .brsp_slot       (brsp_slot[7:6]),
        .brsp_beat       (brsp_beat[3]),
        .brsp_err        (brsp_err[3]),
        .brsp_data       (brsp_data[511:384]),
        .miss_valid      (miss_valid[3]),
        .miss_ready      (miss_ready[3]),
        .miss_line       (miss_line[107:81]),
        .fill_valid      (fill_valid[3]),
        .fill_beat       (fill_beat),
        .fill_err        (fill_err),
        .fill_data       (fill_data),
        .cov_valid       (cov_valid[3]),
        .cov_ready       (cov_ready[3]),
        .cov_addr        (cov_addr[39:30]),
        .cov_mask        (cov_mask[255:192]),
        .covw_valid      (covw_valid[3]),
        .covw_addr       (covw_addr[27:21]),
        .covw_mask       (covw_mask[255:192]),
        .covw_clear      (covw_clear[3]),
        .covr_valid      (covr_valid[3]),
        .covr_addr       (covr_addr),
        .covr_data_valid (covr_data_valid[3]),
        .covr_data       (covr_data[255:192]),
        .rec_valid       (rec_valid[3]),
        .rec_ready       (rec_ready[3]),
        .rec_data        (rec_data[255:192]),
        .stat_fetch_max  (stat_fetch_max[23:18]),
        .stat_clear      (stat_clear),
        .tile_busy       (tile_busy[3])
    );

    tdu_tile u_tile4 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[9:8]),
        .scan_out        (tile_scan_out[9:8]),
        .tile_id         (3'd4),
        .cfg_cov_en      (cfg_cov_en),
        .cfg_cov_base    (cfg_cov_base),
        .seg_valid       (seg_valid[4]),
        .seg_first       (seg_first[4]),
        .seg_last        (seg_last[4]),
        .seg_data        (seg_data[639:512]),
        .seg_len         (seg_len[64:52]),
        .seg_cut         (seg_cut[4]),
        .seg_release     (seg_release[4]),
        .lreq_valid      (lreq_valid[4]),
        .lreq_ready      (lreq_ready[4]),
        .lreq_line       (lreq_line[134:108]),
        .lreq_slot       (lreq_slot[9:8]),
        .lrsp_valid      (lrsp_valid[4]),
        .lrsp_slot       (lrsp_slot[9:8]),
        .lrsp_beat       (lrsp_beat[4]),
        .lrsp_err        (lrsp_err[4]),
        .lrsp_data       (lrsp_data[639:512]),
        .breq_valid      (breq_valid[4]),
        .breq_ready      (breq_ready[4]),
        .breq_line       (breq_line[134:108]),
        .breq_walker     (breq_walker[14:12]),
        .breq_slot       (breq_slot[9:8]),
        .brsp_valid      (brsp_valid[4]),
        .brsp_ready      (brsp_ready[4]),
        .brsp_walker     (brsp_walker[14:12]),
        .brsp_slot       (brsp_slot[9:8]),
        .brsp_beat       (brsp_beat[4]),
        .brsp_err        (brsp_err[4]),
        .brsp_data       (brsp_data[639:512]),
        .miss_valid      (miss_valid[4]),
        .miss_ready      (miss_ready[4]),
        .miss_line       (miss_line[134:108]),
        .fill_valid      (fill_valid[4]),
        .fill_beat       (fill_beat),
        .fill_err        (fill_err),
        .fill_data       (fill_data),
        .cov_valid       (cov_valid[4]),
        .cov_ready       (cov_ready[4]),
        .cov_addr        (cov_addr[49:40]),
        .cov_mask        (cov_mask[319:256]),
        .covw_valid      (covw_valid[4]),
        .covw_addr       (covw_addr[34:28]),
        .covw_mask       (covw_mask[319:256]),
        .covw_clear      (covw_clear[4]),
        .covr_valid      (covr_valid[4]),
        .covr_addr       (covr_addr),
        .covr_data_valid (covr_data_valid[4]),
        .covr_data       (covr_data[319:256]),
        .rec_valid       (rec_valid[4]),
        .rec_ready       (rec_ready[4]),
        .rec_data        (rec_data[319:256]),
        .stat_fetch_max  (stat_fetch_max[29:24]),
        .stat_clear      (stat_clear),
        .tile_busy       (tile_busy[4])
    );

    tdu_tile u_tile5 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[11:10]),
        .scan_out        (tile_scan_out[11:10]),
        .tile_id         (3'd5),
        .cfg_cov_en      (cfg_cov_en),
        .cfg_cov_base    (cfg_cov_base),
        .seg_valid       (seg_valid[5]),
        .seg_first       (seg_first[5]),
        .seg_last        (seg_last[5]),
        .seg_data        (seg_data[767:640]),
        .seg_len         (seg_len[77:65]),
        .seg_cut         (seg_cut[5]),
        .seg_release     (seg_release[5]),
        .lreq_valid      (lreq_valid[5]),
        .lreq_ready      (lreq_ready[5]),
        .lreq_line       (lreq_line[161:135]),
        .lreq_slot       (lreq_slot[11:10]),
        .lrsp_valid      (lrsp_valid[5]),
        .lrsp_slot       (lrsp_slot[11:10]),
        .lrsp_beat       (lrsp_beat[5]),
        .lrsp_err        (lrsp_err[5]),
        .lrsp_data       (lrsp_data[767:640]),
        .breq_valid      (breq_valid[5]),
        .breq_ready      (breq_ready[5]),
        .breq_line       (breq_line[161:135]),
        .breq_walker     (breq_walker[17:15]),
        .breq_slot       (breq_slot[11:10]),
        .brsp_valid      (brsp_valid[5]),
        .brsp_ready      (brsp_ready[5]),
        .brsp_walker     (brsp_walker[17:15]),
        .brsp_slot       (brsp_slot[11:10]),
        .brsp_beat       (brsp_beat[5]),
        .brsp_err        (brsp_err[5]),
        .brsp_data       (brsp_data[767:640]),
        .miss_valid      (miss_valid[5]),
        .miss_ready      (miss_ready[5]),
        .miss_line       (miss_line[161:135]),
        .fill_valid      (fill_valid[5]),
        .fill_beat       (fill_beat),
        .fill_err        (fill_err),
        .fill_data       (fill_data),
        .cov_valid       (cov_valid[5]),
        .cov_ready       (cov_ready[5]),
        .cov_addr        (cov_addr[59:50]),
        .cov_mask        (cov_mask[383:320]),
        .covw_valid      (covw_valid[5]),
        .covw_addr       (covw_addr[41:35]),
        .covw_mask       (covw_mask[383:320]),
        .covw_clear      (covw_clear[5]),
        .covr_valid      (covr_valid[5]),
        .covr_addr       (covr_addr),
        .covr_data_valid (covr_data_valid[5]),
        .covr_data       (covr_data[383:320]),
        .rec_valid       (rec_valid[5]),
        .rec_ready       (rec_ready[5]),
        .rec_data        (rec_data[383:320]),
        .stat_fetch_max  (stat_fetch_max[35:30]),
        .stat_clear      (stat_clear),
        .tile_busy       (tile_busy[5])
    );

    tdu_tile u_tile6 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[13:12]),
        .scan_out        (tile_scan_out[13:12]),
        .tile_id         (3'd6),
        .cfg_cov_en      (cfg_cov_en),
        .cfg_cov_base    (cfg_cov_base),
        .seg_valid       (seg_valid[6]),
        .seg_first       (seg_first[6]),
        .seg_last        (seg_last[6]),
        .seg_data        (seg_data[895:768]),
        .seg_len         (seg_len[90:78]),
        .seg_cut         (seg_cut[6]),
        .seg_release     (seg_release[6]),
        .lreq_valid      (lreq_valid[6]),
        .lreq_ready      (lreq_ready[6]),
        .lreq_line       (lreq_line[188:162]),
        .lreq_slot       (lreq_slot[13:12]),
        .lrsp_valid      (lrsp_valid[6]),
        .lrsp_slot       (lrsp_slot[13:12]),
        .lrsp_beat       (lrsp_beat[6]),
        .lrsp_err        (lrsp_err[6]),
        .lrsp_data       (lrsp_data[895:768]),
        .breq_valid      (breq_valid[6]),
        .breq_ready      (breq_ready[6]),
        .breq_line       (breq_line[188:162]),
        .breq_walker     (breq_walker[20:18]),
        .breq_slot       (breq_slot[13:12]),
        .brsp_valid      (brsp_valid[6]),
        .brsp_ready      (brsp_ready[6]),
        .brsp_walker     (brsp_walker[20:18]),
        .brsp_slot       (brsp_slot[13:12]),
        .brsp_beat       (brsp_beat[6]),
        .brsp_err        (brsp_err[6]),
        .brsp_data       (brsp_data[895:768]),
        .miss_valid      (miss_valid[6]),
        .miss_ready      (miss_ready[6]),
        .miss_line       (miss_line[188:162]),
        .fill_valid      (fill_valid[6]),
        .fill_beat       (fill_beat),
        .fill_err        (fill_err),
        .fill_data       (fill_data),
        .cov_valid       (cov_valid[6]),
        .cov_ready       (cov_ready[6]),
        .cov_addr        (cov_addr[69:60]),
        .cov_mask        (cov_mask[447:384]),
        .covw_valid      (covw_valid[6]),
        .covw_addr       (covw_addr[48:42]),
        .covw_mask       (covw_mask[447:384]),
        .covw_clear      (covw_clear[6]),
        .covr_valid      (covr_valid[6]),
        .covr_addr       (covr_addr),
        .covr_data_valid (covr_data_valid[6]),
        .covr_data       (covr_data[447:384]),
        .rec_valid       (rec_valid[6]),
        .rec_ready       (rec_ready[6]),
        .rec_data        (rec_data[447:384]),
        .stat_fetch_max  (stat_fetch_max[41:36]),
        .stat_clear      (stat_clear),
        .tile_busy       (tile_busy[6])
    );

    tdu_tile u_tile7 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[15:14]),
        .scan_out        (tile_scan_out[15:14]),
        .tile_id         (3'd7),
        .cfg_cov_en      (cfg_cov_en),
        .cfg_cov_base    (cfg_cov_base),
        .seg_valid       (seg_valid[7]),
        .seg_first       (seg_first[7]),
        .seg_last        (seg_last[7]),
        .seg_data        (seg_data[1023:896]),
        .seg_len         (seg_len[103:91]),
        .seg_cut         (seg_cut[7]),
        .seg_release     (seg_release[7]),
        .lreq_valid      (lreq_valid[7]),
        .lreq_ready      (lreq_ready[7]),
        .lreq_line       (lreq_line[215:189]),
        .lreq_slot       (lreq_slot[15:14]),
        .lrsp_valid      (lrsp_valid[7]),
        .lrsp_slot       (lrsp_slot[15:14]),
        .lrsp_beat       (lrsp_beat[7]),
        .lrsp_err        (lrsp_err[7]),
        .lrsp_data       (lrsp_data[1023:896]),
        .breq_valid      (breq_valid[7]),
        .breq_ready      (breq_ready[7]),
        .breq_line       (breq_line[215:189]),
        .breq_walker     (breq_walker[23:21]),
        .breq_slot       (breq_slot[15:14]),
        .brsp_valid      (brsp_valid[7]),
        .brsp_ready      (brsp_ready[7]),
        .brsp_walker     (brsp_walker[23:21]),
        .brsp_slot       (brsp_slot[15:14]),
        .brsp_beat       (brsp_beat[7]),
        .brsp_err        (brsp_err[7]),
        .brsp_data       (brsp_data[1023:896]),
        .miss_valid      (miss_valid[7]),
        .miss_ready      (miss_ready[7]),
        .miss_line       (miss_line[215:189]),
        .fill_valid      (fill_valid[7]),
        .fill_beat       (fill_beat),
        .fill_err        (fill_err),
        .fill_data       (fill_data),
        .cov_valid       (cov_valid[7]),
        .cov_ready       (cov_ready[7]),
        .cov_addr        (cov_addr[79:70]),
        .cov_mask        (cov_mask[511:448]),
        .covw_valid      (covw_valid[7]),
        .covw_addr       (covw_addr[55:49]),
        .covw_mask       (covw_mask[511:448]),
        .covw_clear      (covw_clear[7]),
        .covr_valid      (covr_valid[7]),
        .covr_addr       (covr_addr),
        .covr_data_valid (covr_data_valid[7]),
        .covr_data       (covr_data[511:448]),
        .rec_valid       (rec_valid[7]),
        .rec_ready       (rec_ready[7]),
        .rec_data        (rec_data[511:448]),
        .stat_fetch_max  (stat_fetch_max[47:42]),
        .stat_clear      (stat_clear),
        .tile_busy       (tile_busy[7])
    );

endmodule
