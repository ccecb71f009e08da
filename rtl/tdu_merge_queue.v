// Six-entry record queue in front of the merge unit for one tile.
module tdu_merge_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [63:0] in_data,
    output reg         in_ready,
    input  wire        pop,
    output wire        nonempty,
    output wire [63:0] head
);

    localparam DEPTH = 6;

    reg  [2:0] write_ptr;
    reg  [2:0] read_ptr;
    reg  [2:0] count;

    // ENTRIES
    // Records land here straight from the tile's output register, so no logic
    // sits between the long spine wire and the flops.
    wire [DEPTH*64-1:0] entries;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire       entry_clk;
            reg [63:0] record;

            tdu_clock_gate u_gate (
                .clk         (clk),
                .enable      (in_valid && (write_ptr == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                record <= in_data;
            end

            assign entries[64*e +: 64] = record;
        end
    endgenerate

    reg [63:0] head_record;

    always @(*) begin
        case (read_ptr)
            3'd1: head_record = entries[64 +: 64];
            3'd2: head_record = entries[128 +: 64];
            3'd3: head_record = entries[192 +: 64];
            3'd4: head_record = entries[256 +: 64];
            3'd5: head_record = entries[320 +: 64];
            default: head_record = entries[0 +: 64];
        endcase
    end

    assign head = head_record;
    assign nonempty = (count != 3'd0);

    // POINTERS
    // Ready stays high only while five entries are free, so the four records
    // that may still arrive after it falls always fit.
    wire [2:0] count_next = count + {2'd0, in_valid} - {2'd0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr <= 3'd0;
            count <= 3'd0;
            in_ready <= 1'b0;
        end else begin
            if (in_valid) begin
                write_ptr <= (write_ptr == DEPTH - 1) ? 3'd0 : write_ptr + 3'd1;
            end
            if (pop) begin
                read_ptr <= (read_ptr == DEPTH - 1) ? 3'd0 : read_ptr + 3'd1;
            end
            count <= count_next;
            in_ready <= (count_next <= 3'd1);
        end
    end

endmodule
