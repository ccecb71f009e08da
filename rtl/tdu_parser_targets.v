// Target queue of decompressed targets, oldest in entry 0, taking up to two a cycle.
module tdu_parser_targets #(
    parameter DEPTH = 4,
    parameter COUNT_BITS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        flush,
    input  wire [1:0]  push_count,
    input  wire [31:0] push_first,
    input  wire [31:0] push_second,
    input  wire        pop,
    output reg  [COUNT_BITS-1:0] count,
    output reg         valid,
    output wire [31:0] head
);

    reg  [32*DEPTH-1:0] entries;
    reg  [32*DEPTH-1:0] added;
    reg  [32*DEPTH-1:0] entries_next;

    wire [COUNT_BITS-1:0] count_next = count + {{COUNT_BITS-2{1'b0}}, push_count} - {{COUNT_BITS-1{1'b0}}, pop};
    wire [COUNT_BITS-1:0] count_second = count + {{COUNT_BITS-1{1'b0}}, 1'b1};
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
        for (k = 0; k < DEPTH; k = k + 1) begin
            if (push_count != 2'd0 && count == k[COUNT_BITS-1:0])
                added[32*k +: 32] = push_first;
            if (push_count == 2'd2 && count_second == k[COUNT_BITS-1:0])
                added[32*k +: 32] = push_second;
        end
        entries_next = pop ? {32'd0, added[32*DEPTH-1:32]} : added;
    end

    always @(posedge store_clk) begin
        entries <= entries_next;
    end

    // COUNT
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            count <= {COUNT_BITS{1'b0}};
            valid <= 1'b0;
        end else begin
            count <= count_next;
            valid <= count_next != {COUNT_BITS{1'b0}};
        end
    end

    assign head = entries[31:0];

endmodule
