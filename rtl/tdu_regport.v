// Register port: the cfg_clk and core_clk halves and the synchronizers between them.
module tdu_regport (
    input  wire            cfg_clk,
    input  wire            cfg_rst_n,
    input  wire            core_clk,
    input  wire            core_rst_n,
    input  wire            cfg_rst_core_n,
    input  wire            scan_en,
    input  wire            cfg_req,
    input  wire            cfg_we,
    input  wire [9:0]      cfg_addr,
    input  wire [31:0]     cfg_wdata,
    output wire            cfg_ack,
    output wire [31:0]     cfg_rdata,
    output wire            cfg_err,
    output wire            cfg_decode_en,
    output wire            cfg_cov_en,
    output wire [15:0]     cfg_cov_base,
    output wire            cfg_ready,
    input  wire [7:0]      tile_busy,
    input  wire [31:0]     stat_segments,
    input  wire [31:0]     stat_lost,
    input  wire [31:0]     stat_cut,
    input  wire [31:0]     stat_drop_bytes,
    input  wire            fill_error_pulse,
    input  wire [31:0]     stat_branches,
    input  wire [8*6-1:0]  stat_fetch_max,
    output wire            stat_clear,
    output wire            covclr_valid,
    output wire [6:0]      covclr_addr,
    output wire [7:0]      covr_valid,
    output wire [6:0]      covr_addr,
    input  wire [7:0]      covr_data_valid,
    input  wire [8*64-1:0] covr_data
);

    // CROSSING SIGNALS
    wire        link_req;
    wire        link_req_sync;
    wire        link_ack;
    wire        link_ack_sync;
    wire        missing;
    wire        missing_sync;
    wire [31:0] link_rdata;
    wire        link_access;
    wire        link_we;
    wire [3:0]  link_addr;
    wire [9:0]  link_wdata;
    wire        link_decode_en;
    wire        link_cov_en;
    wire [15:0] link_cov_base;

    // CFG_CLK SIDE
    tdu_regport_cfg u_cfg (
        .clk            (cfg_clk),
        .rst_n          (cfg_rst_n),
        .scan_en        (scan_en),
        .cfg_req        (cfg_req),
        .cfg_we         (cfg_we),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ack        (cfg_ack),
        .cfg_rdata      (cfg_rdata),
        .cfg_err        (cfg_err),
        .link_req       (link_req),
        .link_ack_sync  (link_ack_sync),
        .missing_sync   (missing_sync),
        .link_rdata     (link_rdata),
        .link_access    (link_access),
        .link_we        (link_we),
        .link_addr      (link_addr),
        .link_wdata     (link_wdata),
        .link_decode_en (link_decode_en),
        .link_cov_en    (link_cov_en),
        .link_cov_base  (link_cov_base)
    );

    tdu_sync2 u_ack_sync (
        .clk      (cfg_clk),
        .rst_n    (cfg_rst_n),
        .async_in (link_ack),
        .sync_out (link_ack_sync)
    );

    tdu_sync2 u_missing_sync (
        .clk      (cfg_clk),
        .rst_n    (cfg_rst_n),
        .async_in (missing),
        .sync_out (missing_sync)
    );

    // CORE_CLK SIDE
    // The request synchronizer keeps running through a core reset, so an open
    // transfer can still close while the core is held in reset.
    tdu_sync2 u_req_sync (
        .clk      (core_clk),
        .rst_n    (1'b1),
        .async_in (link_req),
        .sync_out (link_req_sync)
    );

    tdu_regport_core u_core (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .cfg_rst_n        (cfg_rst_core_n),
        .scan_en          (scan_en),
        .link_req_sync    (link_req_sync),
        .link_ack         (link_ack),
        .link_rdata       (link_rdata),
        .missing          (missing),
        .link_access      (link_access),
        .link_we          (link_we),
        .link_addr        (link_addr),
        .link_wdata       (link_wdata),
        .link_decode_en   (link_decode_en),
        .link_cov_en      (link_cov_en),
        .link_cov_base    (link_cov_base),
        .cfg_decode_en    (cfg_decode_en),
        .cfg_cov_en       (cfg_cov_en),
        .cfg_cov_base     (cfg_cov_base),
        .cfg_ready        (cfg_ready),
        .tile_busy        (tile_busy),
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

endmodule
