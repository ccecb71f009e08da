// Unit test of the fill engine against eight bank models and an AXI read slave.
`timescale 1ns / 1ps

module tb_fill_engine;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg          rst_n;
    reg          core_in_reset;
    reg  [7:0]   miss_valid;
    reg  [215:0] miss_line;
    wire [7:0]   miss_ready;
    wire [7:0]   fill_valid;
    wire         fill_beat;
    wire         fill_err;
    wire [127:0] fill_data;
    wire         fill_arvalid;
    reg          fill_arready;
    wire [31:0]  fill_araddr;
    wire [7:0]   fill_arlen;
    wire [2:0]   fill_arsize;
    wire [1:0]   fill_arburst;
    wire [3:0]   fill_arid;
    reg          fill_rvalid;
    wire         fill_rready;
    reg  [127:0] fill_rdata;
    reg  [1:0]   fill_rresp;
    reg          fill_rlast;
    reg  [3:0]   fill_rid;
    wire         fill_error_pulse;

    tdu_fill_engine dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .core_in_reset    (core_in_reset),
        .scan_en          (1'b0),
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

    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR %0t: %s", $time, message);
    endtask

    // MEMORY CONTENTS AND ERROR PATTERN
    function automatic [127:0] line_beat(input [26:0] line, input integer beat);
        line_beat = {line, 5'd0, 32'hA5A50000 | beat, line ^ 27'h5555555, 5'd1, 32'h1234567 + {5'd0, line} + beat};
    endfunction

    // Lines whose low bits match fail on beat 0 only or on beat 1 only.
    function automatic bit bad_beat(input [26:0] line, input integer beat);
        bad_beat = (beat == 0) ? (line[6:3] == 4'd5) : (line[6:3] == 4'd9);
    endfunction

    // AXI SLAVE
    // Per ID: burst accepted, beats sent, line, and whether the burst was issued before a core reset.
    bit        burst_open [0:7];
    integer    burst_sent [0:7];
    reg [26:0] burst_line [0:7];
    bit        burst_stale [0:7];
    integer    ar_count = 0;
    integer    stale_beats = 0;
    reg [2:0]  stale_ar_id = 0;
    bit        stale_ar_pending = 0;
    integer    falling_beats = 0;
    integer    falling_last_beats = 0;
    integer    arready_percent = 60;
    integer    rvalid_percent = 60;
    bit        hold_r = 0;
    bit        hold_last = 0;
    bit        hold_ar = 0;

    reg        prev_arvalid = 0;
    reg        prev_arready = 0;
    reg [31:0] prev_araddr;
    reg [3:0]  prev_arid;
    reg        prev_rvalid = 0;
    reg        prev_rready = 0;
    reg [3:0]  prev_rid;
    reg        prev_rlast;

    // BANK MODELS
    bit        bank_waiting [0:7];
    reg [26:0] bank_line [0:7];
    integer    bank_beat [0:7];
    bit        bank_bad [0:7];
    integer    bank_delay [0:7];
    reg [7:0]  ready_seen = 0;
    integer    fills_done = 0;
    integer    error_fills = 0;
    integer    error_pulses = 0;
    bit        banks_quiet = 0;
    integer    cycle = 0;
    bit        prev_in_reset = 0;

    task automatic reset_slave;
        integer id;
        for (id = 0; id < 8; id = id + 1) begin
            burst_open[id] = 0;
            burst_sent[id] = 0;
            burst_stale[id] = 0;
        end
    endtask

    task automatic reset_banks;
        integer bank;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            bank_waiting[bank] = 0;
            bank_beat[bank] = 0;
            bank_delay[bank] = $urandom_range(0, 6);
        end
    endtask

    always @(negedge clk) begin
        integer id;
        integer bank;
        integer pick;
        integer tries;
        reg [26:0] line;
        cycle = cycle + 1;

        // AR handshake at the last rising edge
        if (prev_arvalid && prev_arready) begin
            id = {28'd0, prev_arid};
            ar_count = ar_count + 1;
            if (prev_arid[3])
                fail("arid bit 3 set");
            if (burst_open[id[2:0]])
                fail($sformatf("second read outstanding on id %0d", id));
            if (prev_araddr[4:0] != 0)
                fail("araddr not line aligned");
            burst_open[id[2:0]] = 1;
            burst_sent[id[2:0]] = 0;
            burst_line[id[2:0]] = prev_araddr[31:5];
            burst_stale[id[2:0]] = core_in_reset || (id[2:0] == stale_ar_id && stale_ar_pending);
            if (id[2:0] == stale_ar_id)
                stale_ar_pending = 0;
        end

        // AR stability while waiting
        if (prev_arvalid && !prev_arready) begin
            if (!fill_arvalid)
                fail("arvalid dropped before arready");
            else if (fill_araddr != prev_araddr || fill_arid != prev_arid)
                fail("AR changed before arready");
        end
        if (fill_arvalid && (fill_arlen != 8'd1 || fill_arsize != 3'd4 || fill_arburst != 2'd1))
            fail("AR burst shape");

        // Every beat taken at the pins lands in the input register, and no other
        if (dut.r_valid !== (prev_rvalid && prev_rready))
            fail($sformatf("R input register valid %0d for a pin handshake of %0d", dut.r_valid, prev_rvalid && prev_rready));

        // R handshake at the last rising edge
        if (prev_rvalid && prev_rready) begin
            id = {28'd0, prev_rid};
            burst_sent[id] = burst_sent[id] + 1;
            if (burst_stale[id])
                stale_beats = stale_beats + 1;
            if (prev_rlast)
                burst_open[id] = 0;
        end

        // rready is low through a core reset, after its first cycle
        if (core_in_reset && dut.fill_rready && cycle > 2 && prev_in_reset)
            fail("rready high during core reset");
        prev_in_reset = core_in_reset;

        prev_arvalid = fill_arvalid;
        prev_araddr = fill_araddr;
        prev_arid = fill_arid;
        if (hold_ar)
            fill_arready = 0;
        else
            fill_arready = ($urandom_range(0, 99) < arready_percent);
        prev_arready = fill_arready;

        // Next R beat from a random open burst, so IDs interleave
        fill_rvalid = 0;
        if (!hold_r && (!prev_rvalid || prev_rready) && $urandom_range(0, 99) < rvalid_percent) begin
            pick = $urandom_range(0, 7);
            for (tries = 0; tries < 8; tries = tries + 1) begin
                id = (pick + tries) % 8;
                if (!fill_rvalid && burst_open[id] && !(hold_last && burst_sent[id] == 1)) begin
                    fill_rvalid = 1;
                    fill_rid = id[3:0];
                    fill_rlast = (burst_sent[id] == 1);
                    fill_rdata = line_beat(burst_line[id], burst_sent[id]);
                    fill_rresp = bad_beat(burst_line[id], burst_sent[id]) ? 2'd2 : 2'd0;
                end
            end
        end else if (prev_rvalid && !prev_rready) begin
            fill_rvalid = 1;
        end
        prev_rvalid = fill_rvalid;
        prev_rready = fill_rready;
        prev_rid = fill_rid;
        prev_rlast = fill_rlast;

        // Bank side: fill beats
        if (fill_error_pulse)
            error_pulses = error_pulses + 1;
        if (fill_valid != 0) begin
            if ($countones(fill_valid) != 1)
                fail("fill_valid not one-hot");
            for (bank = 0; bank < 8; bank = bank + 1) begin
                if (fill_valid[bank]) begin
                    if (!bank_waiting[bank]) begin
                        fail($sformatf("fill beat for bank %0d without a miss", bank));
                    end else begin
                        if (fill_beat != bank_beat[bank][0])
                            fail($sformatf("bank %0d beat %0d expected %0d", bank, fill_beat, bank_beat[bank]));
                        if (fill_data != line_beat(bank_line[bank], bank_beat[bank]))
                            fail($sformatf("bank %0d data of another line", bank));
                        if (bank_beat[bank] == 1) begin
                            if (fill_err != bank_bad[bank])
                                fail($sformatf("bank %0d fill_err %0d on beat 1, expected %0d", bank, fill_err, bank_bad[bank]));
                            if (bank_bad[bank])
                                error_fills = error_fills + 1;
                            bank_waiting[bank] = 0;
                            bank_delay[bank] = $urandom_range(0, 6);
                            fills_done = fills_done + 1;
                        end
                        bank_beat[bank] = bank_beat[bank] + 1;
                    end
                end
            end
        end

        // Bank side: new misses, only while the registered ready is high
        miss_valid = 0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            if (core_in_reset || !rst_n) begin
                bank_waiting[bank] = 0;
            end else if (!bank_waiting[bank] && ready_seen[bank] && !banks_quiet) begin
                if (bank_delay[bank] > 0) begin
                    bank_delay[bank] = bank_delay[bank] - 1;
                end else begin
                    line = {$urandom} % (1 << 27);
                    line[2:0] = bank[2:0];
                    miss_valid[bank] = 1;
                    miss_line[27*bank +: 27] = line;
                    bank_waiting[bank] = 1;
                    bank_line[bank] = line;
                    bank_beat[bank] = 0;
                    bank_bad[bank] = bad_beat(line, 0) || bad_beat(line, 1);
                end
            end
        end
        ready_seen = miss_ready;
    end

    // Count and check: bursts issued before the reset never reach a bank
    function automatic integer open_bursts;
        integer id;
        open_bursts = 0;
        for (id = 0; id < 8; id = id + 1)
            if (burst_open[id])
                open_bursts = open_bursts + 1;
    endfunction

    function automatic integer half_bursts;
        integer id;
        half_bursts = 0;
        for (id = 0; id < 8; id = id + 1)
            if (burst_open[id] && burst_sent[id] == 1)
                half_bursts = half_bursts + 1;
    endfunction

    initial begin
        integer wait_cycles;
        integer ar_before;
        integer stale_id;
        reg [31:0] stuck_addr;

        reset_slave();
        reset_banks();
        rst_n = 0;
        core_in_reset = 1;
        miss_valid = 0;
        miss_line = 0;
        fill_arready = 0;
        fill_rvalid = 0;
        fill_rdata = 0;
        fill_rresp = 0;
        fill_rlast = 0;
        fill_rid = 0;
        repeat (6) @(negedge clk);
        rst_n = 1;
        core_in_reset = 0;

        // Interleaved traffic with beat errors
        wait (fills_done >= 400);
        $display("traffic: %0d fills, %0d failed, %0d ARs", fills_done, error_fills, ar_count);
        if (error_fills == 0)
            fail("no failed burst seen");

        // Core reset with bursts open, some with beat 0 delivered, and an AR waiting for arready
        hold_last = 1;
        wait (half_bursts() >= 2 && open_bursts() >= 3);
        hold_r = 1;
        @(negedge clk);
        hold_ar = 1;
        wait_cycles = 0;
        while (!fill_arvalid && wait_cycles < 200) begin
            @(negedge clk);
            wait_cycles = wait_cycles + 1;
        end
        repeat (4) @(negedge clk);
        if (!fill_arvalid)
            fail("no AR waiting when the core reset starts");
        stuck_addr = fill_araddr;
        stale_ar_id = fill_arid[2:0];
        stale_ar_pending = 1;
        ar_before = ar_count;
        core_in_reset = 1;
        banks_quiet = 1;
        for (stale_id = 0; stale_id < 8; stale_id = stale_id + 1)
            if (burst_open[stale_id])
                burst_stale[stale_id] = 1;
        repeat (4) @(negedge clk);
        if (!fill_arvalid || fill_araddr != stuck_addr)
            fail("AR withdrawn during core reset");
        hold_ar = 0;
        repeat (4) @(negedge clk);
        if (ar_count != ar_before + 1)
            fail($sformatf("%0d ARs during core reset, expected 1", ar_count - ar_before));
        if (fill_arvalid)
            fail("new AR issued during core reset");
        core_in_reset = 0;
        banks_quiet = 0;
        $display("core reset: %0d bursts open at release, %0d after beat 0", open_bursts(), half_bursts());

        // Old beats are drained and dropped while the banks ask again
        repeat (20) @(negedge clk);
        hold_r = 0;
        hold_last = 0;
        wait (open_bursts() == 0);
        wait (fills_done >= 700);

        // Core resets that start while beats stream: the beat taken in the cycle
        // rready falls must still be tracked, and later beats wait at the slave
        rvalid_percent = 100;
        repeat (8) begin
            @(negedge clk);
            #0.1;
            while (!(fill_rvalid && fill_rready)) begin
                @(negedge clk);
                #0.1;
            end
            falling_beats = falling_beats + 1;
            if (fill_rlast)
                falling_last_beats = falling_last_beats + 1;
            core_in_reset = 1;
            for (stale_id = 0; stale_id < 8; stale_id = stale_id + 1)
                if (burst_open[stale_id])
                    burst_stale[stale_id] = 1;
            @(posedge clk);
            #0.1;
            if (!dut.r_valid)
                fail("beat taken as rready falls was not captured");
            repeat (2) @(negedge clk);
            if (fill_rready)
                fail("rready still high in a core reset");
            repeat ($urandom_range(2, 8)) @(negedge clk);
            core_in_reset = 0;
            repeat ($urandom_range(20, 60)) @(negedge clk);
        end
        rvalid_percent = 60;
        $display("resets while streaming: %0d, the falling beat a last beat in %0d", falling_beats, falling_last_beats);
        if (falling_last_beats == 0 || falling_last_beats == falling_beats)
            fail("falling beats did not cover both beats of a burst");
        wait (fills_done >= 900);

        // Drain
        banks_quiet = 1;
        repeat (200) @(negedge clk);
        if (open_bursts() != 0)
            fail("bursts left open");
        if (error_pulses != error_fills)
            fail($sformatf("%0d error pulses for %0d failed fills", error_pulses, error_fills));
        if (stale_beats < 4)
            fail($sformatf("only %0d beats of bursts issued before the core reset", stale_beats));
        $display("total: %0d fills, %0d failed, %0d error pulses, %0d ARs", fills_done, error_fills, error_pulses, ar_count);

        if (errors == 0)
            $display("PASS tb_fill_engine");
        else
            $display("FAIL tb_fill_engine: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL tb_fill_engine: timeout");
        $finish;
    end

endmodule
