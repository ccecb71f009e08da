// Reset synchronizer: the raw reset is asserted and released on the clock.
module tdu_reset_sync (
    input  wire clk,
    input  wire raw_rst_n,
    input  wire test_mode,
    output wire rst_n
);

    reg  stage1;
    reg  stage2;
    wire bypass;

    always @(posedge clk) begin
        stage1 <= raw_rst_n;
        stage2 <= stage1;
    end

    // In test modes the tester drives the reset pin directly, so scan capture sees a known reset.
    // The bypass gate is a library cell so that synthesis cannot fold the raw reset into a
    // consensus term, which would leave a functional-mode path around the synchronizer.
    AND2x2_ASAP7_75t_L u_bypass (
        .A (test_mode),
        .B (raw_rst_n),
        .Y (bypass)
    );

    assign rst_n = bypass | (~test_mode & stage2);

endmodule
