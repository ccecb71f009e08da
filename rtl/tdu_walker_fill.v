// Line-relative targets, far target and first branch of one line-response beat.
module tdu_walker_fill (
    input  wire         beat,
    input  wire [127:0] raw,
    input  wire [26:0]  line,
    input  wire [17:0]  high_up,
    input  wire [17:0]  high_down,
    output reg  [31:0]  heads,
    output reg  [119:0] fields,
    output reg  [7:0]   branches,
    output reg          far_valid,
    output reg  [2:0]   far_index,
    output reg  [30:0]  far_target,
    output reg          first_valid,
    output reg  [2:0]   first_index,
    output reg  [15:0]  first_raw,
    output reg  [30:0]  first_target,
    output reg  [4:0]   first_fall,
    output reg  [15:0]  first_low,
    output reg          first_low_valid
);

    localparam K_BR   = 3'd1;
    localparam K_CALL = 3'd2;
    localparam K_FAR  = 3'd6;

    integer k;
    reg [11:0]  offset;
    reg [12:0]  sum;
    reg [10:0]  low;
    reg [2:0]   kind;
    reg [247:0] targets;
    reg [26:0]  far_offset;

    wire [127:0] following = {16'd0, raw[127:16]};

    // NEAR TARGETS
    // An offset moves the line by at most 128, so the upper 18 bits of a target are the
    // line's own or one of the two neighbours precomputed at the request. A direct branch keeps
    // the choice of those and the lower 13 bits, any other entry keeps its own bits 11:0.
    always @* begin
        for (k = 0; k < 8; k = k + 1) begin
            kind = raw[16*k+13 +: 3];
            offset = raw[16*k +: 12];
            sum = {9'd0, beat, k[2:0]} + {offset[11], offset};
            low = {2'b00, line[8:0]} + {{2{sum[12]}}, sum[12:4]};
            targets[31*k +: 31] = {low[10] ? high_down : low[9] ? high_up : line[26:9], low[8:0], sum[3:0]};
            heads[4*k +: 4] = raw[16*k+12 +: 4];
            branches[k] = kind != 3'd0;
            if (kind == K_BR || kind == K_CALL)
                fields[15*k +: 15] = {low[10], low[9] && !low[10], low[8:0], sum[3:0]};
            else
                fields[15*k +: 15] = {3'd0, offset};
        end
    end

    // FAR TARGET
    // Only the first far branch of the beat, and not one at entry 7, whose second half is in
    // the next beat, gets its full target here; the walker adds any other.
    always @* begin
        far_valid = 1'b0;
        far_index = 3'd0;
        far_offset = 27'd0;
        for (k = 6; k >= 0; k = k - 1) begin
            if (raw[16*k+13 +: 3] == K_FAR) begin
                far_valid = 1'b1;
                far_index = k[2:0];
                far_offset = {raw[16*k +: 11], following[16*k +: 16]};
            end
        end
        far_target = {line, beat, far_index} + {{4{far_offset[26]}}, far_offset};
    end

    // FIRST BRANCH OF THE BEAT
    always @* begin
        first_valid = 1'b0;
        first_index = 3'd0;
        first_raw = 16'd0;
        first_target = 31'd0;
        first_low = 16'd0;
        first_low_valid = 1'b0;
        for (k = 7; k >= 0; k = k - 1) begin
            if (raw[16*k+13 +: 3] != 3'd0) begin
                first_valid = 1'b1;
                first_index = k[2:0];
                first_raw = raw[16*k +: 16];
                first_target = targets[31*k +: 31];
                first_low = following[16*k +: 16];
                first_low_valid = (k < 7);
            end
        end
        if (first_raw[15:13] == K_FAR)
            first_target = far_target;
        first_fall = {1'b0, beat, first_index} + ((first_raw[12] || first_raw[15:13] == K_FAR) ? 5'd2 : 5'd1);
    end

endmodule
