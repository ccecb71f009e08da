module tb_walker_unit;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    longint cycle = 0;

    always #5 clk = !clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // DUT WIRING
    logic         seg_valid = 1'b0;
    logic         seg_first = 1'b0;
    logic         seg_last = 1'b0;
    logic [127:0] seg_data = '0;
    logic [12:0]  seg_len = '0;
    logic         seg_cut = 1'b0;
    logic         seg_release;
    logic         sync_valid;
    logic [15:0]  sync_seq;
    logic [7:0]   sync_depth;
    logic [31:0]  sync_addr;
    logic         sync_cut;
    logic         atom_valid;
    logic         atom_taken;
    logic         atom_pop;
    logic         target_valid;
    logic [31:0]  target_addr;
    logic         target_pop;
    logic         parse_done;
    logic         parse_error;
    logic         walk_done;
    logic         lreq_valid;
    logic [26:0]  lreq_line;
    logic [1:0]   lreq_slot;
    logic         lreq_ready = 1'b1;
    logic         lrsp_valid = 1'b0;
    logic [1:0]   lrsp_slot = '0;
    logic         lrsp_beat = 1'b0;
    logic         lrsp_err = 1'b0;
    logic [127:0] lrsp_data = '0;
    logic         cov_valid;
    logic [9:0]   cov_addr;
    logic [63:0]  cov_mask;
    logic         cov_ready = 1'b1;
    logic         rec_wvalid;
    logic [63:0]  rec_wdata;
    logic         rec_wready = 1'b1;
    logic [5:0]   stat_fetch_max;
    logic         walk_busy;

    tdu_parser u_parser (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .seg_valid    (seg_valid),
        .seg_first    (seg_first),
        .seg_last     (seg_last),
        .seg_data     (seg_data),
        .seg_len      (seg_len),
        .seg_cut      (seg_cut),
        .seg_release  (seg_release),
        .sync_valid   (sync_valid),
        .sync_seq     (sync_seq),
        .sync_depth   (sync_depth),
        .sync_addr    (sync_addr),
        .sync_cut     (sync_cut),
        .atom_valid   (atom_valid),
        .atom_taken   (atom_taken),
        .atom_pop     (atom_pop),
        .target_valid (target_valid),
        .target_addr  (target_addr),
        .target_pop   (target_pop),
        .parse_done   (parse_done),
        .parse_error  (parse_error),
        .walk_done    (walk_done)
    );

    tdu_walker u_walker (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .tile_id        (3'd0),
        .cfg_cov_en     (1'b1),
        .cfg_cov_base   (16'h1000),
        .sync_valid     (sync_valid),
        .sync_seq       (sync_seq),
        .sync_depth     (sync_depth),
        .sync_addr      (sync_addr),
        .sync_cut       (sync_cut),
        .atom_valid     (atom_valid),
        .atom_taken     (atom_taken),
        .atom_pop       (atom_pop),
        .target_valid   (target_valid),
        .target_addr    (target_addr),
        .target_pop     (target_pop),
        .parse_done     (parse_done),
        .parse_error    (parse_error),
        .walk_done      (walk_done),
        .lreq_valid     (lreq_valid),
        .lreq_line      (lreq_line),
        .lreq_slot      (lreq_slot),
        .lreq_ready     (lreq_ready),
        .lrsp_valid     (lrsp_valid),
        .lrsp_slot      (lrsp_slot),
        .lrsp_beat      (lrsp_beat),
        .lrsp_err       (lrsp_err),
        .lrsp_data      (lrsp_data),
        .cov_valid      (cov_valid),
        .cov_addr       (cov_addr),
        .cov_mask       (cov_mask),
        .cov_ready      (cov_ready),
        .rec_wvalid     (rec_wvalid),
        .rec_wdata      (rec_wdata),
        .rec_wready     (rec_wready),
        .stat_fetch_max (stat_fetch_max),
        .stat_clear     (1'b0),
        .walk_busy      (walk_busy)
    );

    // PROGRAM IMAGE, ONE ENTRY A HALFWORD, PLAIN WHERE UNSET
    logic [15:0] image [logic [30:0]];
    bit          failing [logic [26:0]];

    function automatic logic [15:0] entry_at(logic [30:0] halfword);
        return image.exists(halfword) ? image[halfword] : 16'h0000;
    endfunction

    task automatic put(logic [31:0] addr, logic [2:0] kind, logic size, int offset);
        image[addr[31:1]] = {kind, size, 12'(offset)};
    endtask

    task automatic put_far(logic [31:0] addr, logic call, logic [31:0] target);
        logic [26:0] offset;
        offset = 27'((target - addr) >>> 1);
        image[addr[31:1]] = {3'd6, call, 1'b0, offset[26:16]};
        image[addr[31:1] + 31'd1] = offset[15:0];
    endtask

    // LINE SERVER, ODD LINES FOUR CYCLES SLOWER
    typedef struct {
        logic [26:0] line;
        logic [1:0]  slot;
        longint      due;
    } request_t;

    request_t requests[$];
    logic     second_beat = 1'b0;
    request_t serving;

    function automatic logic [127:0] beat_data(logic [26:0] line, logic beat);
        logic [127:0] data;
        for (int k = 0; k < 8; k++)
            data[16*k +: 16] = entry_at({line, beat, 3'(k)});
        return data;
    endfunction

    always @(posedge clk) begin
        lreq_ready <= (cycle % 5) != 0;
        if (lreq_valid)
            requests.push_back('{lreq_line, lreq_slot, cycle + 9 + (lreq_line[0] ? 4 : 0)});
        lrsp_valid <= 1'b0;
        if (second_beat) begin
            lrsp_valid <= 1'b1;
            lrsp_slot <= serving.slot;
            lrsp_beat <= 1'b1;
            lrsp_err <= failing.exists(serving.line);
            lrsp_data <= beat_data(serving.line, 1'b1);
            second_beat <= 1'b0;
        end else begin
            for (int k = 0; k < requests.size(); k++) begin
                if (requests[k].due <= cycle) begin
                    serving = requests[k];
                    requests.delete(k);
                    lrsp_valid <= 1'b1;
                    lrsp_slot <= serving.slot;
                    lrsp_beat <= 1'b0;
                    lrsp_err <= failing.exists(serving.line);
                    lrsp_data <= beat_data(serving.line, 1'b0);
                    second_beat <= 1'b1;
                    break;
                end
            end
        end
    end

    // RECORD CHECK
    logic [63:0] expected[$];
    int          errors = 0;
    int          checked = 0;

    function automatic logic [63:0] record(int kind, int flags, int aux, logic [31:0] addr);
        return {4'(kind), 4'(flags), 24'(aux), addr};
    endfunction

    function automatic string show(logic [63:0] value);
        string names[8] = '{"?", "START", "CALL", "IND", "RET", "END", "ERR", "LOSS"};
        return $sformatf("%s flags %0h aux %06h addr %08h", names[value[62:60]], value[59:56], value[55:32], value[31:0]);
    endfunction

    always @(posedge clk) begin
        rec_wready <= (cycle % 7) != 3;
        if (rec_wvalid && rec_wready) begin
            checked++;
            if (expected.size() == 0) begin
                $display("FAIL unexpected record %s", show(rec_wdata));
                errors++;
            end else begin
                if (rec_wdata !== expected[0]) begin
                    $display("FAIL record %s, expected %s", show(rec_wdata), show(expected[0]));
                    errors++;
                end
                void'(expected.pop_front());
            end
        end
    end

    // COVERAGE AND PACE
    logic [63:0] coverage [logic [9:0]];
    longint      pops[$];

    always @(posedge clk) begin
        cov_ready <= (cycle % 3) != 0;
        if (cov_valid)
            coverage[cov_addr] = (coverage.exists(cov_addr) ? coverage[cov_addr] : 64'd0) | cov_mask;
        if (atom_pop && sync_seq == 16'h0008)
            pops.push_back(cycle);
    end

    // SEGMENT WRITER
    typedef logic [7:0] bytes_t[$];

    task automatic sync_header(ref bytes_t q, input logic [15:0] seq, input logic [7:0] depth, input logic [31:0] addr);
        q = {8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h80, seq[7:0], seq[15:8], depth,
             addr[7:0], addr[15:8], addr[23:16], addr[31:24]};
    endtask

    task automatic atoms(ref bytes_t q, input string pattern);
        int count = 0;
        logic [6:0] bits = '0;
        foreach (pattern[k]) begin
            bits[count] = pattern[k] == "E";
            count++;
            if (count == 6 || k == pattern.len() - 1) begin
                bits[count] = 1'b1;
                q.push_back({1'b1, bits});
                count = 0;
                bits = '0;
            end
        end
    endtask

    task automatic target(ref bytes_t q, input logic [31:0] addr, input int size);
        q.push_back(8'(size));
        for (int k = 0; k < size; k++)
            q.push_back(addr[8*k +: 8]);
    endtask

    bit free = 1'b1;

    always @(posedge clk)
        if (seg_release)
            free <= 1'b1;

    task automatic send(bytes_t q, logic cut);
        int words = (q.size() + 15) / 16;
        while (!free)
            @(posedge clk);
        free = 1'b0;
        for (int w = 0; w < words; w++) begin
            @(negedge clk);
            seg_valid = 1'b1;
            seg_first = w == 0;
            seg_last = w == words - 1;
            seg_len = 13'(q.size());
            seg_cut = cut;
            for (int k = 0; k < 16; k++)
                seg_data[8*k +: 8] = (16*w + k < q.size()) ? q[16*w + k] : 8'h00;
        end
        @(negedge clk);
        seg_valid = 1'b0;
        seg_first = 1'b0;
        seg_last = 1'b0;
    endtask

    localparam logic [2:0] BR = 3'd1;
    localparam logic [2:0] CALL = 3'd2;
    localparam logic [2:0] JMPI = 3'd3;
    localparam logic [2:0] CALLI = 3'd4;
    localparam logic [2:0] RET = 3'd5;
    localparam logic [2:0] HALT = 3'd7;

    // FILL TARGETS AGAINST A PLAIN ADD
    logic         fill_beat;
    logic [127:0] fill_raw;
    logic [26:0]  fill_line;
    logic [119:0] fill_fields;
    logic         fill_far_valid;
    logic [2:0]   fill_far_index;
    logic [30:0]  fill_far_target;

    tdu_walker_fill u_fill_check (
        .beat            (fill_beat),
        .raw             (fill_raw),
        .line            (fill_line),
        .high_up         (fill_line[26:9] + 18'd1),
        .high_down       (fill_line[26:9] - 18'd1),
        .heads           (),
        .fields          (fill_fields),
        .branches        (),
        .far_valid       (fill_far_valid),
        .far_index       (fill_far_index),
        .far_target      (fill_far_target),
        .first_valid     (),
        .first_index     (),
        .first_raw       (),
        .first_target    (),
        .first_fall      (),
        .first_low       (),
        .first_low_valid ()
    );

    task automatic check_fill();
        logic [30:0] want;
        logic [30:0] have;
        logic [14:0] field;
        logic [2:0]  kind;
        int          far;
        for (int n = 0; n < 2000; n++) begin
            fill_beat = 1'($urandom);
            fill_raw = {$urandom, $urandom, $urandom, $urandom};
            fill_line = 27'($urandom);
            if (n % 4 == 0)
                fill_line[8:0] = (n % 8 == 4) ? 9'h1FF - 9'($urandom_range(0, 3)) : 9'($urandom_range(0, 3));
            #1;
            far = -1;
            for (int k = 0; k < 8; k++) begin
                kind = fill_raw[16*k+13 +: 3];
                field = fill_fields[15*k +: 15];
                if (kind == BR || kind == CALL) begin
                    want = {fill_line, fill_beat, 3'(k)} + {{19{fill_raw[16*k+11]}}, fill_raw[16*k +: 12]};
                    have = {field[14] ? fill_line[26:9] - 18'd1 : field[13] ? fill_line[26:9] + 18'd1 : fill_line[26:9],
                            field[12:0]};
                    if (have !== want) begin
                        $display("FAIL fill target %08h for line %07h entry %0d, expected %08h", have, fill_line, k, want);
                        errors++;
                    end
                end else if (field !== {3'd0, fill_raw[16*k +: 12]}) begin
                    $display("FAIL fill field %04h for line %07h entry %0d", field, fill_line, k);
                    errors++;
                end
                if (k < 7 && kind == 3'd6 && far < 0)
                    far = k;
            end
            if (fill_far_valid !== (far >= 0) || (far >= 0 && fill_far_index !== 3'(far))) begin
                $display("FAIL fill far branch %0d at %0d, expected at %0d", fill_far_valid, fill_far_index, far);
                errors++;
            end else if (far >= 0) begin
                want = {fill_line, fill_beat, 3'(far)} +
                       {{4{fill_raw[16*far+10]}}, fill_raw[16*far +: 11], fill_raw[16*far+16 +: 16]};
                if (fill_far_target !== want) begin
                    $display("FAIL fill far target %08h for line %07h entry %0d, expected %08h",
                             fill_far_target, fill_line, far, want);
                    errors++;
                end
            end
        end
    endtask

    // CASES
    bytes_t q;
    longint loop_pops[$];
    int segments = 0;
    int ends = 0;

    always @(posedge clk)
        if (walk_done)
            ends++;

    initial begin
        // straight code into a one-line loop, three iterations
        put(32'h1000_0010, BR, 0, -6);
        // call and return
        put(32'h1000_0104, CALL, 1, 'h7E);
        put(32'h1000_0200, BR, 0, 4);
        put(32'h1000_0206, RET, 0, 0);
        // indirect branch, indirect call, return and cross return
        put(32'h1000_0302, JMPI, 0, 0);
        put(32'h1000_0480, CALLI, 1, 0);
        put(32'h1000_0500, RET, 0, 0);
        put(32'h1000_0484, RET, 0, 0);
        // far branch, far call back and return
        put_far(32'h1000_0700, 1'b0, 32'h1040_0000);
        put_far(32'h1040_0000, 1'b1, 32'h1000_0800);
        put(32'h1000_0800, RET, 0, 0);
        // loop beside a failing line that is prefetched but never entered
        put(32'h1000_0910, BR, 0, -8);
        put(32'h1000_0914, BR, 0, 'h76);
        failing[27'h080_0049] = 1'b1;
        // straight code into a failing line
        failing[27'h080_0059] = 1'b1;
        // block across a line edge, back to its start
        put(32'h1000_0C26, BR, 0, -11);
        // halt after a not-taken branch
        put(32'h1000_0D04, BR, 0, 8);
        put(32'h1000_0D10, HALT, 0, 0);
        // far branch in the last entry of a line
        put_far(32'h1000_0E1E, 1'b0, 32'h1000_0F00);
        // recursion ten calls deep, two more than the return stack holds
        put(32'h1000_2000, CALL, 0, 'h80);
        put(32'h1000_2100, BR, 0, 4);
        put(32'h1000_2102, CALL, 0, -1);
        put(32'h1000_2104, BR, 0, 2);
        put(32'h1000_2108, RET, 0, 0);
        // six indirect branches in one atom byte, their targets after it
        for (int k = 0; k < 6; k++)
            put(32'h1000_1000 + 32'h100 * k, JMPI, 0, 0);

        check_fill();
        repeat (5) @(posedge clk);
        rst_n = 1'b1;

        sync_header(q, 16'h0001, 8'd3, 32'h1000_0000);
        atoms(q, "EEN");
        send(q, 1'b0);
        expected.push_back(record(1, 0, 'h000103, 32'h1000_0000));
        expected.push_back(record(5, 0, 3, 32'h1000_0012));

        sync_header(q, 16'h0002, 8'd3, 32'h1000_0100);
        atoms(q, "ENE");
        send(q, 1'b0);
        expected.push_back(record(1, 0, 'h000203, 32'h1000_0100));
        expected.push_back(record(2, 0, 0, 32'h1000_0108));
        expected.push_back(record(4, 0, 0, 32'h1000_0108));
        expected.push_back(record(5, 0, 3, 32'h1000_0108));

        sync_header(q, 16'h0003, 8'd4, 32'h1000_0300);
        atoms(q, "EEEE");
        target(q, 32'h1000_0480, 2);
        q.push_back(8'h00);
        target(q, 32'h1000_0500, 2);
        target(q, 32'h1000_0600, 2);
        send(q, 1'b0);
        expected.push_back(record(1, 0, 'h000304, 32'h1000_0300));
        expected.push_back(record(3, 0, 0, 32'h1000_0480));
        expected.push_back(record(2, 1, 0, 32'h1000_0484));
        expected.push_back(record(3, 1, 0, 32'h1000_0500));
        expected.push_back(record(4, 0, 0, 32'h1000_0484));
        expected.push_back(record(4, 1, 0, 32'h1000_0600));
        expected.push_back(record(5, 0, 4, 32'h1000_0600));

        sync_header(q, 16'h0004, 8'd0, 32'h1000_0700);
        atoms(q, "EEE");
        send(q, 1'b1);
        expected.push_back(record(1, 0, 'h000400, 32'h1000_0700));
        expected.push_back(record(2, 0, 0, 32'h1040_0004));
        expected.push_back(record(4, 0, 0, 32'h1040_0004));
        expected.push_back(record(5, 1, 3, 32'h1040_0004));

        sync_header(q, 16'h0005, 8'd0, 32'h1000_0900);
        atoms(q, "EENE");
        send(q, 1'b0);
        expected.push_back(record(1, 0, 'h000500, 32'h1000_0900));
        expected.push_back(record(5, 0, 4, 32'h1000_0A00));

        sync_header(q, 16'h0006, 8'd0, 32'h1000_0B00);
        atoms(q, "E");
        send(q, 1'b0);
        expected.push_back(record(1, 0, 'h000600, 32'h1000_0B00));
        expected.push_back(record(6, 1, 0, 32'h1000_0B20));
        expected.push_back(record(5, 2, 0, 32'h1000_0B20));

        sync_header(q, 16'h0007, 8'd0, 32'h1001_0000);
        atoms(q, "N");
        send(q, 1'b0);
        expected.push_back(record(1, 0, 'h000700, 32'h1001_0000));
        expected.push_back(record(6, 2, 0, 32'h1001_0800));
        expected.push_back(record(5, 2, 0, 32'h1001_0800));

        sync_header(q, 16'h0008, 8'd0, 32'h1000_0C10);
        atoms(q, "EEEEEEEEEEN");
        send(q, 1'b0);
        expected.push_back(record(1, 0, 'h000800, 32'h1000_0C10));
        expected.push_back(record(5, 0, 11, 32'h1000_0C28));

        sync_header(q, 16'h0009, 8'd0, 32'h1000_0D00);
        atoms(q, "NE");
        send(q, 1'b0);
        expected.push_back(record(1, 0, 'h000900, 32'h1000_0D00));
        expected.push_back(record(6, 3, 0, 32'h1000_0D10));
        expected.push_back(record(5, 2, 1, 32'h1000_0D10));

        sync_header(q, 16'h000A, 8'd0, 32'h1000_0000);
        atoms(q, "EE");
        q.push_back(8'h05);
        atoms(q, "E");
        send(q, 1'b0);
        expected.push_back(record(1, 0, 'h000A00, 32'h1000_0000));
        expected.push_back(record(6, 3, 0, 32'h1000_0004));
        expected.push_back(record(5, 2, 2, 32'h1000_0004));

        sync_header(q, 16'h000B, 8'd0, 32'h1000_0E00);
        atoms(q, "E");
        send(q, 1'b0);
        expected.push_back(record(1, 0, 'h000B00, 32'h1000_0E00));
        expected.push_back(record(5, 0, 1, 32'h1000_0F00));

        sync_header(q, 16'h000C, 8'd0, 32'h1000_0000);
        for (int k = 0; k < 30; k++) begin
            atoms(q, "EEEEE");
            q.push_back(8'h00);
        end
        atoms(q, "N");
        send(q, 1'b0);
        expected.push_back(record(1, 0, 'h000C00, 32'h1000_0000));
        expected.push_back(record(5, 0, 151, 32'h1000_0012));

        sync_header(q, 16'h000D, 8'd0, 32'h1000_1000);
        atoms(q, "EEEEEE");
        for (int k = 1; k <= 6; k++)
            target(q, 32'h1000_1000 + 32'h100 * k, 2);
        send(q, 1'b0);
        expected.push_back(record(1, 0, 'h000D00, 32'h1000_1000));
        for (int k = 1; k <= 6; k++)
            expected.push_back(record(3, 0, 0, 32'h1000_1000 + 32'h100 * k));
        expected.push_back(record(5, 0, 6, 32'h1000_1600));

        sync_header(q, 16'h000E, 8'd0, 32'h1000_2000);
        atoms(q, {"E", {9{"NE"}}, {10{"EE"}}});
        target(q, 32'h1000_2104, 2);
        target(q, 32'h1000_2002, 2);
        send(q, 1'b0);
        expected.push_back(record(1, 0, 'h000E00, 32'h1000_2000));
        expected.push_back(record(2, 0, 0, 32'h1000_2002));
        for (int k = 0; k < 9; k++)
            expected.push_back(record(2, 0, 0, 32'h1000_2104));
        for (int k = 0; k < 8; k++)
            expected.push_back(record(4, 0, 0, 32'h1000_2104));
        expected.push_back(record(4, 1, 0, 32'h1000_2104));
        expected.push_back(record(4, 1, 0, 32'h1000_2002));
        expected.push_back(record(5, 0, 39, 32'h1000_2002));

        sync_header(q, 16'h000F, 8'd0, 32'h1000_1000);
        atoms(q, "E");
        send(q, 1'b0);
        expected.push_back(record(1, 0, 'h000F00, 32'h1000_1000));
        expected.push_back(record(6, 3, 0, 32'h1000_1000));
        expected.push_back(record(5, 2, 0, 32'h1000_1000));

        sync_header(q, 16'h0010, 8'd0, 32'h1000_0000);
        for (int k = 0; k < 4080; k++)
            q.push_back(8'hFF);
        atoms(q, "N");
        send(q, 1'b1);
        expected.push_back(record(1, 0, 'h001000, 32'h1000_0000));
        expected.push_back(record(5, 1, 24481, 32'h1000_0012));
        segments = 16;

        while (ends < segments && cycle < 100000)
            @(posedge clk);
        repeat (20) @(posedge clk);

        if (ends != segments) begin
            $display("FAIL %0d of %0d segments ended", ends, segments);
            errors++;
        end
        if (expected.size() != 0) begin
            $display("FAIL %0d records missing, next %s", expected.size(), show(expected[0]));
            errors++;
        end
        if (!coverage.exists(10'd0) || coverage[10'd0][17:16] != 2'b11) begin
            $display("FAIL coverage of the loop branch at 0x10000010");
            errors++;
        end
        for (int k = pops.size() - 6; k < pops.size(); k++) begin
            if (pops[k] - pops[k - 1] != 1) begin
                $display("FAIL loop across a line edge takes %0d cycles an iteration", pops[k] - pops[k - 1]);
                errors++;
            end
        end
        if (stat_fetch_max < 6'd10) begin
            $display("FAIL longest fetch %0d cycles", stat_fetch_max);
            errors++;
        end
        $display("%0d records checked, longest fetch %0d cycles", checked, stat_fetch_max);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
