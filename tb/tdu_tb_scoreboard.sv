module tdu_tb_scoreboard #(
    parameter int MAX_RECORDS = 65536,
    parameter int MAX_SEGMENTS = 4096,
    parameter int MAX_ITEMS = 8200,
    parameter int MAX_PASSES = 4
) (
    input  logic         core_clk,
    input  logic         res_tvalid,
    input  logic         res_tready,
    input  logic [127:0] res_tdata,
    input  logic [15:0]  res_tkeep
);

    localparam logic [3:0] START = 4'd1;
    localparam logic [3:0] CALL = 4'd2;
    localparam logic [3:0] RET = 4'd4;
    localparam logic [3:0] END = 4'd5;
    localparam logic [3:0] ERR = 4'd6;
    localparam logic [3:0] LOSS = 4'd7;
    localparam logic [63:0] DEPTH_ERROR = 64'h6400_0000_0000_0000;

    localparam int PENDING = 0;
    localparam int COMPLETE = 1;
    localparam int PARTIAL = 2;
    localparam int LOST = 3;
    localparam int SKIPPED = 4;
    localparam int WRONG = 5;
    localparam int DROPPED = 6;                     // dropped by the run's own choice, gives no record

    // CASE RECORDS
    logic [63:0] expected [0:MAX_RECORDS-1];
    logic [31:0] segment_table [0:MAX_SEGMENTS-1];
    int          record_count;
    int          segment_count;

    // Items expected in order: a case segment in some pass, or a segment the bench made up
    int          item_count;
    int          item_segment [0:MAX_ITEMS-1];       // -1 for a made-up segment
    int          item_pass [0:MAX_ITEMS-1];
    int          item_status [0:MAX_ITEMS-1];
    int          item_span [0:MAX_ITEMS-1];          // segments that the item stands for
    longint      item_start_cycle [0:MAX_ITEMS-1];   // cycle of its START beat
    longint      item_end_cycle [0:MAX_ITEMS-1];     // cycle of its END beat
    logic [63:0] extra_start [0:MAX_ITEMS-1];
    logic [63:0] extra_end [0:MAX_ITEMS-1];

    // Cursor
    bit          armed;
    int          item;
    int          position;                          // -1 between segments
    logic [63:0] current [$];
    bit          exact;                             // expect.hex holds the merge unit's fields as they will come
    bit          resync;                            // segments may be missing ahead of the next START
    bit          gap_open;                          // so may every later START
    int          landed [$];                        // item found by each resync
    bit          loss_allowed;
    int          lossless_pass;                     // items of this pass and later must not be lost
    bit          discarding;
    bit          after_loss;                        // the last record was a LOSS

    // Merge unit model
    logic [31:0] stack_address [16];
    bit          stack_known [16];
    int          stack_size;
    int          depth;
    bit          depth_checked;

    // Results
    int          errors;
    int          notes;
    longint      cycle;
    longint      received;
    int          lost_segments;
    int          loss_records;
    int          complete_segments;
    longint      branches;
    int          cuts;
    int          epoch_segments;                   // counters since the last core reset
    longint      epoch_branches;
    int          epoch_cuts;
    int          epoch_lost;
    int          held_lost;                        // lost at the end of the trace, no LOSS record yet
    int          pass_segments [MAX_PASSES];
    longint      pass_branches [MAX_PASSES];
    int          pass_lost [MAX_PASSES];
    int          pass_loss_records [MAX_PASSES];

    initial begin
        armed = 1'b0;
        errors = 0;
        notes = 0;
        cycle = 0;
        record_count = 0;
        segment_count = 0;
        item_count = 0;
        restart();
    end

    function automatic void fail(input string message);
        errors++;
        if (errors <= 30)
            $display("ERROR %0t records: %s", $time, message);
    endfunction

    function automatic void note(input string message);
        notes++;
        if (notes <= 10)
            $display("note %0t records: %s", $time, message);
    endfunction

    task automatic load(input string directory, input int records, input int segments);
        $readmemh({directory, "/expect.hex"}, expected);
        $readmemh({directory, "/segs.hex"}, segment_table);
        record_count = records;
        segment_count = segments;
    endtask

    function automatic int first_record(input int segment);
        return int'(segment_table[segment][31:16]);
    endfunction

    function automatic int records_of(input int segment);
        return int'(segment_table[segment][15:0]);
    endfunction

    // Checks that segs.hex tiles expect.hex and that each segment runs START to END.
    function automatic int check_case();
        int problems;
        int next;
        problems = 0;
        next = 0;
        for (int s = 0; s < segment_count; s++) begin
            int first;
            int count;
            first = first_record(s);
            count = records_of(s);
            if (first != next || count < 2 || first + count > record_count) begin
                problems++;
                if (problems <= 5)
                    $display("ERROR case: segment %0d at record %0d with %0d records", s, first, count);
            end else if (expected[first][63:60] != START || expected[first + count - 1][63:60] != END) begin
                problems++;
                if (problems <= 5)
                    $display("ERROR case: segment %0d does not run from START to END", s);
            end
            next = first + count;
        end
        if (next != record_count) begin
            problems++;
            $display("ERROR case: segments cover %0d of %0d records", next, record_count);
        end
        return problems;
    endfunction

    // EXPECTED ORDER
    function automatic void restart();
        item = 0;
        position = -1;
        current.delete();
        exact = 1'b1;
        resync = 1'b0;
        gap_open = 1'b0;
        landed.delete();
        loss_allowed = 1'b0;
        lossless_pass = MAX_PASSES;
        discarding = 1'b0;
        after_loss = 1'b0;
        received = 0;
        lost_segments = 0;
        loss_records = 0;
        complete_segments = 0;
        branches = 0;
        cuts = 0;
        epoch_segments = 0;
        epoch_branches = 0;
        epoch_cuts = 0;
        epoch_lost = 0;
        held_lost = 0;
        for (int p = 0; p < MAX_PASSES; p++) begin
            pass_segments[p] = 0;
            pass_branches[p] = 0;
            pass_lost[p] = 0;
            pass_loss_records[p] = 0;
        end
        merge_reset();
    endfunction

    // A new case in the same simulation starts with no items
    function automatic void new_case();
        item_count = 0;
        restart();
    endfunction

    function automatic void add_pass(input int pass);
        for (int s = 0; s < segment_count; s++)
            add_segment(s, pass);
    endfunction

    function automatic void add_segment(input int segment, input int pass);
        if (item_count >= MAX_ITEMS)
            return;
        item_segment[item_count] = segment;
        item_pass[item_count] = pass;
        item_status[item_count] = PENDING;
        item_span[item_count] = 1;
        item_count++;
    endfunction

    // Segments that the bench plays itself and that must all be lost, in one LOSS record
    function automatic void add_lost_run(input int count, input int pass);
        item_segment[item_count] = -1;
        item_pass[item_count] = pass;
        item_status[item_count] = PENDING;
        item_span[item_count] = count;
        item_count++;
    endfunction

    // A segment that the run drops with DECODE_EN = 0 or before a configuration copy
    function automatic void drop_item(input int index);
        item_status[index] = DROPPED;
    endfunction

    // A segment of one sync and padding: START, then END with no branches at the sync address.
    // It closes the given pass and is counted with it.
    function automatic void add_empty_segment(input logic [15:0] sequence_number, input logic [7:0] sync_depth,
                                              input logic [31:0] address, input int pass);
        item_segment[item_count] = -1;
        item_pass[item_count] = pass;
        item_status[item_count] = PENDING;
        extra_start[item_count] = {START, 4'd0, sequence_number, sync_depth, address};
        extra_end[item_count] = {END, 4'd0, 24'd0, address};
        item_span[item_count] = 1;
        item_count++;
    endfunction

    function automatic bit finished();
        int next;
        next = item;
        while (next < item_count && item_status[next] == DROPPED)
            next++;
        return next >= item_count && position < 0 && !discarding;
    endfunction

    // Segment that the next START opens, for the bench's own waits
    function automatic int next_item();
        return item;
    endfunction

    // A core reset: the segment in flight is cut short, the merge unit starts empty,
    // and segments whose sync came before the configuration copy never appear.
    function automatic void core_reset();
        if (position >= 0 && item < item_count) begin
            item_status[item] = PARTIAL;
            item++;
        end
        if (discarding && item < item_count) begin
            item++;
            discarding = 1'b0;
        end
        position = -1;
        current.delete();
        resync = 1'b1;
        exact = 1'b0;
        merge_reset();
        epoch_segments = 0;
        epoch_branches = 0;
        epoch_cuts = 0;
        epoch_lost = 0;
        held_lost = 0;
    endfunction

    // Trace dropped for want of a configuration, with the merge unit left running. Segments handed
    // out before the drop still come out long after it, so any later START may skip ahead, and the
    // bench checks afterwards that only segments of the dropped window are missing.
    function automatic void allow_gap();
        resync = 1'b1;
        gap_open = 1'b1;
        exact = 1'b0;
    endfunction

    // The remaining segments were lost at the end of the trace. Their LOSS record stays in the
    // dispatcher until a later hand-out, which the trace no longer brings.
    function automatic void hold_losses();
        for (; item < item_count; item++) begin
            if (!loss_allowed || item_pass[item] >= lossless_pass)
                fail($sformatf("%s lost at the end of the trace, which must not lose it", describe(item)));
            item_status[item] = LOST;
            pass_lost[item_pass[item]]++;
            held_lost++;
        end
    endfunction

    // MERGE UNIT MODEL
    function automatic void merge_reset();
        stack_size = 0;
        depth = 0;
        depth_checked = 1'b0;
    endfunction

    function automatic void merge_forget();
        for (int i = 0; i < 16; i++)
            stack_known[i] = 1'b0;
    endfunction

    function automatic void merge_record(input logic [63:0] record, ref logic [63:0] out [$]);
        case (record[63:60])
            START: begin
                out.push_back(record);
                if (depth_checked && depth != int'(record[39:32])) begin
                    out.push_back(DEPTH_ERROR);
                    merge_forget();
                end
                depth = int'(record[39:32]);
                depth_checked = 1'b1;
            end
            CALL: begin
                if (stack_size == 16) begin
                    for (int i = 0; i < 15; i++) begin
                        stack_address[i] = stack_address[i + 1];
                        stack_known[i] = stack_known[i + 1];
                    end
                    stack_size = 15;
                end
                stack_address[stack_size] = record[31:0];
                stack_known[stack_size] = 1'b1;
                stack_size++;
                if (depth < 255)
                    depth++;
                out.push_back(record);
            end
            RET: begin
                logic [1:0] resolution;
                resolution = 2'd0;
                if (stack_size == 0) begin
                    if (record[56])
                        resolution = 2'd2;
                end else begin
                    stack_size--;
                    if (record[56])
                        resolution = !stack_known[stack_size] ? 2'd2
                                   : (stack_address[stack_size] == record[31:0] ? 2'd1 : 2'd3);
                end
                if (depth > 0)
                    depth--;
                out.push_back({record[63:59], resolution, record[56:0]});
            end
            END: begin
                out.push_back(record);
                if (record[56] || record[57]) begin
                    merge_forget();
                    depth_checked = 1'b0;
                end
            end
            default:
                out.push_back(record);
        endcase
    endfunction

    function automatic void merge_loss();
        merge_forget();
        depth_checked = 1'b0;
    endfunction

    // Dropped segments leave the merge unit as a loss does, but give no record.
    function automatic void skip_dropped();
        while (item < item_count && item_status[item] == DROPPED) begin
            item++;
            exact = 1'b0;
            merge_loss();
        end
    endfunction

    // Records of one item as the merge unit gives them, from the model or verbatim from the case.
    // expect.hex starts from an empty merge unit, so only the first pass can be taken verbatim.
    function automatic void build_item(input int index);
        logic [63:0] modelled [$];
        int          segment;
        modelled.delete();
        current.delete();
        segment = item_segment[index];
        if (segment < 0) begin
            merge_record(extra_start[index], modelled);
            merge_record(extra_end[index], modelled);
        end else begin
            for (int r = first_record(segment); r < first_record(segment) + records_of(segment); r++) begin
                logic [63:0] record;
                record = expected[r];
                if (record == DEPTH_ERROR)
                    continue;
                if (record[63:60] == RET)
                    record[58:57] = 2'd0;
                merge_record(record, modelled);
            end
        end
        if (exact && segment >= 0 && item_pass[index] == 0) begin
            for (int r = first_record(segment); r < first_record(segment) + records_of(segment); r++)
                current.push_back(expected[r]);
            if (!same(modelled, current))
                note($sformatf("merge fields of segment %0d differ from the bench's reading of the merge rules", segment));
        end else begin
            current = modelled;
        end
    endfunction

    function automatic bit same(ref logic [63:0] a [$], ref logic [63:0] b [$]);
        if (a.size() != b.size())
            return 1'b0;
        foreach (a[i])
            if (a[i] !== b[i])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic string describe(input int index);
        if (item_span[index] > 1)
            return $sformatf("%0d bench segments to be lost together (item %0d)", item_span[index], index);
        if (item_segment[index] < 0)
            return $sformatf("bench segment (item %0d)", index);
        return $sformatf("segment %0d of pass %0d", item_segment[index], item_pass[index]);
    endfunction

    // RECORD CHECK
    function automatic void account_end(input logic [63:0] record);
        complete_segments++;
        epoch_segments++;
        branches += longint'(record[55:32]);
        epoch_branches += longint'(record[55:32]);
        pass_segments[item_pass[item]]++;
        pass_branches[item_pass[item]] += longint'(record[55:32]);
        if (record[56]) begin
            cuts++;
            epoch_cuts++;
        end
    endfunction

    function automatic void take(input logic [63:0] record);
        received++;

        if (discarding) begin
            if (record[63:60] == END) begin
                discarding = 1'b0;
                item++;
                return;
            end
            if (record[63:60] != START && record[63:60] != LOSS)
                return;
            discarding = 1'b0;
            item++;
        end

        if (position < 0) begin
            skip_dropped();
            if (record[63:60] == LOSS) begin
                int count;
                int remaining;
                count = int'(record[55:32]);
                loss_records++;
                if (!loss_allowed)
                    fail($sformatf("LOSS 0x%016h ahead of %s in a run that must not lose segments",
                                   record, item < item_count ? describe(item) : "the end"));
                if (count == 0 || record[59:56] != 4'd0 || record[31:0] != 32'd0)
                    fail($sformatf("malformed LOSS 0x%016h", record));
                if (after_loss)
                    fail($sformatf("LOSS 0x%016h follows another LOSS; consecutive losses take one record", record));
                after_loss = 1'b1;
                if (item < item_count)
                    pass_loss_records[item_pass[item]]++;
                remaining = count;
                while (remaining > 0) begin
                    skip_dropped();
                    if (item >= item_count) begin
                        fail($sformatf("LOSS 0x%016h counts past the last segment", record));
                        break;
                    end
                    if (item_pass[item] >= lossless_pass)
                        fail($sformatf("LOSS 0x%016h counts %s, which must not be lost", record, describe(item)));
                    if (item_span[item] > remaining)
                        fail($sformatf("LOSS 0x%016h counts %0d segments, %0d too few for %s", record, count,
                                       item_span[item] - remaining, describe(item)));
                    remaining -= item_span[item];
                    item_status[item] = LOST;
                    pass_lost[item_pass[item]] += item_span[item];
                    item++;
                end
                lost_segments += count;
                epoch_lost += count;
                exact = 1'b0;
                merge_loss();
                return;
            end
            after_loss = 1'b0;
            if (record[63:60] != START) begin
                fail($sformatf("0x%016h where a START or LOSS was due (%s)", record,
                               item < item_count ? describe(item) : "after the last segment"));
                discarding = item < item_count;
                return;
            end
            if (resync) begin
                int found;
                int landed_from;
                found = -1;
                for (int i = item; i < item_count && found < 0; i++) begin
                    logic [63:0] opening;
                    opening = item_segment[i] < 0 ? extra_start[i] : expected[first_record(item_segment[i])];
                    if (opening == record)
                        found = i;
                end
                if (found < 0) begin
                    fail($sformatf("START 0x%016h matches no segment from %s on", record,
                                   item < item_count ? describe(item) : "the end"));
                    discarding = item < item_count;
                    return;
                end
                landed_from = item;
                for (int i = item; i < found; i++)
                    item_status[i] = SKIPPED;
                if (found > landed_from)
                    merge_loss();
                item = found;
                landed.push_back(found);
                resync = gap_open;
                if (found > landed_from)
                    $display("bench: %0t records resume at %s", $time, describe(found));
            end
            if (item >= item_count) begin
                fail($sformatf("START 0x%016h after the last segment", record));
                return;
            end
            build_item(item);
            position = 0;
            item_start_cycle[item] = cycle;
        end

        if (record !== current[position]) begin
            fail($sformatf("%s record %0d: expected 0x%016h got 0x%016h", describe(item), position,
                           current[position], record));
            item_status[item] = WRONG;
            position = -1;
            discarding = record[63:60] != END;
            if (!discarding)
                item++;
            return;
        end

        position++;
        if (position == current.size()) begin
            item_status[item] = COMPLETE;
            item_end_cycle[item] = cycle;
            account_end(record);
            item++;
            position = -1;
        end
    endfunction

    always @(posedge core_clk) begin
        cycle = cycle + 1;
        if (armed && res_tvalid && res_tready) begin
            take(res_tdata[63:0]);
            if (res_tkeep == 16'hFFFF)
                take(res_tdata[127:64]);
        end
    end

endmodule
