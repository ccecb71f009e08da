// Four-entry record queue between the walker and the result buffer.
module tdu_walker_records (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push_first,
    input  wire [63:0] first,
    input  wire        push_second,
    input  wire [63:0] second,
    output wire        rec_wvalid,
    output wire [63:0] rec_wdata,
    input  wire        rec_wready,
    output wire        room,
    output wire        empty
);

    reg [255:0] entries;
    reg [1:0]   head;
    reg [1:0]   tail;
    reg [2:0]   count;

    wire       pop = rec_wready && count != 3'd0;
    wire [1:0] tail_second = tail + {1'b0, push_first};
    wire [2:0] pushes = {2'd0, push_first} + {2'd0, push_second};
    wire       store_clk;

    integer k;

    tdu_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_first || push_second),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    // STORAGE
    always @(posedge store_clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (push_first && tail == k[1:0])
                entries[64*k +: 64] <= first;
            if (push_second && tail_second == k[1:0])
                entries[64*k +: 64] <= second;
        end
    end

    // POINTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 2'd0;
            tail <= 2'd0;
            count <= 3'd0;
        end else begin
            head <= head + {1'b0, pop};
            tail <= tail + pushes[1:0];
            count <= count + pushes - {2'd0, pop};
        end
    end

    assign rec_wvalid = count != 3'd0;
    assign rec_wdata = entries[64*head +: 64];
    assign room = count <= 3'd2;
    assign empty = count == 3'd0;

endmodule
