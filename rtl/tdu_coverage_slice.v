// Coverage slice: 128 words of taken and not-taken bits, set by masked writes.
module tdu_coverage_slice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // WRITES, FROM THE PORT INPUT REGISTERS
    input  wire        covw_valid,
    input  wire [6:0]  covw_addr,
    input  wire [63:0] covw_mask,
    input  wire        covw_clear,

    // READS
    input  wire        covr_valid,
    input  wire [6:0]  covr_addr,
    output reg         covr_data_valid,
    output reg  [63:0] covr_data
);

    // READ ADDRESS STAGE
    reg         read_issue;
    reg         read_returning;
    reg  [6:0]  read_addr;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_issue <= 1'b0;
            read_returning <= 1'b0;
            covr_data_valid <= 1'b0;
        end else begin
            read_issue <= covr_valid;
            read_returning <= read_issue;
            covr_data_valid <= read_returning;
        end
    end

    always @(posedge clk)
        read_addr <= covr_addr;

    // MACRO
    // A clear writes the update's own bits as data through a full mask, so the word ends as
    // exactly the update.
    wire [63:0] write_mask = covw_clear ? {64{1'b1}} : covw_mask;
    wire [63:0] rdata;

    tdu_regfile_128x64 u_regfile (
        .clk   (clk),
        .wen   (covw_valid),
        .waddr (covw_addr),
        .wdata (covw_mask),
        .wmask (write_mask),
        .ren   (read_issue),
        .raddr (read_addr),
        .rdata (rdata)
    );

    // OUTPUT REGISTER
    wire        output_clk;

    tdu_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (read_returning),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk)
        covr_data <= rdata;

endmodule
