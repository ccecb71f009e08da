// Target queue of eight decompressed targets, oldest in entry 0, taking up to two a cycle.
module tdu_parser_targets (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        flush,
    input  wire [1:0]  push_count,
    input  wire [31:0] push_first,
    input  wire [31:0] push_second,
    input  wire        pop,
    output reg  [3:0]  count,
    output reg         valid,
    output wire [31:0] head
);

    reg [255:0] entries;
    reg [255:0] added;
    reg [255:0] entries_next;

    wire [3:0] count_next = count + {2'd0, push_count} - {3'd0, pop};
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
        for (k = 0; k < 8; k = k + 1) begin
            if (push_count != 2'd0 && count == k[3:0])
                added[32*k +: 32] = push_first;
            if (push_count == 2'd2 && count + 4'd1 == k[3:0])
                added[32*k +: 32] = push_second;
        end
        entries_next = pop ? {32'd0, added[255:32]} : added;
    end

    always @(posedge store_clk) begin
        entries <= entries_next;
    end

    // COUNT
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            count <= 4'd0;
            valid <= 1'b0;
        end else begin
            count <= count_next;
            valid <= count_next != 4'd0;
        end
    end

    assign head = entries[31:0];

endmodule
