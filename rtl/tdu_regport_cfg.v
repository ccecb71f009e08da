// Register port, cfg_clk side: host handshake, configuration registers and the crossing request.
module tdu_regport_cfg (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [9:0]  cfg_addr,
    // No register has a writable field in bits 15:10.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,
    output reg         cfg_err,
    output reg         link_req,
    input  wire        link_ack_sync,
    input  wire        missing_sync,
    input  wire [31:0] link_rdata,
    output reg         link_access,
    output reg         link_we,
    output reg  [3:0]  link_addr,
    output reg  [9:0]  link_wdata,
    output reg         link_decode_en,
    output reg         link_cov_en,
    output reg  [15:0] link_cov_base
);

    localparam [31:0] DESIGN_ID = 32'h54440108;

    // INPUT REGISTERS
    reg        req_q;
    reg        we_q;
    reg [9:0]  addr_q;
    reg [25:0] wdata_q;                       // cfg_wdata bits 31:16 and 9:0

    always @(posedge clk) begin
        if (!rst_n) begin
            req_q <= 1'b0;
            we_q <= 1'b0;
            addr_q <= 10'd0;
        end else begin
            req_q <= cfg_req;
            we_q <= cfg_we;
            addr_q <= cfg_addr;
        end
    end

    always @(posedge clk) begin
        wdata_q <= {cfg_wdata[31:16], cfg_wdata[9:0]};
    end

    // CONFIGURATION REGISTERS
    reg        decode_en;
    reg        cov_en;
    reg [15:0] cov_base;
    reg        copy_pending;                  // the core's copy is older than these registers
    reg        copy_done;                     // a copy of the current values has completed

    // DECODE
    reg        host_link;                     // a core-side access is on the crossing
    wire       host_waiting = req_q && !cfg_ack && !host_link;
    wire       is_cfg = (addr_q[9:2] == 8'd0);
    wire       is_core = (addr_q[9:4] == 6'b000100) && (addr_q[3:0] <= 4'd11);
    wire       link_idle = !link_req && !link_ack_sync;
    wire       start_access = host_waiting && is_core && link_idle;
    wire       start_copy = link_idle && (copy_pending || missing_sync) && !(host_waiting && is_core);
    wire       start = start_access || start_copy;
    wire       finish = link_req && link_ack_sync;
    wire       local_access = host_waiting && !is_core;
    wire       config_write = local_access && is_cfg && we_q && ((addr_q[1:0] == 2'd1) || (addr_q[1:0] == 2'd2));

    reg [31:0] local_rdata;

    always @(*) begin
        case (addr_q[1:0])
            2'd0: local_rdata = DESIGN_ID;
            2'd1: local_rdata = {30'd0, cov_en, decode_en};
            2'd2: local_rdata = {cov_base, 16'd0};
            default: local_rdata = {30'd0, missing_sync, copy_done && !missing_sync};
        endcase
    end

    // HOST HANDSHAKE
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
            cfg_rdata <= 32'd0;
            cfg_err <= 1'b0;
        end else if (cfg_ack) begin
            if (!req_q) begin
                cfg_ack <= 1'b0;
            end
        end else if (finish && host_link) begin
            cfg_ack <= 1'b1;
            cfg_rdata <= link_rdata;
            cfg_err <= 1'b0;
        end else if (local_access) begin
            cfg_ack <= 1'b1;
            cfg_rdata <= (is_cfg && !we_q) ? local_rdata : 32'd0;
            cfg_err <= !is_cfg;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            decode_en <= 1'b0;
            cov_en <= 1'b0;
            cov_base <= 16'd0;
        end else if (config_write && (addr_q[1:0] == 2'd1)) begin
            decode_en <= wdata_q[0];
            cov_en <= wdata_q[1];
        end else if (config_write) begin
            cov_base <= wdata_q[25:10];
        end
    end

    // CROSSING REQUEST
    // A cfg reset raises copy_pending, so the defaults reach the core once the
    // crossing is idle again.
    always @(posedge clk) begin
        if (!rst_n) begin
            link_req <= 1'b0;
            host_link <= 1'b0;
            copy_pending <= 1'b1;
            copy_done <= 1'b0;
        end else begin
            if (start) begin
                link_req <= 1'b1;
                host_link <= start_access;
            end else if (finish) begin
                link_req <= 1'b0;
                host_link <= 1'b0;
            end

            if (config_write) begin
                copy_pending <= 1'b1;
                copy_done <= 1'b0;
            end else if (start) begin
                copy_pending <= 1'b0;
            end else if (finish && !copy_pending) begin
                copy_done <= 1'b1;
            end
        end
    end

    // CROSSING DATA
    // Loaded only as a request opens and left out of reset, so the core never
    // samples it while it changes.
    wire link_clk;

    tdu_clock_gate u_link_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (link_clk)
    );

    always @(posedge link_clk) begin
        link_access <= start_access;
        link_we <= we_q;
        link_addr <= addr_q[3:0];
        link_wdata <= wdata_q[9:0];
        link_decode_en <= decode_en;
        link_cov_en <= cov_en;
        link_cov_base <= cov_base;
    end

endmodule
