// Coverage merge that holds one word of taken and not-taken bits until the word changes.
module tdu_walker_cov (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_cov_en,
    input  wire [15:0] cfg_cov_base,
    input  wire        branch_valid,
    input  wire [30:0] branch_addr,
    input  wire        branch_taken,
    input  wire        flush,
    output wire        room,
    output wire        idle,
    output reg         cov_valid,
    output reg  [9:0]  cov_addr,
    output reg  [63:0] cov_mask,
    input  wire        cov_ready
);

    // BRANCH REGISTER
    reg        held_valid;
    reg [30:0] held_addr;
    reg        held_taken;

    // MERGED WORD
    reg        word_valid;
    reg [9:0]  word_addr;
    reg [63:0] word_mask;
    reg [2:0]  idle_count;

    wire        held_inside = cfg_cov_en && held_addr[30:15] == cfg_cov_base;
    wire [9:0]  held_word = {held_addr[7:5], held_addr[14:8]};
    wire [5:0]  held_bit = {held_addr[4:0], !held_taken};
    wire [63:0] held_mask = 64'd1 << held_bit;
    wire        same_word = word_valid && word_addr == held_word;
    wire        merge = held_valid && held_inside;
    wire        change = merge && word_valid && !same_word;
    wire        send = word_valid && cov_ready && (change || idle_count == 3'd7 || flush);
    wire        held_leaves = !held_valid || !held_inside || !word_valid || same_word || cov_ready;

    assign room = held_leaves;
    assign idle = !held_valid && !word_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else if (held_leaves) begin
            held_valid <= branch_valid;
        end
    end

    always @(posedge clk) begin
        if (held_leaves) begin
            held_addr <= branch_addr;
            held_taken <= branch_taken;
        end
    end

    // MERGE AND SEND
    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            idle_count <= 3'd0;
        end else if (merge && (!word_valid || same_word || send)) begin
            word_valid <= 1'b1;
            idle_count <= 3'd0;
        end else if (send) begin
            word_valid <= 1'b0;
            idle_count <= 3'd0;
        end else if (word_valid && idle_count != 3'd7) begin
            idle_count <= idle_count + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (merge && (!word_valid || send)) begin
            word_addr <= held_word;
            word_mask <= held_mask;
        end else if (merge && same_word) begin
            word_mask <= word_mask | held_mask;
        end
    end

    // PORT REGISTER
    always @(posedge clk) begin
        if (!rst_n)
            cov_valid <= 1'b0;
        else
            cov_valid <= send;
    end

    always @(posedge clk) begin
        if (send) begin
            cov_addr <= word_addr;
            cov_mask <= word_mask;
        end
    end

endmodule
