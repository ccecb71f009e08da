module tdu_tb_result_sink (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         res_tvalid,
    output logic         res_tready,
    input  logic [127:0] res_tdata,
    input  logic [15:0]  res_tkeep,
    input  logic         res_tlast
);

    localparam logic [3:0] START = 4'd1;
    localparam logic [3:0] END = 4'd5;
    localparam logic [3:0] LOSS = 4'd7;

    // Back-pressure pattern: 0 always ready, 1 random, 2 random bursts of stall, 3 never ready
    bit           armed;
    int           mode;
    int           ready_percent;
    int           stall_left;
    int           run_left;

    int           errors;
    longint       beats;
    longint       stalled_cycles;
    longint       last_beat_cycle;
    longint       cycle;
    int           quiet_after_reset;

    logic         held;
    logic [127:0] held_data;
    logic [15:0]  held_keep;
    logic         held_last;

    initial begin
        res_tready = 1'b0;
        armed = 1'b0;
        mode = 0;
        ready_percent = 100;
        stall_left = 0;
        run_left = 0;
        errors = 0;
        beats = 0;
        stalled_cycles = 0;
        last_beat_cycle = 0;
        cycle = 0;
        quiet_after_reset = 0;
        held = 1'b0;
        held_data = '0;
        held_keep = '0;
        held_last = 1'b0;
    end

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t result stream: %s", $time, message);
    endfunction

    function automatic void set_pattern(input int pattern, input int percent);
        mode = pattern;
        ready_percent = percent;
    endfunction

    function automatic logic next_ready();
        case (mode)
            1: return $urandom_range(99) < ready_percent;
            2: begin
                if (stall_left > 0) begin
                    stall_left--;
                    return 1'b0;
                end
                if (run_left > 0) begin
                    run_left--;
                    return 1'b1;
                end
                run_left = $urandom_range(200, 20);
                stall_left = $urandom_range(400 - 4 * ready_percent, 10);
                return 1'b1;
            end
            3: return 1'b0;
            default: return 1'b1;
        endcase
    endfunction

    function automatic string kind(input logic [63:0] record);
        case (record[63:60])
            4'd1: return "START";
            4'd2: return "CALL";
            4'd3: return "IND";
            4'd4: return "RET";
            4'd5: return "END";
            4'd6: return "ERR";
            4'd7: return "LOSS";
            default: return "?";
        endcase
    endfunction

    // BEAT RULES
    function automatic void check_beat(input logic [127:0] data, input logic [15:0] keep, input logic last);
        logic [63:0] lower;
        logic [63:0] upper;
        logic [63:0] final_record;
        lower = data[63:0];
        upper = data[127:64];
        if (keep != 16'hFFFF && keep != 16'h00FF) begin
            fail($sformatf("tkeep 0x%04h", keep));
            return;
        end
        if (keep == 16'h00FF && upper != '0)
            fail($sformatf("one-record beat with upper bits 0x%016h", upper));
        if (keep == 16'hFFFF) begin
            if (lower[63:60] == END || lower[63:60] == LOSS)
                fail($sformatf("%s 0x%016h is not the last record of its beat", kind(lower), lower));
            if (upper[63:60] == START)
                fail($sformatf("beat holds 0x%016h and the START 0x%016h of the next segment", lower, upper));
            if (upper[63:60] == LOSS)
                fail($sformatf("LOSS 0x%016h shares a beat", upper));
        end
        final_record = (keep == 16'hFFFF) ? upper : lower;
        if (last != (final_record[63:60] == END || final_record[63:60] == LOSS))
            fail($sformatf("tlast %0d on a beat ending with %s 0x%016h", last, kind(final_record), final_record));
    endfunction

    always @(posedge core_clk) begin
        cycle = cycle + 1;
        quiet_after_reset = !core_rst_n ? 2 : (quiet_after_reset > 0 ? quiet_after_reset - 1 : 0);

        if (armed) begin
            // A beat offered and not taken must stay as it is.
            if (held && quiet_after_reset == 0) begin
                if (!res_tvalid)
                    fail($sformatf("tvalid dropped before tready, beat 0x%032h", held_data));
                else if (res_tdata != held_data || res_tkeep != held_keep || res_tlast != held_last)
                    fail($sformatf("beat changed while stalled: 0x%032h -> 0x%032h", held_data, res_tdata));
            end

            if (res_tvalid && res_tready) begin
                beats++;
                last_beat_cycle = cycle;
                check_beat(res_tdata, res_tkeep, res_tlast);
            end
            if (res_tvalid && !res_tready)
                stalled_cycles++;
        end

        held = armed && res_tvalid && !res_tready;
        held_data = res_tdata;
        held_keep = res_tkeep;
        held_last = res_tlast;

        res_tready <= armed ? next_ready() : 1'b0;
    end

endmodule
