// Near and far targets and first branch of one line-response beat.
module tdu_walker_fill (
    input  wire         beat,
    input  wire [127:0] raw,
    input  wire [26:0]  line,
    input  wire [17:0]  high_up,
    input  wire [17:0]  high_down,
    output reg  [247:0] targets,
    output reg          first_valid,
    output reg  [2:0]   first_index,
    output reg  [15:0]  first_raw,
    output reg  [30:0]  first_target,
    output reg  [4:0]   first_fall,
    output reg  [15:0]  first_low,
    output reg          first_low_valid
);

    localparam K_FAR = 3'd6;

    integer k;
    reg [11:0] offset;
    reg [12:0] sum;
    reg [10:0] low;
    reg [26:0] far_offset;

    wire [127:0] following = {16'd0, raw[127:16]};

    // NEAR AND FAR TARGETS
    // An offset moves the line by at most 128, so the upper 18 bits of a target are the
    // line's own or one of the two neighbours precomputed at the request. A far branch whose
    // second half lies in the same beat gets its full target here; the last entry of a beat
    // keeps the near form and is added by the walker.
    always @* begin
        for (k = 0; k < 8; k = k + 1) begin
            offset = raw[16*k +: 12];
            sum = {9'd0, beat, k[2:0]} + {offset[11], offset};
            low = {2'b00, line[8:0]} + {{2{sum[12]}}, sum[12:4]};
            far_offset = {raw[16*k +: 11], following[16*k +: 16]};
            targets[31*k +: 31] = {low[10] ? high_down : low[9] ? high_up : line[26:9], low[8:0], sum[3:0]};
            if (k < 7 && raw[16*k+13 +: 3] == K_FAR)
                targets[31*k +: 31] = {line, beat, k[2:0]} + {{4{far_offset[26]}}, far_offset};
        end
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
        first_fall = {1'b0, beat, first_index} + ((first_raw[12] || first_raw[15:13] == K_FAR) ? 5'd2 : 5'd1);
    end

endmodule
