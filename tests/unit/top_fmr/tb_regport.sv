// Unit test of the register port on two asynchronous clocks.
`timescale 1ns / 1ps

module tb_regport;

    // The core clock can be slowed with +core_half=<ns> to stress the handshake.
    reg  core_clk = 1'b0;
    reg  cfg_clk = 1'b0;
    real core_half = 0.533;

    initial begin
        if ($value$plusargs("core_half=%f", core_half))
            $display("core_clk half period %0.3f ns", core_half);
    end

    always #(core_half) core_clk = ~core_clk;
    always #4.87 cfg_clk = ~cfg_clk;

    reg          cfg_rst_n;
    reg          core_rst_n;
    reg          cfg_req;
    reg          cfg_we;
    reg  [9:0]   cfg_addr;
    reg  [31:0]  cfg_wdata;
    wire         cfg_ack;
    wire [31:0]  cfg_rdata;
    wire         cfg_err;
    wire         cfg_decode_en;
    wire         cfg_cov_en;
    wire [15:0]  cfg_cov_base;
    wire         cfg_ready;
    reg  [7:0]   tile_busy;
    reg  [31:0]  stat_segments;
    reg  [31:0]  stat_lost;
    reg  [31:0]  stat_cut;
    reg  [31:0]  stat_drop_bytes;
    reg          fill_error_pulse;
    reg  [31:0]  stat_branches;
    reg  [47:0]  stat_fetch_max;
    wire         stat_clear;
    wire         covclr_valid;
    wire [6:0]   covclr_addr;
    wire [7:0]   covr_valid;
    wire [6:0]   covr_addr;
    reg  [7:0]   covr_data_valid;
    reg  [511:0] covr_data;

    tdu_regport dut (
        .cfg_clk          (cfg_clk),
        .cfg_rst_n        (cfg_rst_n),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (1'b0),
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

    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR %0t: %s", $time, message);
    endtask

    task automatic expect_equal(input string what, input [31:0] got, input [31:0] want);
        if (got !== want)
            fail($sformatf("%s: got %h, expected %h", what, got, want));
    endtask

    localparam [9:0] ID          = 10'h000;
    localparam [9:0] CTRL        = 10'h001;
    localparam [9:0] COV_BASE    = 10'h002;
    localparam [9:0] CFG_STATUS  = 10'h003;
    localparam [9:0] CORE_STATUS = 10'h040;
    localparam [9:0] SEG_COUNT   = 10'h041;
    localparam [9:0] LOST_COUNT  = 10'h042;
    localparam [9:0] CUT_COUNT   = 10'h043;
    localparam [9:0] DROP_BYTES  = 10'h044;
    localparam [9:0] FILL_ERRORS = 10'h045;
    localparam [9:0] BRANCHES    = 10'h046;
    localparam [9:0] FETCH_MAX   = 10'h047;
    localparam [9:0] COV_CLEAR   = 10'h048;
    localparam [9:0] COV_ADDR    = 10'h049;
    localparam [9:0] COV_DATA_LO = 10'h04A;
    localparam [9:0] COV_DATA_HI = 10'h04B;

    // CORE-SIDE MODELS
    integer    error_pulses = 0;
    integer    stat_clears = 0;
    integer    clear_cycles = 0;
    integer    clear_next = 0;
    integer    cov_reads = 0;
    reg [6:0]  read_addr [0:7];
    integer    read_delay [0:7];
    bit        pulse_errors = 0;
    integer    answer_delay = 4;

    function automatic [63:0] coverage_word(input integer slice, input [6:0] word);
        coverage_word = {8'hC0 | slice[7:0], 17'd0, word, 32'h600D0000 | {slice[7:0], 1'b0, word}};
    endfunction

    always @(posedge core_clk) begin
        integer s;
        if (!core_rst_n) begin
            clear_next <= 0;
            for (s = 0; s < 8; s = s + 1)
                read_delay[s] = 0;
            covr_data_valid <= 0;
        end else begin
            // coverage clear sweeps words 0 to 127 once
            if (covclr_valid) begin
                if (covclr_addr != clear_next[6:0])
                    fail($sformatf("clear address %0d, expected %0d", covclr_addr, clear_next));
                clear_next <= clear_next + 1;
                clear_cycles = clear_cycles + 1;
            end
            // coverage read answers some cycles after the request
            if (covr_valid != 0 && $countones(covr_valid) != 1)
                fail("covr_valid not one-hot");
            covr_data_valid <= 0;
            for (s = 0; s < 8; s = s + 1) begin
                if (covr_valid[s]) begin
                    read_delay[s] = answer_delay;
                    read_addr[s] = covr_addr;
                    cov_reads = cov_reads + 1;
                end else if (read_delay[s] > 0) begin
                    read_delay[s] = read_delay[s] - 1;
                    if (read_delay[s] == 0) begin
                        covr_data_valid[s] <= 1;
                        covr_data[64*s +: 64] <= coverage_word(s, read_addr[s]);
                    end
                end
            end
            // fetch maxima clear a few cycles after stat_clear
            if (stat_clear) begin
                stat_clears = stat_clears + 1;
                stat_fetch_max <= 0;
            end
            fill_error_pulse <= pulse_errors && ($urandom_range(0, 3) == 0);
            if (fill_error_pulse)
                error_pulses = error_pulses + 1;
        end
    end

    // HOST HANDSHAKE MONITOR
    reg        prev_ack = 0;
    reg [31:0] prev_rdata;
    reg        prev_err;

    reg        prev_req = 0;

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n && cfg_ack)
            fail("cfg_ack high during cfg reset");
        if (prev_ack && cfg_ack && (cfg_rdata !== prev_rdata || cfg_err !== prev_err))
            fail("rdata or err changed while ack high");
        if (!prev_ack && cfg_ack && !prev_req)
            fail("ack rose without a request");
        prev_req = cfg_req;
        prev_ack = cfg_ack;
        prev_rdata = cfg_rdata;
        prev_err = cfg_err;
    end

    // HOST ACCESS
    // Four-phase: raise req, wait for ack, drop req, wait for ack to fall.
    task automatic access(input bit write, input [9:0] address, input [31:0] data,
                          output [31:0] rdata, output bit err, output integer cycles);
        integer waited;
        @(negedge cfg_clk);
        cfg_req = 1;
        cfg_we = write;
        cfg_addr = address;
        cfg_wdata = data;
        waited = 0;
        while (!cfg_ack && waited < 2000) begin
            @(negedge cfg_clk);
            waited = waited + 1;
        end
        cycles = waited;
        if (!cfg_ack)
            fail($sformatf("no ack for address %h", address));
        rdata = cfg_rdata;
        err = cfg_err;
        cfg_req = 0;
        cfg_we = $urandom;
        cfg_wdata = $urandom;
        waited = 0;
        while (cfg_ack && waited < 100) begin
            @(negedge cfg_clk);
            waited = waited + 1;
        end
        if (cfg_ack)
            fail("ack did not fall");
    endtask

    task automatic read_check(input [9:0] address, input [31:0] want);
        reg [31:0] rdata;
        bit        err;
        integer    cycles;
        access(0, address, 0, rdata, err, cycles);
        expect_equal($sformatf("read %h", address), rdata, want);
        if (err)
            fail($sformatf("error on read %h", address));
    endtask

    task automatic write_check(input [9:0] address, input [31:0] data);
        reg [31:0] rdata;
        bit        err;
        integer    cycles;
        access(1, address, data, rdata, err, cycles);
        if (err)
            fail($sformatf("error on write %h", address));
    endtask

    task automatic unmapped_check(input bit write, input [9:0] address);
        reg [31:0] rdata;
        bit        err;
        integer    cycles;
        access(write, address, 32'hFFFFFFFF, rdata, err, cycles);
        if (!err || rdata != 0)
            fail($sformatf("address %h: err %0d rdata %h", address, err, rdata));
    endtask

    task automatic wait_copy(input string what);
        integer waited;
        waited = 0;
        while (!cfg_ready && waited < 3000) begin
            @(posedge core_clk);
            waited = waited + 1;
        end
        if (!cfg_ready)
            fail($sformatf("%s: configuration never copied", what));
    endtask

    task automatic core_reset(input integer cycles);
        @(posedge core_clk);
        #0.1 core_rst_n = 0;
        repeat (cycles) @(posedge core_clk);
        #0.1 core_rst_n = 1;
    endtask

    initial begin
        reg [31:0] rdata;
        bit        err;
        integer    tile;
        integer    cycles;
        integer    i;
        integer    clears_before;

        cfg_rst_n = 0;
        core_rst_n = 0;
        cfg_req = 0;
        cfg_we = 0;
        cfg_addr = 0;
        cfg_wdata = 0;
        tile_busy = 8'h00;
        stat_segments = 32'h11111111;
        stat_lost = 32'h22222222;
        stat_cut = 32'h33333333;
        stat_drop_bytes = 32'h44444444;
        stat_branches = 32'h55555555;
        stat_fetch_max = {6'd3, 6'd9, 6'd41, 6'd2, 6'd0, 6'd17, 6'd40, 6'd5};
        fill_error_pulse = 0;
        covr_data_valid = 0;
        covr_data = 0;
        repeat (6) @(posedge cfg_clk);
        #0.2 cfg_rst_n = 1;
        core_rst_n = 1;

        // Power-up copy
        wait_copy("power-up");
        if (cfg_decode_en || cfg_cov_en || cfg_cov_base != 0)
            fail("core configuration not at defaults");
        repeat (10) @(posedge cfg_clk);
        read_check(CFG_STATUS, 32'd1);

        // Configuration registers
        read_check(ID, 32'h54440108);
        write_check(ID, 32'h0);
        read_check(ID, 32'h54440108);
        write_check(CTRL, 32'hFFFFFFFF);
        read_check(CTRL, 32'd3);
        write_check(CTRL, 32'd1);
        write_check(COV_BASE, 32'hABCD1234);
        read_check(COV_BASE, 32'hABCD0000);
        write_check(CFG_STATUS, 32'h0);
        repeat (10) @(posedge cfg_clk);
        read_check(CFG_STATUS, 32'd1);
        if (!cfg_decode_en || cfg_cov_en || cfg_cov_base != 16'hABCD)
            fail("copy after CTRL and COV_BASE writes");
        write_check(CTRL, 32'd3);

        // Core-side registers
        tile_busy = 8'hA5;
        read_check(CORE_STATUS, 32'h000000A5);
        read_check(SEG_COUNT, 32'h11111111);
        read_check(LOST_COUNT, 32'h22222222);
        read_check(CUT_COUNT, 32'h33333333);
        read_check(DROP_BYTES, 32'h44444444);
        read_check(BRANCHES, 32'h55555555);
        write_check(SEG_COUNT, 32'h0);
        read_check(SEG_COUNT, 32'h11111111);
        read_check(FILL_ERRORS, 32'd0);
        pulse_errors = 1;
        repeat (300) @(posedge core_clk);
        pulse_errors = 0;
        repeat (4) @(posedge core_clk);
        if (error_pulses == 0)
            fail("no fill error pulses driven");
        read_check(FILL_ERRORS, error_pulses);
        read_check(FETCH_MAX, 32'd41);
        clears_before = stat_clears;
        write_check(FETCH_MAX, 32'd0);
        if (stat_clears != clears_before + 1)
            fail("FETCH_MAX write gave no stat_clear pulse");
        read_check(FETCH_MAX, 32'd0);
        stat_fetch_max = {6'd3, 6'd9, 6'd12, 6'd2, 6'd0, 6'd17, 6'd63, 6'd5};
        repeat (4) @(posedge core_clk);
        read_check(FETCH_MAX, 32'd63);

        // The largest value from each tile in turn, through every branch of the tree
        for (tile = 0; tile < 8; tile = tile + 1) begin
            stat_fetch_max = {8{6'd7}};
            stat_fetch_max[6*tile +: 6] = 6'd20 + tile[5:0];
            repeat (4) @(posedge core_clk);
            read_check(FETCH_MAX, 32'd20 + tile);
        end

        // Coverage clear: 128 cycles, status bit 8 while it runs
        write_check(COV_CLEAR, 32'd1);
        read_check(CORE_STATUS, 32'h000001A5);
        repeat (200) @(posedge core_clk);
        if (clear_cycles != 128)
            fail($sformatf("clear ran %0d cycles", clear_cycles));
        read_check(CORE_STATUS, 32'h000000A5);
        read_check(COV_CLEAR, 32'd0);
        write_check(COV_CLEAR, 32'd0);
        repeat (200) @(posedge core_clk);
        if (clear_cycles != 128)
            fail("COV_CLEAR write of 0 started a clear");

        // Coverage read: the data is in place when the write is acknowledged
        read_check(COV_ADDR, 32'd0);
        write_check(COV_ADDR, {22'd0, 3'd5, 7'h33});
        if (cov_reads != 1)
            fail("COV_ADDR write gave no coverage read");
        read_check(COV_ADDR, {22'd0, 3'd5, 7'h33});
        read_check(COV_DATA_LO, coverage_word(5, 7'h33) & 64'hFFFFFFFF);
        read_check(COV_DATA_HI, coverage_word(5, 7'h33) >> 32);
        write_check(COV_ADDR, {22'd0, 3'd0, 7'h7F});
        read_check(COV_DATA_LO, coverage_word(0, 7'h7F) & 64'hFFFFFFFF);
        read_check(COV_DATA_HI, coverage_word(0, 7'h7F) >> 32);
        answer_delay = 300;
        write_check(COV_ADDR, {22'd0, 3'd7, 7'h01});
        read_check(COV_DATA_LO, coverage_word(7, 7'h01) & 64'hFFFFFFFF);
        answer_delay = 4;

        // Unmapped addresses
        unmapped_check(0, 10'h004);
        unmapped_check(0, 10'h03F);
        unmapped_check(0, 10'h04C);
        unmapped_check(0, 10'h3FF);
        unmapped_check(1, 10'h005);
        unmapped_check(1, 10'h104);
        read_check(CTRL, 32'd3);
        read_check(COV_BASE, 32'hABCD0000);

        // Core reset alone in the middle of a core-side read, before and after the core answers
        $display("core reset mid-access");
        for (i = 0; i < 2; i = i + 1) begin
            fork
                begin
                    access(0, SEG_COUNT, 0, rdata, err, cycles);
                end
                begin
                    if (i == 0)
                        @(posedge dut.link_req);
                    else
                        @(posedge dut.link_ack);
                    core_reset(6);
                end
            join
            expect_equal("SEG_COUNT read across a core reset", rdata, 32'h11111111);
            wait_copy("core reset mid-access");
            if (!cfg_decode_en || !cfg_cov_en || cfg_cov_base != 16'hABCD)
                fail("configuration not restored after core reset");
        end
        read_check(FILL_ERRORS, 32'd0);
        read_check(COV_ADDR, 32'd0);

        // Short core resets placed at several points between cfg_clk edges
        for (i = 0; i < 10; i = i + 1) begin
            @(posedge cfg_clk);
            repeat (i) @(posedge core_clk);
            core_reset(4);
            wait_copy("four-cycle core reset");
            if (!cfg_decode_en || cfg_cov_base != 16'hABCD)
                fail("four-cycle core reset: configuration not copied");
        end

        // Core-side access in the first cycle after a core reset
        fork
            begin
                core_reset(5);
            end
            begin
                @(negedge core_rst_n);
                @(posedge core_rst_n);
                access(0, CUT_COUNT, 0, rdata, err, cycles);
                expect_equal("read right after core reset", rdata, 32'h33333333);
            end
        join
        if (!cfg_ready)
            fail("core access served before the copy");

        // Cfg reset alone: defaults reach the core; a request held through it is served
        $display("cfg reset alone");
        @(negedge cfg_clk);
        cfg_rst_n = 0;
        cfg_req = 1;
        cfg_we = 0;
        cfg_addr = CTRL;
        repeat (5) @(negedge cfg_clk);
        if (cfg_ack)
            fail("ack during cfg reset");
        cfg_rst_n = 1;
        cycles = 0;
        while (!cfg_ack && cycles < 50) begin
            @(negedge cfg_clk);
            cycles = cycles + 1;
        end
        if (!cfg_ack)
            fail("request held through cfg reset not served");
        expect_equal("CTRL after cfg reset", cfg_rdata, 32'd0);
        cfg_req = 0;
        while (cfg_ack)
            @(negedge cfg_clk);
        repeat (20) @(posedge cfg_clk);
        if (cfg_decode_en || cfg_cov_en || cfg_cov_base != 0)
            fail("defaults not copied after cfg reset");
        read_check(COV_BASE, 32'd0);
        read_check(CFG_STATUS, 32'd1);

        // Core-side access raised in the first cfg cycle after a cfg reset
        write_check(CTRL, 32'd2);
        @(negedge cfg_clk);
        cfg_rst_n = 0;
        repeat (4) @(negedge cfg_clk);
        cfg_rst_n = 1;
        cfg_req = 1;
        cfg_we = 0;
        cfg_addr = LOST_COUNT;
        cycles = 0;
        while (!cfg_ack && cycles < 200) begin
            @(negedge cfg_clk);
            cycles = cycles + 1;
        end
        expect_equal("LOST_COUNT right after cfg reset", cfg_rdata, 32'h22222222);
        cfg_req = 0;
        while (cfg_ack)
            @(negedge cfg_clk);
        if (cfg_cov_en)
            fail("CTRL default not copied after the second cfg reset");

        // Cfg reset in the middle of a core-side access
        fork
            begin
                @(negedge cfg_clk);
                cfg_req = 1;
                cfg_we = 0;
                cfg_addr = DROP_BYTES;
                repeat (2) @(negedge cfg_clk);
                cfg_rst_n = 0;
                repeat (4) @(negedge cfg_clk);
                cfg_rst_n = 1;
                cycles = 0;
                while (!cfg_ack && cycles < 200) begin
                    @(negedge cfg_clk);
                    cycles = cycles + 1;
                end
                expect_equal("DROP_BYTES across a cfg reset", cfg_rdata, 32'h44444444);
                cfg_req = 0;
                while (cfg_ack)
                    @(negedge cfg_clk);
            end
        join
        read_check(CFG_STATUS, 32'd1);

        // Both resets together, then a burst of accesses
        @(negedge cfg_clk);
        cfg_rst_n = 0;
        core_rst_n = 0;
        repeat (5) @(negedge cfg_clk);
        cfg_rst_n = 1;
        core_rst_n = 1;
        write_check(CTRL, 32'd3);
        read_check(SEG_COUNT, 32'h11111111);
        if (!cfg_decode_en || !cfg_cov_en)
            fail("CTRL not copied after both resets");

        if (errors == 0)
            $display("PASS tb_regport");
        else
            $display("FAIL tb_regport: %0d errors", errors);
        $finish;
    end

    initial begin
        #400000;
        $display("FAIL tb_regport: timeout");
        $finish;
    end

endmodule
