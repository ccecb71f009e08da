// Target queue of four decompressed targets, oldest in entry 0, taking up to two a cycle.
module tdu_parser_targets (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        flush,
    input  wire [1:0]  push_count,
    input  wire [31:0] push_first,
    input  wire [31:0] push_second,
    input  wire        pop,
    output reg  [2:0]  count,
    output reg         valid,
    output wire [31:0] head
);

    reg [127:0] entries;
    reg [127:0] added;
    reg [127:0] entries_next;

    wire [2:0] count_next = count + {1'b0, push_count} - {2'd0, pop};
    wire       store_clk;

    integer k;

    tdu_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_count != 2'd0 || pop),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    // INSERT AT THE COUNT, THEN SHIFT ON A POP
    always @* begin
        added = entries;
        for (k = 0; k < 4; k = k + 1) begin
            if (push_count != 2'd0 && count == k[2:0])
                added[32*k +: 32] = push_first;
            if (push_count == 2'd2 && count + 3'd1 == k[2:0])
                added[32*k +: 32] = push_second;
        end
        entries_next = pop ? {32'd0, added[127:32]} : added;
    end

    always @(posedge store_clk) begin
        entries <= entries_next;
    end

    // COUNT
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            count <= 3'd0;
            valid <= 1'b0;
        end else begin
            count <= count_next;
            valid <= count_next != 3'd0;
        end
    end

    assign head = entries[31:0];

endmodule
