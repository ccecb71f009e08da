// Unit test of the result buffer: order, full and empty, and the drain under rec_ready.
module tb_result_buffer;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        rec_wvalid = 1'b0;
    logic [63:0] rec_wdata = '0;
    logic        rec_wready;
    logic        rec_valid;
    logic [63:0] rec_data;
    logic        rec_ready = 1'b0;
    logic        buffer_busy;

    always #1 clk = ~clk;

    tdu_result_buffer dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .rec_wvalid  (rec_wvalid),
        .rec_wdata   (rec_wdata),
        .rec_wready  (rec_wready),
        .rec_valid   (rec_valid),
        .rec_data    (rec_data),
        .rec_ready   (rec_ready),
        .buffer_busy (buffer_busy)
    );

    function automatic logic [63:0] record(input int number);
        return {number[31:0] ^ 32'h5EED_0001, number[31:0]};
    endfunction

    // BOOKKEEPING
    int   cycle = 0;
    int   errors = 0;
    int   written = 0;
    int   delivered = 0;
    int   full_seen = 0;
    int   both_seen = 0;
    int   drain_run = 0;
    int   drain_run_max = 0;
    logic rec_ready_last = 1'b0;
    logic write_on = 1'b0;                  // the walker model offers records

    task automatic fail(input string message);
        $display("ERROR cycle %0d: %s", cycle, message);
        errors++;
    endtask

    // CHECKS AT THE CLOCK
    always @(posedge clk) begin
        cycle <= cycle + 1;
        rec_ready_last <= rec_ready;
        if (rst_n) begin
            if (rec_wvalid && rec_wready)
                written++;
            if (!rec_wready) begin
                full_seen++;
                if (written - delivered < 256)
                    fail($sformatf("rec_wready low with %0d records inside", written - delivered));
            end
            if (rec_valid) begin
                if (!rec_ready_last)
                    fail("record sent while the registered rec_ready was low");
                if (rec_data != record(delivered))
                    fail($sformatf("record %0d wrong: %h", delivered, rec_data));
                delivered++;
                drain_run++;
                if (rec_wvalid && rec_wready)
                    both_seen++;
            end else begin
                drain_run = 0;
            end
            if (drain_run > drain_run_max)
                drain_run_max = drain_run;
        end
        if (cycle > 100000)
            $fatal(1, "FAIL tb_result_buffer: timeout");
    end

    // WALKER MODEL
    // The offered record stays until it is taken, as the walker holds it.
    always @(negedge clk) begin
        rec_wvalid = write_on;
        rec_wdata = record(written);
    end

    // SEQUENCE
    initial begin
        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        // Empty: nothing comes out
        rec_ready = 1'b1;
        repeat (20) @(negedge clk);
        if (delivered != 0 || buffer_busy)
            fail("empty buffer delivered a record or reports busy");

        // Full: writes every cycle with rec_ready low
        rec_ready = 1'b0;
        write_on = 1'b1;
        repeat (300) @(negedge clk);
        write_on = 1'b0;
        if (full_seen == 0)
            fail("rec_wready never went low");
        if (written < 256 || written > 258)
            fail($sformatf("%0d records taken with the drain stopped", written));
        $display("records taken with the drain stopped: %0d", written);

        // Drain at full rate
        rec_ready = 1'b1;
        while (delivered != written)
            @(negedge clk);
        if (drain_run_max < written - 2)
            fail($sformatf("drain not at one record a cycle, longest run %0d", drain_run_max));
        repeat (5) @(negedge clk);
        if (buffer_busy)
            fail("busy after the drain");

        // Writes and drain together, and rec_ready toggling
        fork
            repeat (20000) begin
                write_on = $urandom_range(2) != 0;
                @(negedge clk);
            end
            repeat (20000) begin
                rec_ready = $urandom_range(4) != 0;
                repeat (1 + $urandom_range(6)) @(negedge clk);
            end
        join
        write_on = 1'b0;
        rec_ready = 1'b1;
        while (delivered != written)
            @(negedge clk);

        $display("written %0d delivered %0d, full for %0d cycles, write and drain together %0d",
                 written, delivered, full_seen, both_seen);
        if (both_seen == 0)
            fail("no cycle wrote and drained together");
        if (errors != 0)
            $fatal(1, "FAIL tb_result_buffer: %0d errors", errors);
        $display("PASS tb_result_buffer");
        $finish;
    end

endmodule
