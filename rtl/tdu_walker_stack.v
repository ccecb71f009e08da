// Eight-entry return stack that drops its oldest entry on overflow.
module tdu_walker_stack (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        push,
    input  wire [30:0] push_addr,
    input  wire        pop,
    output wire [30:0] top,
    output reg         empty
);

    reg [247:0] entries;
    reg [3:0]   count;

    wire       stack_clk;
    wire [3:0] count_up = (count == 4'd8) ? 4'd8 : count + 4'd1;
    wire [3:0] count_next = clear ? 4'd0 : push ? count_up : pop ? count - 4'd1 : count;

    tdu_clock_gate u_gate (
        .clk         (clk),
        .enable      (push || pop),
        .test_enable (scan_en),
        .gated_clk   (stack_clk)
    );

    // ENTRIES, TOP AT 0
    always @(posedge stack_clk) begin
        if (push)
            entries <= {entries[216:0], push_addr};
        else
            entries <= {31'd0, entries[247:31]};
    end

    assign top = entries[30:0];

    // DEPTH
    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 4'd0;
            empty <= 1'b1;
        end else begin
            count <= count_next;
            empty <= count_next == 4'd0;
        end
    end

endmodule
