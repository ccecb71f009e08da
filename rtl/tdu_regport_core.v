// Register port, core_clk side: configuration copy, status counters and coverage access.
module tdu_regport_core (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            cfg_rst_n,                 // cfg_rst_n on core_clk
    input  wire            scan_en,
    input  wire            link_req_sync,
    output reg             link_ack,
    output reg  [31:0]     link_rdata,
    output reg             missing,
    input  wire            link_access,
    input  wire            link_we,
    input  wire [3:0]      link_addr,
    input  wire [9:0]      link_wdata,
    input  wire            link_decode_en,
    input  wire            link_cov_en,
    input  wire [15:0]     link_cov_base,
    output reg             cfg_decode_en,
    output reg             cfg_cov_en,
    output reg  [15:0]     cfg_cov_base,
    output wire            cfg_ready,
    input  wire [7:0]      tile_busy,
    input  wire [31:0]     stat_segments,
    input  wire [31:0]     stat_lost,
    input  wire [31:0]     stat_cut,
    input  wire [31:0]     stat_drop_bytes,
    input  wire            fill_error_pulse,
    input  wire [31:0]     stat_branches,
    input  wire [8*6-1:0]  stat_fetch_max,
    output reg             stat_clear,
    output reg             covclr_valid,
    output reg  [6:0]      covclr_addr,
    output reg  [7:0]      covr_valid,
    output reg  [6:0]      covr_addr,
    input  wire [7:0]      covr_data_valid,
    input  wire [8*64-1:0] covr_data
);

    localparam [3:0] REG_CORE_STATUS = 4'd0;
    localparam [3:0] REG_SEG_COUNT   = 4'd1;
    localparam [3:0] REG_LOST_COUNT  = 4'd2;
    localparam [3:0] REG_CUT_COUNT   = 4'd3;
    localparam [3:0] REG_DROP_BYTES  = 4'd4;
    localparam [3:0] REG_FILL_ERRORS = 4'd5;
    localparam [3:0] REG_BRANCHES    = 4'd6;
    localparam [3:0] REG_FETCH_MAX   = 4'd7;
    localparam [3:0] REG_COV_CLEAR   = 4'd8;
    localparam [3:0] REG_COV_ADDR    = 4'd9;
    localparam [3:0] REG_COV_DATA_LO = 4'd10;
    localparam [3:0] REG_COV_DATA_HI = 4'd11;

    // TRANSFER CONTROL
    // The acknowledge has no reset and falls only when the request does, so a
    // core reset never withdraws an acknowledge the cfg side may already have
    // seen, and the held read data stays valid for it.
    reg  cov_busy;
    reg  [9:0] cov_addr;
    wire start = rst_n && link_req_sync && !link_ack && !cov_busy;
    wire cov_write = start && link_access && link_we && (link_addr == REG_COV_ADDR);
    wire [63:0] slice_data = covr_data[64*cov_addr[9:7] +: 64];
    wire cov_arrived = cov_busy && covr_data_valid[cov_addr[9:7]];
    wire finish = (start && !cov_write) || cov_arrived;

    always @(posedge clk) begin
        link_ack <= link_req_sync && (link_ack || finish);
    end

    assign cfg_ready = !missing;

    // CONFIGURATION COPY
    // A cfg_clk reset takes the copy back to its defaults at once, because the defaults reach the
    // core by a copy only after the reset ends, and the old DECODE_EN would hand out segments until then.
    always @(posedge clk) begin
        if (!rst_n) begin
            missing <= 1'b1;
            cfg_decode_en <= 1'b0;
            cfg_cov_en <= 1'b0;
            cfg_cov_base <= 16'd0;
        end else if (!cfg_rst_n) begin
            missing <= 1'b1;
            cfg_decode_en <= 1'b0;
            cfg_cov_en <= 1'b0;
            cfg_cov_base <= 16'd0;
        end else if (start) begin
            missing <= 1'b0;
            cfg_decode_en <= link_decode_en;
            cfg_cov_en <= link_cov_en;
            cfg_cov_base <= link_cov_base;
        end
    end

    // STATUS INPUTS
    reg [7:0]  busy_q;
    reg [47:0] fetch_q;
    reg [23:0] fetch_pair;                    // maxima of tiles 0-1, 2-3, 4-5, 6-7
    reg [5:0]  fetch_max;
    reg [31:0] fill_errors;

    function [5:0] larger;
        input [5:0] a;
        input [5:0] b;
        begin
            larger = (a > b) ? a : b;
        end
    endfunction

    // The maximum over eight tiles is a tree over two cycles, because one
    // cycle does not hold eight compares in a chain.
    wire [5:0] fetch_low = larger(fetch_pair[5:0], fetch_pair[11:6]);
    wire [5:0] fetch_high = larger(fetch_pair[17:12], fetch_pair[23:18]);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy_q <= 8'd0;
            fetch_q <= 48'd0;
            fetch_pair <= 24'd0;
            fetch_max <= 6'd0;
            fill_errors <= 32'd0;
        end else begin
            busy_q <= tile_busy;
            fetch_q <= stat_fetch_max;
            fetch_pair[5:0] <= larger(fetch_q[5:0], fetch_q[11:6]);
            fetch_pair[11:6] <= larger(fetch_q[17:12], fetch_q[23:18]);
            fetch_pair[17:12] <= larger(fetch_q[29:24], fetch_q[35:30]);
            fetch_pair[23:18] <= larger(fetch_q[41:36], fetch_q[47:42]);
            fetch_max <= larger(fetch_low, fetch_high);
            if (fill_error_pulse) begin
                fill_errors <= fill_errors + 32'd1;
            end
        end
    end

    // COVERAGE CLEAR
    reg clearing;

    always @(posedge clk) begin
        if (!rst_n) begin
            clearing <= 1'b0;
            covclr_valid <= 1'b0;
            covclr_addr <= 7'd0;
        end else if (start && link_access && link_we && (link_addr == REG_COV_CLEAR) && link_wdata[0]) begin
            clearing <= 1'b1;
            covclr_valid <= 1'b1;
            covclr_addr <= 7'd0;
        end else if (clearing) begin
            covclr_addr <= covclr_addr + 7'd1;
            clearing <= (covclr_addr != 7'd127);
            covclr_valid <= (covclr_addr != 7'd127);
        end
    end

    // COVERAGE READ
    reg [63:0] cov_data;
    wire       cov_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            cov_busy <= 1'b0;
            cov_addr <= 10'd0;
            covr_valid <= 8'd0;
            covr_addr <= 7'd0;
        end else begin
            covr_valid <= 8'd0;
            if (cov_write) begin
                cov_busy <= 1'b1;
                cov_addr <= link_wdata[9:0];
                covr_valid <= 8'd1 << link_wdata[9:7];
                covr_addr <= link_wdata[6:0];
            end else if (cov_arrived) begin
                cov_busy <= 1'b0;
            end
        end
    end

    tdu_clock_gate u_cov_gate (
        .clk         (clk),
        .enable      (cov_arrived || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (cov_clk)
    );

    always @(posedge cov_clk) begin
        if (!rst_n) begin
            cov_data <= 64'd0;
        end else begin
            cov_data <= slice_data;
        end
    end

    // STATISTICS CLEAR
    always @(posedge clk) begin
        if (!rst_n) begin
            stat_clear <= 1'b0;
        end else begin
            stat_clear <= start && link_access && link_we && (link_addr == REG_FETCH_MAX);
        end
    end

    // READ DATA
    reg [31:0] read_value;

    always @(*) begin
        case (link_addr)
            REG_CORE_STATUS: read_value = {23'd0, clearing, busy_q};
            REG_SEG_COUNT:   read_value = stat_segments;
            REG_LOST_COUNT:  read_value = stat_lost;
            REG_CUT_COUNT:   read_value = stat_cut;
            REG_DROP_BYTES:  read_value = stat_drop_bytes;
            REG_FILL_ERRORS: read_value = fill_errors;
            REG_BRANCHES:    read_value = stat_branches;
            REG_FETCH_MAX:   read_value = {26'd0, fetch_max};
            REG_COV_ADDR:    read_value = {22'd0, cov_addr};
            REG_COV_DATA_LO: read_value = cov_data[31:0];
            REG_COV_DATA_HI: read_value = cov_data[63:32];
            default:         read_value = 32'd0;
        endcase
    end

    wire rdata_clk;

    tdu_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        link_rdata <= (link_access && !link_we) ? read_value : 32'd0;
    end

endmodule
