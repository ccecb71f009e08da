// AXI4 read master that fetches missing lines for the eight cache banks.
module tdu_fill_engine (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            core_in_reset,
    input  wire            scan_en,
    input  wire [7:0]      miss_valid,
    input  wire [8*27-1:0] miss_line,
    output reg  [7:0]      miss_ready,
    output reg  [7:0]      fill_valid,
    output reg             fill_beat,
    output reg             fill_err,
    output reg  [127:0]    fill_data,
    output reg             fill_arvalid,
    input  wire            fill_arready,
    output wire [31:0]     fill_araddr,
    output wire [7:0]      fill_arlen,
    output wire [2:0]      fill_arsize,
    output wire [1:0]      fill_arburst,
    output wire [3:0]      fill_arid,
    input  wire            fill_rvalid,
    output reg             fill_rready,
    input  wire [127:0]    fill_rdata,
    input  wire [1:0]      fill_rresp,
    input  wire            fill_rlast,
    // Bit 3 of the ID is always 0, because only eight banks issue reads.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]      fill_rid,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg             fill_error_pulse
);

    // Core-side state is cleared by either reset, the port slice only by both.
    wire core_clear = !rst_n || core_in_reset;

    // MISS SLOTS
    // A bank holds one miss until its fill ends, so one slot per bank is enough
    // and miss_ready stays high outside reset.
    reg  [7:0]  pending;
    wire [8*27-1:0] pending_lines;
    wire [7:0]  pending_clk;

    // PORT SLICE
    reg  [7:0]  outstanding;                  // burst issued, last beat not yet seen
    reg  [7:0]  discard;                      // burst issued before a core reset
    reg  [7:0]  beat0_bad;                    // beat 0 of the open burst failed
    reg  [7:0]  priority_mask;               // banks after the last grant
    reg  [2:0]  ar_bank;
    reg  [26:0] ar_line;
    wire        ar_clk;

    // R INPUT REGISTERS
    reg          r_seen;                      // fill_rvalid
    reg          r_open;                      // fill_rready in the same cycle
    reg  [1:0]   r_resp;
    reg          r_last;
    reg  [2:0]   r_bank;
    reg  [127:0] r_data;
    wire         r_valid = r_seen && r_open;
    wire         r_bad = (r_resp != 2'd0);

    // ISSUE SELECT
    // A read is issued only while no AR waits, so fill_arready reaches the
    // arvalid flop alone. Reads go out at most every other cycle, which is the
    // rate at which their two beats return.
    wire [7:0] candidates = pending & ~outstanding;
    wire       issue = !fill_arvalid && (candidates != 8'd0) && !core_in_reset;

    // Round robin by a mask of the banks after the last grant, so the line
    // select is a one-hot AND-OR and no adder sits before it.
    wire [7:0] after_last = candidates & priority_mask;
    wire [7:0] pick_from = (after_last != 8'd0) ? after_last : candidates;
    wire [7:0] grant_onehot = pick_from & ~(pick_from - 8'd1);
    reg  [2:0] grant;
    reg  [26:0] grant_line;
    integer     i;

    always @(*) begin
        grant = 3'd0;
        grant_line = 27'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (grant_onehot[i]) begin
                grant = i[2:0];
            end
            grant_line = grant_line | (pending_lines[27*i +: 27] & {27{grant_onehot[i]}});
        end
    end

    wire [7:0] issued = issue ? grant_onehot : 8'd0;

    // MISS INTAKE
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            tdu_clock_gate u_line_gate (
                .clk         (clk),
                .enable      (miss_valid[b]),
                .test_enable (scan_en),
                .gated_clk   (pending_clk[b])
            );

            reg [26:0] line;

            always @(posedge pending_clk[b]) begin
                line <= miss_line[27*b +: 27];
            end

            assign pending_lines[27*b +: 27] = line;
        end
    endgenerate

    always @(posedge clk) begin
        if (core_clear) begin
            pending <= 8'd0;
            miss_ready <= 8'd0;
        end else begin
            pending <= (pending | miss_valid) & ~issued;
            miss_ready <= 8'hFF;
        end
    end

    // AR CHANNEL
    tdu_clock_gate u_ar_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (ar_clk)
    );

    always @(posedge ar_clk) begin
        ar_line <= grant_line;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_arvalid <= 1'b0;
            priority_mask <= 8'hFF;
            ar_bank <= 3'd0;
        end else if (issue) begin
            fill_arvalid <= 1'b1;
            ar_bank <= grant;
            priority_mask <= ~(grant_onehot | (grant_onehot - 8'd1));
        end else if (fill_arready) begin
            fill_arvalid <= 1'b0;
        end
    end

    assign fill_araddr = {ar_line, 5'd0};
    assign fill_arlen = 8'd1;
    assign fill_arsize = 3'd4;
    assign fill_arburst = 2'd1;
    assign fill_arid = {1'b0, ar_bank};

    // R INPUT STAGE
    // Every R pin lands on a flop with no logic in front of it. The beat was
    // accepted if rvalid was high while the registered rready was, so the beat
    // of the cycle in which rready falls is still taken and tracked.
    always @(posedge clk) begin
        r_seen <= fill_rvalid;
        r_data <= fill_rdata;
        r_resp <= fill_rresp;
        r_last <= fill_rlast;
        r_bank <= fill_rid[2:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            r_open <= 1'b0;
            fill_rready <= 1'b0;
        end else begin
            r_open <= fill_rready;
            fill_rready <= !core_in_reset;
        end
    end

    // BURST TRACKING
    // A burst counts as outstanding from the cycle its AR is loaded, so a core
    // reset marks an AR still waiting for arready as one to discard.
    wire [7:0] ended = (r_valid && r_last) ? (8'd1 << r_bank) : 8'd0;
    wire       burst_bad = r_bad || (r_last && beat0_bad[r_bank]);
    wire       deliver = r_valid && !discard[r_bank] && !core_in_reset;

    always @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= 8'd0;
            discard <= 8'd0;
            beat0_bad <= 8'd0;
        end else begin
            outstanding <= (outstanding | issued) & ~ended;
            discard <= (discard | (core_in_reset ? outstanding : 8'd0)) & ~ended;
            if (r_valid) begin
                beat0_bad[r_bank] <= r_bad && !r_last;
            end
        end
    end

    // FILL OUTPUT REGISTERS
    wire fill_clk;

    tdu_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (r_valid),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
    );

    always @(posedge fill_clk) begin
        fill_data <= r_data;
        fill_beat <= r_last;
        fill_err <= burst_bad;
    end

    always @(posedge clk) begin
        if (core_clear) begin
            fill_valid <= 8'd0;
            fill_error_pulse <= 1'b0;
        end else begin
            fill_valid <= deliver ? (8'd1 << r_bank) : 8'd0;
            fill_error_pulse <= deliver && r_last && burst_bad;
        end
    end

endmodule
