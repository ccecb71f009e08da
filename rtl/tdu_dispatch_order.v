// Order queue of handed-out and lost segments for the merge unit.
module tdu_dispatch_order (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  lost_add,        // losses added to the loss entry at the tail
    input  wire [1:0]  push_count,
    input  wire [19:0] push_first,      // {lost, tile, count}
    input  wire [19:0] push_second,
    output wire [4:0]  free_entries,
    output wire        tail_open,       // the tail is a loss entry that can still grow
    output reg         ord_valid,
    input  wire        ord_ready,
    output reg         ord_lost,
    output reg  [2:0]  ord_tile,
    output reg  [15:0] ord_lost_count
);

    reg  [3:0]  head;
    reg  [3:0]  tail;
    reg  [4:0]  count;
    reg         entry_lost [0:15];
    reg  [2:0]  entry_tile [0:15];
    reg  [15:0] entry_count [0:15];
    wire [3:0]  last;
    wire [3:0]  after;
    wire        move;
    wire [16:0] grown;

    assign last = tail - 4'd1;
    assign after = tail + 4'd1;

    // An entry moves to the output register only while that register is empty,
    // so the tail can be tested for growth from flops alone.
    assign move = (count != 5'd0) & ~ord_valid;
    assign tail_open = (count != 5'd0) & entry_lost[last] & ~(move & (count == 5'd1));
    assign free_entries = 5'd16 - count;

    // ENTRIES
    assign grown = {1'b0, entry_count[last]} + {15'd0, lost_add};

    always @(posedge clk) begin
        if (lost_add != 2'd0) begin
            entry_count[last] <= grown[16] ? 16'hFFFF : grown[15:0];
        end
        if (push_count != 2'd0) begin
            entry_lost[tail] <= push_first[19];
            entry_tile[tail] <= push_first[18:16];
            entry_count[tail] <= push_first[15:0];
        end
        if (push_count == 2'd2) begin
            entry_lost[after] <= push_second[19];
            entry_tile[after] <= push_second[18:16];
            entry_count[after] <= push_second[15:0];
        end
    end

    // POINTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 4'd0;
            tail <= 4'd0;
            count <= 5'd0;
        end else begin
            tail <= tail + {2'b00, push_count};
            if (move) begin
                head <= head + 4'd1;
            end
            count <= count + {3'b000, push_count} - {4'd0, move};
        end
    end

    // OUTPUT REGISTER
    always @(posedge clk) begin
        if (!rst_n) begin
            ord_valid <= 1'b0;
        end else if (move) begin
            ord_valid <= 1'b1;
        end else if (ord_ready) begin
            ord_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (move) begin
            ord_lost <= entry_lost[head];
            ord_tile <= entry_tile[head];
            ord_lost_count <= entry_count[head];
        end
    end

endmodule
