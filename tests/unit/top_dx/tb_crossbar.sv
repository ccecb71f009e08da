`timescale 1ns / 1ps

module tb_crossbar;

    // CLOCK, RESET AND DEVICE
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    logic [7:0]       lreq_valid = '0;
    logic [8*27-1:0]  lreq_line = '0;
    logic [8*2-1:0]   lreq_slot = '0;
    logic [7:0]       lreq_ready;
    logic [7:0]       lrsp_valid;
    logic [8*2-1:0]   lrsp_slot;
    logic [7:0]       lrsp_beat;
    logic [7:0]       lrsp_err;
    logic [8*128-1:0] lrsp_data;
    logic [7:0]       breq_valid;
    logic [8*27-1:0]  breq_line;
    logic [8*3-1:0]   breq_walker;
    logic [8*2-1:0]   breq_slot;
    logic [7:0]       breq_ready = '0;
    logic [7:0]       brsp_valid = '0;
    logic [8*3-1:0]   brsp_walker = '0;
    logic [8*2-1:0]   brsp_slot = '0;
    logic [7:0]       brsp_beat = '0;
    logic [7:0]       brsp_err = '0;
    logic [8*128-1:0] brsp_data = '0;
    logic [7:0]       brsp_ready;
    logic [7:0]       cov_valid = '0;
    logic [8*10-1:0]  cov_addr = '0;
    logic [8*64-1:0]  cov_mask = '0;
    logic [7:0]       cov_ready;
    logic [7:0]       covw_valid;
    logic [8*7-1:0]   covw_addr;
    logic [8*64-1:0]  covw_mask;
    logic [7:0]       covw_clear;
    logic             covclr_valid = 1'b0;
    logic [6:0]       covclr_addr = '0;

    tdu_crossbar dut (.*, .scan_en(1'b0));

    int errors = 0;
    int cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    function automatic logic [127:0] line_data(logic [26:0] line, logic beat);
        return {line, beat, ~line, line ^ 27'h1234567, line + 27'd1, line[18:0]};
    endfunction

    function automatic logic line_error(logic [26:0] line);
        return ^line[12:3];
    endfunction

    // WALKER MODELS
    // A walker raises a request only while its registered ready is high and
    // checks that each line's two beats arrive in consecutive cycles.
    int          request_percent = 0;
    int          max_outstanding = 3;
    int          bank_focus = -1;        // every request to this bank when set
    bit [7:0]    walker_on = '0;
    logic [7:0]  lreq_ready_q = '0;
    bit          pending[8][4];
    logic [26:0] pending_line[8][4];
    int          issued_at[8][4];
    bit          expect_second[8];
    int          second_slot[8];
    int          requests_sent = 0;
    int          lines_received = 0;
    int          last_fetch = 0;
    logic [7:0]  force_valid = '0;       // directed requests
    logic [26:0] force_line[8];
    logic [1:0]  force_slot[8];

    always @(posedge clk) begin
        for (int w = 0; w < 8; w++) begin
            int count;
            int slot;
            count = 0;
            slot = -1;
            for (int s = 0; s < 4; s++) begin
                if (pending[w][s]) count++;
                else if (slot < 0) slot = s;
            end
            lreq_valid[w] <= 1'b0;
            if (force_valid[w]) begin
                if (!lreq_ready_q[w] || pending[w][force_slot[w]]) begin
                    $display("ERROR walker %0d: directed request not allowed", w);
                    errors++;
                end
                lreq_valid[w] <= 1'b1;
                lreq_line[27*w +: 27] <= force_line[w];
                lreq_slot[2*w +: 2] <= force_slot[w];
                pending[w][force_slot[w]] = 1'b1;
                pending_line[w][force_slot[w]] = force_line[w];
                issued_at[w][force_slot[w]] = cycle;
                requests_sent++;
            end else if (walker_on[w] && lreq_ready_q[w] && count < max_outstanding && $urandom_range(0, 99) < request_percent) begin
                logic [26:0] line;
                line = 27'($urandom());
                if (bank_focus >= 0) line[2:0] = 3'(bank_focus);
                lreq_valid[w] <= 1'b1;
                lreq_line[27*w +: 27] <= line;
                lreq_slot[2*w +: 2] <= 2'(slot);
                pending[w][slot] = 1'b1;
                pending_line[w][slot] = line;
                issued_at[w][slot] = cycle;
                requests_sent++;
            end
        end
        lreq_ready_q <= lreq_ready;
    end

    always @(posedge clk) begin
        for (int w = 0; w < 8; w++) begin
            if (rst_n && lrsp_valid[w]) begin
                int s;
                s = lrsp_slot[2*w +: 2];
                if (!pending[w][s]) begin
                    $display("ERROR walker %0d: response for idle slot %0d", w, s);
                    errors++;
                end else if (lrsp_data[128*w +: 128] !== line_data(pending_line[w][s], lrsp_beat[w]) ||
                             lrsp_err[w] !== line_error(pending_line[w][s])) begin
                    $display("ERROR walker %0d slot %0d beat %0d: wrong data or error flag", w, s, lrsp_beat[w]);
                    errors++;
                end
                if (lrsp_beat[w] == 1'b0) begin
                    if (expect_second[w]) begin
                        $display("ERROR walker %0d: beat 0 while beat 1 was due", w);
                        errors++;
                    end
                    expect_second[w] = 1'b1;
                    second_slot[w] = s;
                end else begin
                    if (!expect_second[w] || second_slot[w] != s) begin
                        $display("ERROR walker %0d: beat 1 of slot %0d not right after its beat 0", w, s);
                        errors++;
                    end
                    expect_second[w] = 1'b0;
                    pending[w][s] = 1'b0;
                    last_fetch = cycle - issued_at[w][s];
                    lines_received++;
                end
            end else if (rst_n && expect_second[w]) begin
                $display("ERROR walker %0d: gap between the beats of slot %0d", w, second_slot[w]);
                errors++;
                expect_second[w] = 1'b0;
            end
        end
    end

    // BANK MODELS
    // A bank takes one request a cycle into an eight-entry queue, lowers
    // breq_ready with room for four, and answers two cycles after the request
    // reaches its input register. Beat 0 waits for the registered brsp_ready
    // and beat 1 always follows it, as the cache bank sends them.
    typedef struct {
        logic [26:0] line;
        int          walker;
        int          slot;
        int          time_in;
    } bank_entry_t;

    bank_entry_t bank_queue[8][$];
    bank_entry_t bank_answer[8][$];
    int          bank_stall_percent = 0;
    bit [7:0]    bank_hold = '0;
    logic [7:0]  brsp_ready_q = '0;
    logic [7:0]  ready_1 = '0;
    logic [7:0]  ready_2 = '0;
    bit          sending[8];
    bank_entry_t sent[8];
    int          bank_requests[8];

    always @(posedge clk) begin
        for (int b = 0; b < 8; b++) begin
            if (rst_n && breq_valid[b]) begin
                bank_entry_t entry;
                if (!ready_2[b]) begin
                    $display("ERROR bank %0d: request while its ready did not allow one", b);
                    errors++;
                end
                if (breq_line[27*b +: 3] != 3'(b)) begin
                    $display("ERROR bank %0d: request for bank %0d", b, breq_line[27*b +: 3]);
                    errors++;
                end
                entry.line = breq_line[27*b +: 27];
                entry.walker = breq_walker[3*b +: 3];
                entry.slot = breq_slot[2*b +: 2];
                entry.time_in = cycle;
                bank_queue[b].push_back(entry);
                bank_requests[b]++;
                if (bank_queue[b].size() > 8) begin
                    $display("ERROR bank %0d: input queue overflow", b);
                    errors++;
                end
            end

            if (bank_queue[b].size() > 0 && bank_queue[b][0].time_in < cycle && $urandom_range(0, 99) >= bank_stall_percent) begin
                bank_entry_t entry;
                entry = bank_queue[b].pop_front();
                entry.time_in = cycle;
                bank_answer[b].push_back(entry);
            end

            brsp_valid[b] <= 1'b0;
            if (sending[b]) begin
                brsp_valid[b] <= 1'b1;
                brsp_beat[b] <= 1'b1;
                brsp_data[128*b +: 128] <= line_data(sent[b].line, 1'b1);
                sending[b] = 1'b0;
            end else if (bank_answer[b].size() > 0 && bank_answer[b][0].time_in < cycle && brsp_ready_q[b]) begin
                sent[b] = bank_answer[b].pop_front();
                brsp_valid[b] <= 1'b1;
                brsp_beat[b] <= 1'b0;
                brsp_walker[3*b +: 3] <= 3'(sent[b].walker);
                brsp_slot[2*b +: 2] <= 2'(sent[b].slot);
                brsp_err[b] <= line_error(sent[b].line);
                brsp_data[128*b +: 128] <= line_data(sent[b].line, 1'b0);
                sending[b] = 1'b1;
            end

            breq_ready[b] <= rst_n && !bank_hold[b] && (8 - bank_queue[b].size()) > 4;
        end
        ready_2 <= ready_1;
        ready_1 <= breq_ready;
        brsp_ready_q <= brsp_ready;
    end

    // The crossbar input stages must never hold more than four entries.
    for (genvar t = 0; t < 8; t++) begin : g_watch
        always @(posedge clk) begin
            if (dut.g_req_in[t].u_queue.count > 3'd4 || dut.g_rsp_in[t].u_queue.count > 3'd4 ||
                dut.g_cov_in[t].u_queue.count > 3'd4) begin
                $display("ERROR input stage %0d overflow", t);
                errors++;
            end
        end
    end

    // COVERAGE MODELS
    int          cover_percent = 0;
    int          word_span = 4;          // updates fall on this many words of each slice
    logic [7:0]  cov_ready_q = '0;
    logic [63:0] slice_memory[8][128];
    logic [63:0] expected_memory[8][128];
    int          slice_writes = 0;
    logic [7:0]  force_cover = '0;
    logic [9:0]  force_addr[8];
    logic [63:0] force_mask[8];

    always @(posedge clk) begin
        for (int w = 0; w < 8; w++) begin
            cov_valid[w] <= 1'b0;
            if (force_cover[w] || (walker_on[w] && cov_ready_q[w] && $urandom_range(0, 99) < cover_percent)) begin
                logic [9:0]  addr;
                logic [63:0] mask;
                addr = force_cover[w] ? force_addr[w] : {3'($urandom_range(0, 7)), 7'($urandom_range(0, word_span - 1))};
                mask = force_cover[w] ? force_mask[w] : (64'(1) << $urandom_range(0, 63)) | (64'(1) << $urandom_range(0, 63));
                if (!cov_ready_q[w]) begin
                    $display("ERROR walker %0d: directed update not allowed", w);
                    errors++;
                end
                cov_valid[w] <= 1'b1;
                cov_addr[10*w +: 10] <= addr;
                cov_mask[64*w +: 64] <= mask;
                expected_memory[addr[9:7]][addr[6:0]] |= mask;
            end
        end
        cov_ready_q <= cov_ready;
        for (int c = 0; c < 8; c++) begin
            if (rst_n && covw_valid[c]) begin
                int word;
                word = covw_addr[7*c +: 7];
                if (covw_clear[c]) slice_memory[c][word] = covw_mask[64*c +: 64];
                else slice_memory[c][word] |= covw_mask[64*c +: 64];
                slice_writes++;
            end
        end
    end

    // HELPERS
    // Variables declared in the always blocks above are static, so they are
    // assigned apart from their declarations.
    task automatic reset_all();
        rst_n = 1'b0;
        walker_on = '0;
        request_percent = 0;
        cover_percent = 0;
        bank_focus = -1;
        bank_hold = '0;
        bank_stall_percent = 0;
        for (int w = 0; w < 8; w++) begin
            for (int s = 0; s < 4; s++) pending[w][s] = 1'b0;
            expect_second[w] = 1'b0;
            bank_queue[w].delete();
            bank_answer[w].delete();
            sending[w] = 1'b0;
            bank_requests[w] = 0;
        end
        for (int c = 0; c < 8; c++) begin
            for (int i = 0; i < 128; i++) begin
                slice_memory[c][i] = '0;
                expected_memory[c][i] = '0;
            end
        end
        requests_sent = 0;
        lines_received = 0;
        slice_writes = 0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
    endtask

    task automatic request(int w, logic [26:0] line, int slot);
        force_valid[w] = 1'b1;
        force_line[w] = line;
        force_slot[w] = 2'(slot);
    endtask

    task automatic next_cycle();
        @(negedge clk);
        force_valid = '0;
        force_cover = '0;
        covclr_valid = 1'b0;
    endtask

    task automatic drain(int cycles);
        walker_on = '0;
        request_percent = 0;
        cover_percent = 0;
        repeat (cycles) next_cycle();
        for (int w = 0; w < 8; w++) begin
            for (int s = 0; s < 4; s++) begin
                if (pending[w][s]) begin
                    $display("ERROR walker %0d slot %0d: no response", w, s);
                    errors++;
                end
            end
        end
    endtask

    task automatic check_cover(string name);
        int wrong = 0;
        for (int c = 0; c < 8; c++)
            for (int i = 0; i < 128; i++)
                if (slice_memory[c][i] !== expected_memory[c][i]) wrong++;
        if (wrong != 0) begin
            $display("ERROR %s: %0d coverage words differ", name, wrong);
            errors++;
        end
    endtask

    // SCENARIOS
    initial begin
        int writes;

        // one uncontended fetch: two registered hops each way, ten cycles in all
        reset_all();
        request(3, {24'h00ABCD, 3'd5}, 2);
        next_cycle();
        drain(20);
        if (lines_received != 1 || last_fetch != 9) begin
            $display("ERROR uncontended: %0d lines, beat 1 reached the walker's input register %0d edges after the request register",
                     lines_received, last_fetch);
            errors++;
        end
        $display("uncontended fetch: beat 1 in the walker input register %0d edges after the request register (%0d cycles)",
                 last_fetch, last_fetch + 1);

        // two walkers request lines of one bank in one cycle
        reset_all();
        request(1, {24'h000111, 3'd2}, 0);
        request(6, {24'h000666, 3'd2}, 3);
        next_cycle();
        drain(30);
        if (lines_received != 2 || bank_requests[2] != 2) begin
            $display("ERROR two walkers, one bank: %0d lines", lines_received);
            errors++;
        end

        // one walker with hits in two banks that answer in the same cycle
        reset_all();
        request(4, {24'h000040, 3'd0}, 0);
        next_cycle();
        request(4, {24'h000047, 3'd7}, 1);
        request(2, {24'h000020, 3'd7}, 1);
        next_cycle();
        request(4, {24'h000044, 3'd3}, 2);
        next_cycle();
        drain(30);
        if (lines_received != 4) begin
            $display("ERROR one walker, two banks: %0d lines", lines_received);
            errors++;
        end

        // updates to one slice word in one cycle are ORed into one write
        reset_all();
        for (int w = 0; w < 8; w += 2) begin
            force_cover[w] = 1'b1;
            force_addr[w] = {3'd3, 7'd17};
            force_mask[w] = 64'h1 << (5 * w);
        end
        force_cover[1] = 1'b1;
        force_addr[1] = {3'd3, 7'd18};
        force_mask[1] = 64'hF000;
        @(negedge clk);
        force_cover = '0;
        repeat (6) @(negedge clk);
        check_cover("same word");
        if (slice_writes != 2) begin
            $display("ERROR same word: %0d slice writes, expected 2", slice_writes);
            errors++;
        end

        // a clear meets an update of the same word; the clear comes from a
        // register-port flop, the update from the walker's output register
        reset_all();
        for (int c = 0; c < 8; c++) slice_memory[c][9] = 64'hFFFF_0000_FFFF_0000;
        force_cover[5] = 1'b1;
        force_addr[5] = {3'd1, 7'd9};
        force_mask[5] = 64'h0000_0000_0000_00C0;
        force_cover[6] = 1'b1;
        force_addr[6] = {3'd1, 7'd10};
        force_mask[6] = 64'h0000_0000_0000_0003;
        @(negedge clk);
        force_cover = '0;
        covclr_valid = 1'b1;
        covclr_addr = 7'd9;
        @(negedge clk);
        covclr_valid = 1'b0;
        repeat (6) @(negedge clk);
        check_cover("clear and update");
        if (slice_writes != 9) begin
            $display("ERROR clear and update: %0d slice writes, expected 9", slice_writes);
            errors++;
        end

        // a bank holds its ready low; requests wait and none is lost
        reset_all();
        walker_on = 8'hFF;
        request_percent = 60;
        bank_focus = 6;
        bank_hold[6] = 1'b1;
        repeat (60) next_cycle();
        if (lreq_ready != 8'h00) begin
            $display("ERROR held ready: walkers still ready %02x", lreq_ready);
            errors++;
        end
        bank_hold = '0;
        repeat (200) next_cycle();
        drain(200);
        $display("held bank ready: %0d requests, %0d lines", requests_sent, lines_received);

        // random traffic, bank stalls and held readies, light and heavy
        for (int pass = 0; pass < 2; pass++) begin
            reset_all();
            walker_on = 8'hFF;
            request_percent = pass ? 90 : 30;
            max_outstanding = 4;
            cover_percent = 20;
            bank_stall_percent = 30;
            for (int i = 0; i < 4000; i++) begin
                if (i % 200 == 0) bank_hold = 8'($urandom()) & 8'($urandom());
                if (i % 500 == 250) bank_focus = (bank_focus < 0) ? $urandom_range(0, 7) : -1;
                next_cycle();
            end
            bank_hold = '0;
            bank_focus = -1;
            drain(300);
            check_cover(pass ? "random, heavy" : "random");
            $display("random pass %0d: %0d requests, %0d lines, %0d slice writes", pass, requests_sent, lines_received, slice_writes);
            if (requests_sent != lines_received) begin
                $display("ERROR random: %0d requests, %0d lines", requests_sent, lines_received);
                errors++;
            end
        end

        if (errors == 0) $display("PASS tb_crossbar");
        else $display("FAIL tb_crossbar: %0d errors", errors);
        $finish;
    end

endmodule
