// Order queue of handed-out segments and the losses before them, for the merge unit.
module tdu_dispatch_order (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  push_count,
    input  wire [27:0] push_first,      // {dropped before it, segments lost before it, tile}
    input  wire [27:0] push_second,
    output wire [4:0]  free_entries,
    output reg         ord_valid,
    input  wire        ord_ready,
    output reg         ord_lost,
    output reg  [2:0]  ord_tile,
    output reg  [23:0] ord_lost_count,
    output reg         ord_gap
);

    reg  [3:0]  head;
    reg  [3:0]  tail;
    reg  [4:0]  count;
    reg  [23:0] entry_lost [0:15];
    reg         entry_gap [0:15];
    reg  [2:0]  entry_tile [0:15];
    wire [3:0]  after;
    wire        move;
    wire        taken;
    reg         tile_next;          // the tile follows the loss now offered

    assign after = tail + 4'd1;
    assign free_entries = 5'd16 - count;

    // ENTRIES
    always @(posedge clk) begin
        if (push_count != 2'd0) begin
            entry_gap[tail] <= push_first[27];
            entry_lost[tail] <= push_first[26:3];
            entry_tile[tail] <= push_first[2:0];
        end
        if (push_count == 2'd2) begin
            entry_gap[after] <= push_second[27];
            entry_lost[after] <= push_second[26:3];
            entry_tile[after] <= push_second[2:0];
        end
    end

    // POINTERS
    assign move = (count != 5'd0) & (~ord_valid | (taken & ~tile_next));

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
    // An entry with losses before its tile is offered twice: first as a loss
    // with its count, then as the tile.
    assign taken = ord_valid & ord_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            ord_valid <= 1'b0;
            ord_lost <= 1'b0;
            tile_next <= 1'b0;
        end else if (move) begin
            ord_valid <= 1'b1;
            ord_lost <= (entry_lost[head] != 24'd0);
            tile_next <= (entry_lost[head] != 24'd0);
        end else if (taken & tile_next) begin
            ord_lost <= 1'b0;
            tile_next <= 1'b0;
        end else if (taken) begin
            ord_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (move) begin
            ord_tile <= entry_tile[head];
            ord_lost_count <= entry_lost[head];
            ord_gap <= entry_gap[head];
        end
    end

endmodule
