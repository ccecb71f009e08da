// Unit test of the cache bank with a crossbar and fill engine model around it.
module tb_bank;

    localparam int DELAY = 4;               // cycles from breq_ready to a request in the bank
    localparam int BANK = 3;

    // DUT
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         breq_valid = 1'b0;
    logic [26:0]  breq_line = '0;
    logic [2:0]   breq_walker = '0;
    logic [1:0]   breq_slot = '0;
    logic         breq_ready;
    logic         brsp_valid;
    logic [2:0]   brsp_walker;
    logic [1:0]   brsp_slot;
    logic         brsp_beat;
    logic         brsp_err;
    logic [127:0] brsp_data;
    logic         brsp_ready = 1'b1;
    logic         miss_valid;
    logic [26:0]  miss_line;
    logic         miss_ready = 1'b1;
    logic         fill_valid = 1'b0;
    logic         fill_beat = 1'b0;
    logic         fill_err = 1'b0;
    logic [127:0] fill_data = '0;

    always #1 clk = ~clk;

    tdu_bank dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .breq_valid  (breq_valid),
        .breq_line   (breq_line),
        .breq_walker (breq_walker),
        .breq_slot   (breq_slot),
        .breq_ready  (breq_ready),
        .brsp_valid  (brsp_valid),
        .brsp_walker (brsp_walker),
        .brsp_slot   (brsp_slot),
        .brsp_beat   (brsp_beat),
        .brsp_err    (brsp_err),
        .brsp_data   (brsp_data),
        .brsp_ready  (brsp_ready),
        .miss_valid  (miss_valid),
        .miss_line   (miss_line),
        .miss_ready  (miss_ready),
        .fill_valid  (fill_valid),
        .fill_beat   (fill_beat),
        .fill_err    (fill_err),
        .fill_data   (fill_data)
    );

    // IMAGE
    logic [31:0] image = 32'h9E37_79B9;         // changed only while the bank is in reset

    function automatic logic [127:0] line_half(input logic [26:0] line, input logic beat);
        logic [31:0] word;
        word = {line[26:0], beat, 4'hA} ^ image;
        return {word, ~word, word + 32'd1, {5'd0, line}};
    endfunction

    function automatic logic [26:0] make_line(input int tag, input int index);
        return {tag[15:0], index[7:0], BANK[2:0]};
    endfunction

    // BOOKKEEPING
    int          cycle = 0;
    int          errors = 0;
    logic        pending [0:31];
    logic [26:0] pending_line [0:31];
    int          pending_since [0:31];
    logic        error_allowed [0:31];
    int          sent = 0;
    int          answered = 0;
    int          error_answers = 0;
    int          first_latency = -1;

    task automatic fail(input string message);
        $display("ERROR cycle %0d: %s", cycle, message);
        errors++;
    endtask

    initial begin
        for (int id = 0; id < 32; id++) begin
            pending[id] = 1'b0;
            issued[id] = 1'b0;
            error_allowed[id] = 1'b0;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > 200000) begin
            $display("queue %0d wait valid %b replay %b err %b for_miss %b miss %0d line %h",
                     dut.queue_count, dut.wait_valid, dut.wait_replay, dut.wait_err,
                     dut.wait_for_miss, dut.miss_state, dut.miss_line);
            $display("stage %b queued %b hold %b ready %b fill busy %b hold %b wait %0d",
                     dut.stage_valid, dut.response_queued, dut.hold_pending, breq_ready,
                     fill_busy, fill_hold, fill_wait);
            for (int id = 0; id < 32; id++)
                if (pending[id])
                    $display("pending %0d line %h since %0d", id, pending_line[id],
                             pending_since[id]);
            $fatal(1, "FAIL tb_bank: timeout, %0d requests unanswered", sent - answered);
        end
    end

    // REQUEST DRIVER
    // Stimulus changes at the falling edge. A request may enter the bank DELAY cycles after a
    // high breq_ready, the most that the ready rule allows for, and requests go back to back.
    logic [7:0] ready_history = '0;
    logic        issued [0:31];
    int          waiting_ids [$];

    always @(posedge clk)
        ready_history <= {ready_history[6:0], breq_ready};

    always @(negedge clk) begin
        breq_valid = 1'b0;
        if (waiting_ids.size() != 0 && ready_history[DELAY - 1]) begin
            automatic int id = waiting_ids.pop_front();
            breq_valid = 1'b1;
            breq_line = pending_line[id];
            breq_walker = id[4:2];
            breq_slot = id[1:0];
            issued[id] = 1'b1;
            pending_since[id] = cycle;
            sent++;
        end
    end

    task automatic send(input int id, input logic [26:0] line);
        while (pending[id])
            @(negedge clk);
        pending[id] = 1'b1;
        issued[id] = 1'b0;
        pending_line[id] = line;
        error_allowed[id] = 1'b0;
        waiting_ids.push_back(id);
    endtask

    // RESPONSE CHECKER
    logic        expect_beat1 = 1'b0;
    int          beat_id;
    logic        beat_err;
    logic        brsp_ready_last = 1'b0;

    always @(posedge clk) begin
        brsp_ready_last <= brsp_ready;
        if (expect_beat1 && !(brsp_valid && brsp_beat))
            fail("beat 1 does not follow beat 0");
        expect_beat1 <= 1'b0;
        if (brsp_valid) begin
            automatic int id = int'({brsp_walker, brsp_slot});
            if (!brsp_beat) begin
                if (!brsp_ready_last)
                    fail("beat 0 sent while the registered brsp_ready was low");
                if (!pending[id])
                    fail($sformatf("response for id %0d that has no request", id));
                beat_id <= id;
                beat_err <= brsp_err;
                expect_beat1 <= 1'b1;
            end else if (id != beat_id || brsp_err != beat_err) begin
                fail("beat 1 belongs to another request");
            end
            if (brsp_err) begin
                if (!error_allowed[id])
                    fail($sformatf("error beat for id %0d without a failed fill", id));
            end else if (brsp_data != line_half(pending_line[id], brsp_beat)) begin
                fail($sformatf("wrong data for id %0d line %h beat %0d", id, pending_line[id],
                               brsp_beat));
            end
            if (brsp_beat) begin
                pending[id] = 1'b0;
                issued[id] = 1'b0;
                answered++;
                if (brsp_err)
                    error_answers++;
                if (first_latency < 0)
                    first_latency = cycle - 1 - pending_since[id];
            end
        end
    end

    // FILL ENGINE
    logic        fill_busy = 1'b0;
    logic [26:0] fill_line;
    int          fill_wait;
    int          fill_delay_max = 12;
    int          fill_gap_max = 3;
    int          fill_error_percent = 0;
    logic        fill_hold = 1'b0;
    logic        fill_hold_beat1 = 1'b0;
    logic        fill_fail_next = 1'b0;
    logic        fill_phase = 1'b0;
    logic [1:0]  fill_failing;              // bit 0: beat 0 fails, bit 1: beat 1 fails
    logic        miss_ready_last = 1'b0;
    int          fill_writes = 0;

    always @(posedge clk) begin
        miss_ready_last <= miss_ready;
        fill_valid <= 1'b0;
        fill_err <= 1'b0;
        if (miss_valid) begin
            if (!miss_ready_last)
                fail("miss sent while the registered miss_ready was low");
            if (fill_busy)
                fail("second miss while one is outstanding");
            fill_busy <= 1'b1;
            fill_line <= miss_line;
            fill_wait <= 1 + $urandom_range(fill_delay_max);
            fill_phase <= 1'b0;
            if (fill_fail_next || $urandom_range(99) < fill_error_percent)
                fill_failing <= 2'(1 + $urandom_range(2));
            else
                fill_failing <= 2'd0;
        end else if (fill_busy && !fill_hold && !(fill_phase && fill_hold_beat1)) begin
            if (fill_wait > 0) begin
                fill_wait <= fill_wait - 1;
            end else begin
                fill_valid <= 1'b1;
                fill_beat <= fill_phase;
                fill_err <= fill_failing[fill_phase];
                fill_data <= fill_failing[fill_phase] ? ~line_half(fill_line, fill_phase) :
                                                        line_half(fill_line, fill_phase);
                if (!fill_phase) begin
                    fill_phase <= 1'b1;
                    fill_wait <= $urandom_range(fill_gap_max);
                end else begin
                    fill_busy <= 1'b0;
                    fill_writes++;
                    // Requests already in the bank when the failed line is written may be
                    // answered with errors.
                    if (fill_failing != 2'd0)
                        for (int id = 0; id < 32; id++)
                            if (issued[id] && pending_line[id] == fill_line)
                                error_allowed[id] = 1'b1;
                end
            end
        end
    end

    // EVENT COUNTS
    int hits = 0;
    int misses_created = 0;
    int parked_same_line = 0;
    int parked_other_line = 0;
    int parked_at_fill = 0;
    int replays = 0;
    int lookup_on_filled_index = 0;
    int table_full = 0;
    int queue_deep = 0;
    int response_held = 0;
    int queue_max = 0;

    always @(posedge clk) begin
        if (dut.stage_answer && !dut.stage_error && !dut.stage_replay)
            hits++;
        if (dut.miss_create)
            misses_created++;
        if (dut.stage_park && dut.miss_busy && !dut.fill_write && dut.stage_on_miss)
            parked_same_line++;
        if (dut.stage_park && dut.miss_busy && !dut.fill_write && !dut.stage_on_miss)
            parked_other_line++;
        if (dut.stage_park && dut.fill_write)
            parked_at_fill++;
        if (dut.issue_replay)
            replays++;
        if (dut.stage_valid && dut.fill_write && dut.stage_word[15:8] == dut.miss_line[10:3])
            lookup_on_filled_index++;
        if (&dut.wait_valid)
            table_full++;
        if (dut.queue_count >= 4'd4)
            queue_deep++;
        if (dut.response_queued && !brsp_ready)
            response_held++;
        if (rst_n && dut.queue_count > queue_max)
            queue_max = dut.queue_count;
        if (dut.queue_push && !dut.queue_pop && dut.queue_count == 4'd8)
            fail("request queue overflow");
    end

    // HELPERS
    task automatic wait_answered(input int limit);
        int start = cycle;
        while (cycle - start < limit) begin
            automatic logic any = 1'b0;
            for (int id = 0; id < 32; id++)
                any |= pending[id];
            if (!any)
                return;
            @(negedge clk);
        end
        fail("requests still unanswered: deadlock or lost response");
    endtask

    // SEQUENCE
    int errors_before;
    int answered_before;
    int reset_cycle;

    initial begin
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        if (breq_ready)
            fail("breq_ready high during tag initialization");
        while (!breq_ready)
            @(negedge clk);
        if (cycle < 256)
            fail("tag initialization shorter than 256 cycles");

        // Miss, fill and replay, then a hit with its latency
        send(0, make_line(1, 16));
        wait_answered(200);
        first_latency = -1;
        send(1, make_line(1, 16));
        wait_answered(50);
        if (first_latency != 2)
            fail($sformatf("hit beat 0 came %0d cycles after the request, not 2", first_latency));
        $display("hit latency %0d cycles to beat 0", first_latency);

        // Two requests to one missing line
        fill_hold = 1'b1;
        send(2, make_line(2, 16));
        send(3, make_line(2, 16));
        repeat (20) @(negedge clk);
        if (answered != 2)
            fail("a request was answered before its line arrived");
        fill_hold = 1'b0;
        wait_answered(200);

        // A request to another line, and a hit, during a miss
        fill_hold = 1'b1;
        send(4, make_line(3, 17));
        send(5, make_line(4, 18));
        send(6, make_line(2, 16));
        repeat (20) @(negedge clk);
        if (answered != 5)
            fail("the hit was not answered during the miss");
        fill_hold = 1'b0;
        wait_answered(300);

        // A fill error with two waiters, then a good refill of the same line
        errors_before = error_answers;
        fill_hold = 1'b1;
        fill_fail_next = 1'b1;
        send(7, make_line(5, 19));
        send(8, make_line(5, 19));
        repeat (10) @(negedge clk);
        fill_fail_next = 1'b0;
        fill_hold = 1'b0;
        wait_answered(200);
        if (error_answers != errors_before + 2)
            fail("the waiters of a failed fill were not both answered with errors");
        send(9, make_line(5, 19));
        wait_answered(200);
        if (error_answers != errors_before + 2)
            fail("the refill after a failed fill gave an error");

        // Lookups of both lines on an index while the new one is written there
        fill_delay_max = 0;
        fill_gap_max = 0;
        for (int offset = 0; offset < 24; offset++) begin
            send(10, make_line(6, 20));
            wait_answered(200);
            fill_hold = 1'b1;
            send(11, make_line(7, 20));
            repeat (8) @(negedge clk);
            fill_hold = 1'b0;
            repeat (offset % 12) @(negedge clk);
            send(12, make_line(offset < 12 ? 6 : 7, 20));
            wait_answered(300);
        end
        if (parked_at_fill == 0 || lookup_on_filled_index == 0)
            fail("no lookup met the fill write");
        fill_delay_max = 12;
        fill_gap_max = 3;

        // Responses held by brsp_ready
        brsp_ready = 1'b0;
        for (int id = 16; id < 24; id++)
            send(id, make_line(1 + id % 2, 16 + id % 2));
        repeat (40) @(negedge clk);
        if (brsp_valid)
            fail("response sent while brsp_ready was low");
        brsp_ready = 1'b1;
        wait_answered(400);

        // Refill with a gap between its beats while the old line is read
        fill_delay_max = 0;
        fill_gap_max = 0;
        send(13, make_line(8, 21));
        wait_answered(200);
        fill_hold_beat1 = 1'b1;
        send(14, make_line(9, 21));
        while (!(fill_busy && fill_phase))
            @(negedge clk);
        answered_before = answered;
        send(15, make_line(8, 21));
        send(16, make_line(8, 21));
        repeat (30) @(negedge clk);
        if (answered != answered_before + 2)
            fail("the old line was not read between the beats of its refill");
        fill_hold_beat1 = 1'b0;
        wait_answered(200);

        // A failed fill with requests for both lines of its index waiting
        errors_before = error_answers;
        fill_hold = 1'b1;
        fill_fail_next = 1'b1;
        send(17, make_line(10, 22));
        send(18, make_line(10, 22));
        send(19, make_line(11, 22));
        repeat (20) @(negedge clk);
        fill_fail_next = 1'b0;
        fill_hold = 1'b0;
        wait_answered(300);
        if (error_answers != errors_before + 2)
            fail("a failed fill did not answer exactly its own line's requests with errors");
        fill_delay_max = 12;
        fill_gap_max = 3;

        // Back-to-back misses of one line until the request queue is full
        fill_hold = 1'b1;
        queue_max = 0;
        for (int id = 0; id < 12; id++)
            send(id, make_line(12, 23));
        repeat (80) @(negedge clk);
        if (!(&dut.wait_valid))
            fail("the waiting table did not fill behind one miss");
        fill_hold = 1'b0;
        wait_answered(400);
        if (queue_max != 8)
            fail($sformatf("request queue reached %0d places, not all 8", queue_max));

        // Core reset with a warm cache and a changed image
        for (int id = 20; id < 24; id++)
            send(id, make_line(13, 24 + id));
        wait_answered(400);
        rst_n = 1'b0;
        image = ~image;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        reset_cycle = cycle;
        for (int id = 20; id < 24; id++)
            send(id, make_line(13, 24 + id));
        while (!breq_ready)
            @(negedge clk);
        if (cycle - reset_cycle < 256)
            fail("breq_ready rose before every index was written invalid");
        wait_answered(400);

        // Random traffic
        $display("directed part done, %0d errors", errors);
        random_phase(15000, 3, 2);
        wait_answered(3000);
        random_phase(15000, 1, 12);
        wait_answered(3000);

        $display("requests %0d answered %0d error answers %0d fills %0d", sent, answered,
                 error_answers, fill_writes);
        $display("hits %0d misses %0d parked same line %0d other line %0d at fill write %0d",
                 hits, misses_created, parked_same_line, parked_other_line, parked_at_fill);
        $display("replays %0d lookups on a filled index %0d table full %0d queue deep %0d",
                 replays, lookup_on_filled_index, table_full, queue_deep);
        $display("response held %0d", response_held);
        if (parked_same_line == 0 || parked_other_line == 0 || parked_at_fill == 0 ||
            lookup_on_filled_index == 0 || table_full == 0 || queue_deep == 0 ||
            response_held == 0)
            fail("a case was not reached");
        if (sent != answered)
            fail("requests and answers differ");
        if (errors != 0)
            $fatal(1, "FAIL tb_bank: %0d errors", errors);
        $display("PASS tb_bank");
        $finish;
    end

    // RANDOM TRAFFIC
    task automatic random_phase(input int cycles, input int tags, input int indices);
        int stop = cycle + cycles;
        fill_error_percent = 8;
        fill_delay_max = 24;
        fork
            while (cycle < stop) begin
                repeat (1 + $urandom_range(4)) begin
                    automatic int id = $urandom_range(31);
                    automatic int tag = 1 + $urandom_range(tags - 1);
                    automatic int index = 16 + $urandom_range(indices - 1);
                    if (!pending[id] && waiting_ids.size() < 8)
                        send(id, make_line(tag, index));
                end
                repeat ($urandom_range(8)) @(negedge clk);
                @(negedge clk);
            end
            begin
                while (cycle < stop) begin
                    brsp_ready = $urandom_range(3) != 0;
                    repeat (1 + $urandom_range(12)) @(negedge clk);
                end
                brsp_ready = 1'b1;
            end
            begin
                while (cycle < stop) begin
                    miss_ready = $urandom_range(4) != 0;
                    repeat (1 + $urandom_range(8)) @(negedge clk);
                end
                miss_ready = 1'b1;
            end
        join
    endtask

endmodule
