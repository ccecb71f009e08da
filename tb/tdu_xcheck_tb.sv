// Four-state check that no control output of the top is unknown once both resets have acted.
`timescale 1ns/1ps
module tdu_xcheck_tb;

    // CLOCKS AND RESETS
    reg core_clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg cfg_rst_n = 1'b0;
    reg skip_core_reset;

    always #0.53335 core_clk = ~core_clk;
    always #5.0 cfg_clk = ~cfg_clk;

    // DESIGN
    wire         fill_arvalid;
    wire [31:0]  fill_araddr;
    wire [7:0]   fill_arlen;
    wire [2:0]   fill_arsize;
    wire [1:0]   fill_arburst;
    wire [3:0]   fill_arid;
    wire         fill_rready;
    wire         res_tvalid;
    wire [127:0] res_tdata;
    wire [15:0]  res_tkeep;
    wire         res_tlast;
    wire         cfg_ack;
    wire [31:0]  cfg_rdata;
    wire         cfg_err;
    wire [18:0]  scan_out;

    tdu dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .trc_valid    (1'b0),
        .trc_data     (128'd0),
        .fill_arvalid (fill_arvalid),
        .fill_arready (1'b1),
        .fill_araddr  (fill_araddr),
        .fill_arlen   (fill_arlen),
        .fill_arsize  (fill_arsize),
        .fill_arburst (fill_arburst),
        .fill_arid    (fill_arid),
        .fill_rvalid  (1'b0),
        .fill_rready  (fill_rready),
        .fill_rdata   (128'd0),
        .fill_rresp   (2'd0),
        .fill_rlast   (1'b0),
        .fill_rid     (4'd0),
        .res_tvalid   (res_tvalid),
        .res_tready   (1'b1),
        .res_tdata    (res_tdata),
        .res_tkeep    (res_tkeep),
        .res_tlast    (res_tlast),
        .cfg_clk      (cfg_clk),
        .cfg_rst_n    (cfg_rst_n),
        .cfg_req      (1'b0),
        .cfg_we       (1'b0),
        .cfg_addr     (10'd0),
        .cfg_wdata    (32'd0),
        .cfg_ack      (cfg_ack),
        .cfg_rdata    (cfg_rdata),
        .cfg_err      (cfg_err),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (19'd0),
        .scan_out     (scan_out)
    );

    // CHECK
    integer unknown_cycles = 0;
    integer checked_cycles = 0;
    reg checking = 1'b0;

    always @(posedge core_clk) begin
        if (checking) begin
            checked_cycles = checked_cycles + 1;
            if ($isunknown({fill_arvalid, fill_rready, res_tvalid, res_tlast, res_tkeep, cfg_ack, cfg_err})) begin
                if (unknown_cycles < 5)
                    $display("XCHECK %0t: unknown control output: arvalid %b rready %b tvalid %b tlast %b tkeep %h ack %b err %b",
                             $time, fill_arvalid, fill_rready, res_tvalid, res_tlast, res_tkeep, cfg_ack, cfg_err);
                unknown_cycles = unknown_cycles + 1;
            end
        end
    end

    // SEQUENCE
    // +skip_core_reset leaves the core reset high from the start: the check must then fail.
    initial begin
        skip_core_reset = $test$plusargs("skip_core_reset");
        core_rst_n = skip_core_reset;
        repeat (4) @(posedge cfg_clk);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        repeat (2) @(posedge cfg_clk);
        checking = 1'b1;
        repeat (600) @(posedge core_clk);
        $display("XCHECK %0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_cycles);
        if (unknown_cycles != 0)
            $error("XCHECK FAIL");
        else
            $display("XCHECK PASS");
        $finish;
    end

endmodule
