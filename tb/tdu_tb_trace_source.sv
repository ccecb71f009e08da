module tdu_tb_trace_source #(
    parameter int MAX_LINES = 65536
) (
    input  logic         core_clk,
    output logic         trc_valid,
    output logic [127:0] trc_data
);

    // TRACE IMAGE
    logic [131:0] lines [0:MAX_LINES-1];
    int           line_count;

    // Sync positions, found the way the dispatcher finds them
    int           sync_count;
    int           sync_line [0:4095];     // line that holds the first of the seven zeros
    longint       sync_byte [0:4095];     // stream byte of that zero, valid bytes only
    longint       valid_bytes;            // valid bytes in the whole trace

    // Ingress bookkeeping, counted over everything driven
    longint       cycle_count;            // core cycles since time zero
    longint       words_driven;           // words with trc_valid = 1
    longint       bytes_driven;
    int           position;               // next line of the current pass
    bit           busy;

    initial begin
        trc_valid = 1'b0;
        trc_data = '0;
        line_count = 0;
        sync_count = 0;
        cycle_count = 0;
        words_driven = 0;
        bytes_driven = 0;
        position = 0;
        busy = 1'b0;
    end

    always @(posedge core_clk)
        cycle_count <= cycle_count + 1;

    task automatic load(input string path, input int count);
        for (int i = 0; i < MAX_LINES; i++)
            lines[i] = '0;
        $readmemh(path, lines);
        line_count = count;
        scan_syncs();
    endtask

    function automatic void scan_syncs();
        int     zeros;
        longint position;
        position = 0;
        zeros = 0;
        sync_count = 0;
        for (int i = 0; i < line_count; i++) begin
            if (lines[i][128]) begin
                for (int b = 0; b < 16; b++) begin
                    logic [7:0] value;
                    value = lines[i][8*b +: 8];
                    if (value == 8'h80 && zeros >= 7 && sync_count < 4096) begin
                        sync_byte[sync_count] = position - 7;
                        sync_line[sync_count] = line_of_byte(position - 7);
                        sync_count++;
                    end
                    zeros = (value == 8'h00) ? zeros + 1 : 0;
                    position++;
                end
            end
        end
        valid_bytes = position;
    endfunction

    // Line index that holds a given valid stream byte
    function automatic int line_of_byte(input longint target);
        longint position;
        position = 0;
        for (int i = 0; i < line_count; i++) begin
            if (lines[i][128]) begin
                if (target < position + 16)
                    return i;
                position += 16;
            end
        end
        return line_count;
    endfunction

    function automatic logic [7:0] stream_byte(input longint target);
        int line;
        line = line_of_byte(target);
        if (line >= line_count)
            return 8'h00;
        return lines[line][8 * (target - 16 * valid_lines_before(line)) +: 8];
    endfunction

    // DRIVERS
    // Inputs change a little after the edge. Driven from a task, they would
    // change within the edge's own time step, and a gate-level model may then
    // sample them before or after the change, flop by flop.
    localparam realtime DRIVE_SKEW = 0.1ns;

    // Data is not trace while trc_valid is low, so it carries a pattern instead of zeros.
    task automatic drive(input logic valid, input logic [127:0] data);
        @(posedge core_clk);
        #DRIVE_SKEW;
        trc_valid <= valid;
        trc_data <= valid ? data : {4{$urandom()}};
        if (valid) begin
            words_driven++;
            bytes_driven += 16;
        end
    endtask

    task automatic idle(input int cycles);
        repeat (cycles)
            drive(1'b0, '0);
    endtask

    // Replaces the bytes ahead of the first sync with padding, for a replay that follows an open segment,
    // and the bytes of the last line from stream byte end_byte on, for a cut after a sync's payload.
    task automatic play(input int first, input int last, input bit pad_to_first_sync = 1'b0,
                        input longint end_byte = -1);
        busy = 1'b1;
        position = first;
        for (int i = first; i <= last && i < line_count; i++) begin
            logic [127:0] data;
            data = lines[i][127:0];
            if (pad_to_first_sync && sync_count > 0 && i <= sync_line[0]) begin
                longint first_byte;
                first_byte = sync_byte[0] - 16 * valid_lines_before(i);
                for (int b = 0; b < 16; b++)
                    if (i < sync_line[0] || b < first_byte)
                        data[8*b +: 8] = 8'h00;
            end
            if (i == last && end_byte >= 0) begin
                longint line_byte;
                line_byte = 16 * valid_lines_before(i);
                for (int b = 0; b < 16; b++)
                    if (line_byte + b >= end_byte)
                        data[8*b +: 8] = 8'h00;
            end
            drive(lines[i][128], data);
            position = i + 1;
        end
        busy = 1'b0;
    endtask

    function automatic longint valid_lines_before(input int line);
        longint count;
        count = 0;
        for (int i = 0; i < line && i < line_count; i++)
            if (lines[i][128])
                count++;
        return count;
    endfunction

    // A sync with no packets after it, which closes the segment ahead of it
    task automatic send_sync(input logic [15:0] sequence_number, input logic [7:0] depth, input logic [31:0] address);
        logic [127:0] data;
        data = '0;
        data[7*8 +: 8] = 8'h80;
        data[8*8 +: 16] = sequence_number;
        data[10*8 +: 8] = depth;
        data[11*8 +: 32] = address;
        drive(1'b1, data);
    endtask

    // Syncs with no packets, 15 bytes each, back to back at line rate. None of them is decoded, so
    // the payload carries only a count. The last word is padded with zeros.
    task automatic send_bare_syncs(input int count);
        logic [127:0] data;
        int           fill;
        data = '0;
        fill = 0;
        for (int i = 0; i < count; i++) begin
            logic [119:0] sync;
            sync = '0;
            sync[7*8 +: 8] = 8'h80;
            sync[8*8 +: 16] = 16'(i);
            for (int b = 0; b < 15; b++) begin
                data[8*fill +: 8] = sync[8*b +: 8];
                fill++;
                if (fill == 16) begin
                    drive(1'b1, data);
                    data = '0;
                    fill = 0;
                end
            end
        end
        if (fill != 0)
            drive(1'b1, data);
    endtask

    task automatic stop();
        @(posedge core_clk);
        #DRIVE_SKEW;
        trc_valid <= 1'b0;
        trc_data <= '0;
    endtask

endmodule
