module tdu_tb_fill_slave #(
    parameter int MAX_WORDS = 131072
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         cfg_rst_n,

    input  logic         fill_arvalid,
    output logic         fill_arready,
    input  logic [31:0]  fill_araddr,
    input  logic [7:0]   fill_arlen,
    input  logic [2:0]   fill_arsize,
    input  logic [1:0]   fill_arburst,
    input  logic [3:0]   fill_arid,

    output logic         fill_rvalid,
    input  logic         fill_rready,
    output logic [127:0] fill_rdata,
    output logic [1:0]   fill_rresp,
    output logic         fill_rlast,
    output logic [3:0]   fill_rid
);

    localparam logic [1:0] OKAY = 2'd0;
    localparam logic [1:0] SLVERR = 2'd2;
    localparam logic [1:0] DECERR = 2'd3;

    // MEMORY BEHIND THE PORT
    logic [127:0] image [0:MAX_WORDS-1];
    logic [31:0]  image_base;
    int           image_words;
    logic [31:0]  error_start;
    logic [31:0]  error_end;

    // Response timing, set per run
    bit           armed;
    int           latency_min;
    int           latency_max;
    int           arready_percent;
    bit           reorder;                // answer ready bursts of different IDs in any order
    bit           interleave;             // and interleave their beats

    // Bursts accepted and not yet ended, at most four per ID so that a rule break is still served
    logic [31:0]  burst_addr [16][4];
    longint       burst_ready [16][4];
    longint       burst_order [16][4];
    int           burst_count [16];
    int           burst_beat [16];

    // Statistics
    int           errors;
    int           reads;
    int           error_bursts;
    int           outstanding;
    int           max_outstanding;
    longint       cycle;
    longint       order_counter;

    // Previous-edge state for the AXI stability rules
    logic         held_arvalid;
    logic [31:0]  held_araddr;
    logic [3:0]   held_arid;
    int           reset_cycles;

    int           active_id;              // burst whose beat 1 is owed, when not interleaving

    initial begin
        fill_arready = 1'b0;
        fill_rvalid = 1'b0;
        fill_rdata = '0;
        fill_rresp = OKAY;
        fill_rlast = 1'b0;
        fill_rid = '0;
        armed = 1'b0;
        latency_min = 4;
        latency_max = 4;
        arready_percent = 100;
        reorder = 1'b0;
        interleave = 1'b0;
        errors = 0;
        reads = 0;
        error_bursts = 0;
        outstanding = 0;
        max_outstanding = 0;
        cycle = 0;
        order_counter = 0;
        held_arvalid = 1'b0;
        held_araddr = '0;
        held_arid = '0;
        reset_cycles = 0;
        active_id = -1;
        image_base = '0;
        image_words = 0;
        error_start = '0;
        error_end = '0;
        for (int id = 0; id < 16; id++) begin
            burst_count[id] = 0;
            burst_beat[id] = 0;
        end
    end

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t fill port: %s", $time, message);
    endfunction

    task automatic load(input string path, input logic [31:0] base, input int words,
                        input logic [31:0] fail_start, input logic [31:0] fail_end);
        for (int i = 0; i < MAX_WORDS; i++)
            image[i] = '0;
        $readmemh(path, image);
        image_base = base;
        image_words = words;
        error_start = fail_start;
        error_end = fail_end;
    endtask

    function automatic void set_timing(input int minimum, input int maximum, input int ready_percent,
                                       input bit any_order, input bit mixed_beats);
        latency_min = minimum;
        latency_max = maximum;
        arready_percent = ready_percent;
        reorder = any_order;
        interleave = mixed_beats;
    endfunction

    // RESPONSE CONTENT
    function automatic logic [1:0] beat_response(input logic [31:0] line_address, input int beat);
        logic [31:0] address;
        address = line_address + 32'(16 * beat);
        if (error_start != error_end && line_address >= error_start && line_address < error_end)
            return SLVERR;
        if (address >= image_base && (address - image_base) / 16 < 32'(image_words))
            return OKAY;
        return DECERR;
    endfunction

    function automatic logic [127:0] beat_data(input logic [31:0] line_address, input int beat);
        logic [31:0] address;
        address = line_address + 32'(16 * beat);
        if (beat_response(line_address, beat) == OKAY)
            return image[(address - image_base) / 16];
        return {4{32'hDEAD0000 | 32'(beat)}};
    endfunction

    function automatic bit eligible(input int id);
        return burst_count[id] > 0 && burst_ready[id][0] <= cycle;
    endfunction

    // Chooses the ID whose beat goes next, or -1
    function automatic int pick_id();
        int oldest;
        int candidates [16];
        int candidate_count;
        if (!interleave && active_id >= 0)
            return active_id;
        candidate_count = 0;
        oldest = -1;
        for (int id = 0; id < 16; id++) begin
            if (eligible(id)) begin
                candidates[candidate_count] = id;
                candidate_count++;
                if (oldest < 0 || burst_order[id][0] < burst_order[oldest][0])
                    oldest = id;
            end
        end
        if (candidate_count == 0)
            return -1;
        if (reorder || interleave)
            return candidates[$urandom_range(candidate_count - 1)];
        return oldest;
    endfunction

    // PORT PROCESS
    always @(posedge core_clk) begin
        int  id;
        bit  both_in_reset;
        cycle = cycle + 1;
        both_in_reset = !core_rst_n && !cfg_rst_n;
        reset_cycles = core_rst_n ? 0 : reset_cycles + 1;

        if (armed) begin
            // R handshake
            if (fill_rvalid && fill_rready) begin
                id = int'(fill_rid);
                if (burst_beat[id] == 1) begin
                    for (int k = 0; k < 3; k++) begin
                        burst_addr[id][k] = burst_addr[id][k + 1];
                        burst_ready[id][k] = burst_ready[id][k + 1];
                        burst_order[id][k] = burst_order[id][k + 1];
                    end
                    burst_count[id]--;
                    burst_beat[id] = 0;
                    outstanding--;
                    if (active_id == id)
                        active_id = -1;
                end else begin
                    burst_beat[id] = 1;
                end
            end

            // The fill engine holds rready low through a core reset once its synchronizer has acted.
            if (reset_cycles >= 4 && fill_rready)
                fail("fill_rready high during a core reset");

            // AR stability while waiting for arready
            if (held_arvalid && !both_in_reset) begin
                if (!fill_arvalid)
                    fail($sformatf("fill_arvalid withdrawn before arready (araddr 0x%08h)", held_araddr));
                else if (fill_araddr != held_araddr || fill_arid != held_arid)
                    fail($sformatf("AR changed while waiting: 0x%08h id %0d -> 0x%08h id %0d",
                                   held_araddr, held_arid, fill_araddr, fill_arid));
            end

            // AR handshake
            if (fill_arvalid && fill_arready) begin
                id = int'(fill_arid);
                reads++;
                if (fill_arlen != 8'd1 || fill_arsize != 3'd4 || fill_arburst != 2'd1)
                    fail($sformatf("read 0x%08h id %0d: arlen %0d arsize %0d arburst %0d, want 1 4 1",
                                   fill_araddr, fill_arid, fill_arlen, fill_arsize, fill_arburst));
                if (fill_araddr[4:0] != 5'd0)
                    fail($sformatf("read 0x%08h is not a line address x 32", fill_araddr));
                if (fill_arid[3] || fill_arid[2:0] != fill_araddr[7:5])
                    fail($sformatf("read 0x%08h carries id %0d, its bank is %0d", fill_araddr, fill_arid, fill_araddr[7:5]));
                if (burst_count[id] > 0)
                    fail($sformatf("read 0x%08h on id %0d while its burst for 0x%08h is outstanding",
                                   fill_araddr, fill_arid, burst_addr[id][0]));
                if (burst_count[id] < 4) begin
                    burst_addr[id][burst_count[id]] = fill_araddr;
                    burst_ready[id][burst_count[id]] = cycle + longint'($urandom_range(latency_max, latency_min));
                    burst_order[id][burst_count[id]] = order_counter;
                    burst_count[id]++;
                    order_counter++;
                    outstanding++;
                    if (outstanding > max_outstanding)
                        max_outstanding = outstanding;
                    if (beat_response(fill_araddr, 0) != OKAY || beat_response(fill_araddr, 1) != OKAY)
                        error_bursts++;
                end
            end
        end

        held_arvalid = armed && fill_arvalid && !fill_arready;
        held_araddr = fill_araddr;
        held_arid = fill_arid;

        // Next AR ready
        fill_arready <= armed && ($urandom_range(99) < arready_percent);

        // Next R beat, held while the fill engine stalls it
        if (!(fill_rvalid && !fill_rready)) begin
            id = armed ? pick_id() : -1;
            if (id >= 0) begin
                fill_rvalid <= 1'b1;
                fill_rid <= 4'(id);
                fill_rresp <= beat_response(burst_addr[id][0], burst_beat[id]);
                fill_rdata <= beat_data(burst_addr[id][0], burst_beat[id]);
                fill_rlast <= (burst_beat[id] == 1);
                if (!interleave)
                    active_id = id;
            end else begin
                fill_rvalid <= 1'b0;
                fill_rid <= 4'($urandom_range(15));
                fill_rresp <= OKAY;
                fill_rdata <= {4{$urandom()}};
                fill_rlast <= 1'b0;
            end
        end
    end

endmodule
