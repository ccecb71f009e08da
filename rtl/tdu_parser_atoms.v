// Atom queue of 256 taken bits, oldest at bit 0, taking up to 24 a cycle.
module tdu_parser_atoms (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        flush,
    input  wire        push,
    input  wire [23:0] push_bits,
    input  wire [4:0]  push_count,
    input  wire        pop,
    output reg  [8:0]  count,
    output reg         valid,
    output wire        head
);

    reg [255:0] bits;

    wire [255:0] added = push ? bits | ({232'd0, push_bits} << count) : bits;
    wire [255:0] bits_next = pop ? {1'b0, added[255:1]} : added;
    wire [8:0]   count_next = count + (push ? {4'd0, push_count} : 9'd0) - {8'd0, pop};
    wire         store_clk;

    tdu_clock_gate u_gate (
        .clk         (clk),
        .enable      (push || pop || flush || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    // STORAGE, ZERO ABOVE THE COUNT
    always @(posedge store_clk) begin
        if (!rst_n || flush)
            bits <= 256'd0;
        else
            bits <= bits_next;
    end

    // COUNT
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            count <= 9'd0;
            valid <= 1'b0;
        end else begin
            count <= count_next;
            valid <= count_next != 9'd0;
        end
    end

    assign head = bits[0];

endmodule
