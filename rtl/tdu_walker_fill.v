// Near targets and first branch of one line-response beat.
module tdu_walker_fill (
    input  wire         beat,
    input  wire [127:0] raw,
    input  wire [26:0]  line,
    input  wire [26:0]  line_next,
    output reg  [247:0] targets,
    output reg          first_valid,
    output reg  [2:0]   first_index,
    output reg  [15:0]  first_raw,
    output reg  [30:0]  first_target,
    output reg  [30:0]  first_fall,
    output reg  [15:0]  first_low,
    output reg          first_low_valid
);

    localparam K_FAR = 3'd6;

    integer k;
    reg [30:0] address;
    reg [11:0] offset;
    reg [4:0]  fall;

    wire [127:0] following = {16'd0, raw[127:16]};

    // NEAR TARGETS
    always @* begin
        for (k = 0; k < 8; k = k + 1) begin
            address = {line, beat, k[2:0]};
            offset = raw[16*k +: 12];
            targets[31*k +: 31] = address + {{19{offset[11]}}, offset};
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
        fall = {1'b0, beat, first_index} + ((first_raw[12] || first_raw[15:13] == K_FAR) ? 5'd2 : 5'd1);
        first_fall = {fall[4] ? line_next : line, fall[3:0]};
    end

endmodule
