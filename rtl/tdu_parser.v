// Trace parser that decodes a buffered segment four bytes a cycle into atom and target queues.
module tdu_parser (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         seg_valid,
    input  wire         seg_first,
    input  wire         seg_last,
    input  wire [127:0] seg_data,
    input  wire [12:0]  seg_len,
    input  wire         seg_cut,
    output reg          seg_release,
    output reg          sync_valid,
    output reg  [15:0]  sync_seq,
    output reg  [7:0]   sync_depth,
    output reg  [31:0]  sync_addr,
    output reg          sync_cut,
    output wire         atom_valid,
    output wire         atom_taken,
    input  wire         atom_pop,
    output wire         target_valid,
    output wire [31:0]  target_addr,
    input  wire         target_pop,
    output reg          parse_done,
    output reg          parse_error,
    input  wire         walk_done
);

    localparam P_IDLE = 2'd0;
    localparam P_RUN  = 2'd1;
    localparam P_DONE = 2'd2;

    integer i;
    integer j;

    reg  [1:0]   state;
    reg  [7:0]   write_addr;
    reg  [7:0]   read_addr;
    reg  [7:0]   last_word;
    reg          words_left;
    reg          read_valid;
    reg          released;
    reg          pend_ready;
    reg  [12:0]  pend_len;
    reg          pend_cut;
    reg  [127:0] word;
    reg          word_valid;
    reg  [1:0]   group;
    reg          sync_group;
    reg  [12:0]  bytes_left;
    reg  [2:0]   pay_left;
    reg  [1:0]   pay_pos;
    reg  [31:0]  last_target;

    localparam TARGETS = 16;
    localparam TARGET_BITS = 5;

    wire [8:0]   atom_count;
    wire [TARGET_BITS-1:0] target_count;
    wire [127:0] ram_rdata;

    wire start = state == P_IDLE && pend_ready;
    wire read_en = state == P_RUN && words_left && !seg_valid && (!word_valid || group[1]);
    wire [7:0] ram_addr = seg_valid ? (seg_first ? 8'd0 : write_addr) : read_addr;

    // SEGMENT BUFFER
    tdu_ram_256x128 u_buffer (
        .clk   (clk),
        .ce    (seg_valid || read_en),
        .we    (seg_valid),
        .addr  (ram_addr),
        .wdata (seg_data),
        .rdata (ram_rdata)
    );

    always @(posedge clk) begin
        if (!rst_n)
            write_addr <= 8'd0;
        else if (seg_valid)
            write_addr <= ram_addr + 8'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            pend_ready <= 1'b0;
        else if (seg_valid && seg_last)
            pend_ready <= 1'b1;
        else if (start)
            pend_ready <= 1'b0;
    end

    always @(posedge clk) begin
        if (seg_valid && seg_last) begin
            pend_len <= seg_len;
            pend_cut <= seg_cut;
        end
    end

    // GROUP DECODE
    reg  [31:0] group_bytes;
    reg  [3:0]  live;
    reg  [7:0]  byte_value;
    reg  [2:0]  next_pay_left;
    reg  [1:0]  next_pay_pos;
    reg  [31:0] next_target;
    reg  [23:0] atom_bits;
    reg  [4:0]  atom_total;
    reg  [2:0]  atom_span;
    reg  [5:0]  atom_field;
    reg  [1:0]  target_total;
    reg  [31:0] target_first;
    reg  [31:0] target_second;
    reg         bad;

    always @* begin
        group_bytes = word[32*group +: 32];
        for (i = 0; i < 4; i = i + 1)
            live[i] = bytes_left > i[12:0] && !(sync_group && i < 3);
        next_pay_left = pay_left;
        next_pay_pos = pay_pos;
        next_target = last_target;
        atom_bits = 24'd0;
        atom_total = 5'd0;
        atom_span = 3'd0;
        atom_field = 6'd0;
        target_total = 2'd0;
        target_first = 32'd0;
        target_second = 32'd0;
        bad = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            byte_value = group_bytes[8*i +: 8];
            if (live[i] && !bad) begin
                if (next_pay_left != 3'd0) begin
                    for (j = 0; j < 4; j = j + 1)
                        if (next_pay_pos == j[1:0])
                            next_target[8*j +: 8] = byte_value;
                    next_pay_pos = next_pay_pos + 2'd1;
                    next_pay_left = next_pay_left - 3'd1;
                    if (next_pay_left == 3'd0) begin
                        if (target_total == 2'd0)
                            target_first = next_target;
                        else
                            target_second = next_target;
                        target_total = target_total + 2'd1;
                    end
                end else if (byte_value == 8'h00) begin
                    next_pay_left = 3'd0;
                end else if (byte_value <= 8'h04) begin
                    next_pay_left = byte_value[2:0];
                    next_pay_pos = 2'd0;
                end else if (byte_value[7] && byte_value[6:1] != 6'd0) begin
                    atom_span = byte_value[6] ? 3'd6 : byte_value[5] ? 3'd5 : byte_value[4] ? 3'd4 :
                                byte_value[3] ? 3'd3 : byte_value[2] ? 3'd2 : 3'd1;
                    atom_field = byte_value[5:0] & ~(6'h3F << atom_span);
                    atom_bits = atom_bits | ({18'd0, atom_field} << atom_total);
                    atom_total = atom_total + {2'd0, atom_span};
                end else begin
                    bad = 1'b1;
                end
            end
        end
    end

    // A group is taken whole, or waits until both queues have room for it.
    wire decode = state == P_RUN && word_valid;
    wire room = {1'b0, atom_count} + {5'd0, atom_total} <= 10'd256 &&
                {1'b0, target_count} + {{TARGET_BITS-1{1'b0}}, target_total} <= TARGETS;
    wire accept = decode && room;
    wire last_group = bytes_left <= 13'd4;
    wire truncated = next_pay_left != 3'd0 && !sync_cut;
    wire load = state == P_RUN && read_valid && (!word_valid || (accept && group == 2'd3));
    wire finish = accept && (bad || last_group);

    // WORD FETCH
    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= read_en && !load;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            read_addr <= 8'd0;
            last_word <= pend_len[11:4] - {7'd0, pend_len[3:0] == 4'd0};
            words_left <= 1'b1;
        end else if (load) begin
            read_addr <= read_addr + 8'd1;
            words_left <= read_addr != last_word;
        end
    end

    always @(posedge clk) begin
        if (load)
            word <= ram_rdata;
    end

    always @(posedge clk) begin
        if (!rst_n || start) begin
            word_valid <= 1'b0;
        end else if (load) begin
            word_valid <= 1'b1;
        end else if (accept && group == 2'd3) begin
            word_valid <= 1'b0;
        end
    end

    // DECODE POSITION
    always @(posedge clk) begin
        if (load && read_addr == 8'd0) begin
            group <= 2'd3;
            sync_group <= 1'b1;
            bytes_left <= pend_len - 13'd12;
            pay_left <= 3'd0;
            pay_pos <= 2'd0;
            last_target <= ram_rdata[119:88];
        end else if (accept) begin
            group <= group + 2'd1;
            sync_group <= 1'b0;
            bytes_left <= bytes_left - 13'd4;
            pay_left <= next_pay_left;
            pay_pos <= next_pay_pos;
            last_target <= next_target;
        end
    end

    // SYNC FIELDS
    always @(posedge clk) begin
        if (load && read_addr == 8'd0) begin
            sync_seq <= ram_rdata[79:64];
            sync_depth <= ram_rdata[87:80];
            sync_addr <= ram_rdata[119:88];
        end
    end

    always @(posedge clk) begin
        if (start)
            sync_cut <= pend_cut;
    end

    // SEGMENT STATE
    always @(posedge clk) begin
        if (!rst_n || walk_done) begin
            state <= P_IDLE;
            sync_valid <= 1'b0;
            parse_done <= 1'b0;
            parse_error <= 1'b0;
        end else if (start) begin
            state <= P_RUN;
        end else begin
            if (load && read_addr == 8'd0)
                sync_valid <= 1'b1;
            if (finish) begin
                state <= P_DONE;
                parse_done <= !bad && !truncated;
                parse_error <= bad || truncated;
            end
        end
    end

    // BUFFER RELEASE
    wire stop_early = (state == P_RUN && (walk_done || (finish && bad))) && !released;

    always @(posedge clk) begin
        if (!rst_n) begin
            seg_release <= 1'b0;
            released <= 1'b1;
        end else begin
            seg_release <= (load && !released && read_addr == last_word) || stop_early;
            if (start)
                released <= 1'b0;
            else if ((load && read_addr == last_word) || stop_early)
                released <= 1'b1;
        end
    end

    // QUEUES
    tdu_parser_atoms u_atoms (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .flush      (walk_done),
        .push       (accept),
        .push_bits  (atom_bits),
        .push_count (atom_total),
        .pop        (atom_pop),
        .count      (atom_count),
        .valid      (atom_valid),
        .head       (atom_taken)
    );

    tdu_parser_targets #(
        .DEPTH      (TARGETS),
        .COUNT_BITS (TARGET_BITS)
    ) u_targets (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .flush       (walk_done),
        .push_count  (accept ? target_total : 2'd0),
        .push_first  (target_first),
        .push_second (target_second),
        .pop         (target_pop),
        .count       (target_count),
        .valid       (target_valid),
        .head        (target_addr)
    );

endmodule
