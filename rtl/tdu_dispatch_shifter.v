// Byte shifter that takes sixteen bytes of a 31-byte window from a byte offset.
module tdu_dispatch_shifter (
    input  wire [247:0] window,
    input  wire [3:0]   offset,
    output wire [127:0] word
);

    assign word = window[{1'b0, offset, 3'b000} +: 128];

endmodule
