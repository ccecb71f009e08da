// Reset synchronizer: the raw reset is asserted and released on the clock.
module tdu_reset_sync (
    input  wire clk,
    input  wire raw_rst_n,
    input  wire test_mode,
    output wire rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= raw_rst_n;
        stage2 <= stage1;
    end

    // In test modes the tester drives the reset pin directly, so scan capture sees a known reset.
    assign rst_n = test_mode ? raw_rst_n : stage2;

endmodule
