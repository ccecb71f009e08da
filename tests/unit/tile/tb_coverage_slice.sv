// Unit test of the coverage slice: masked sets, clears with an update, and reads.
module tb_coverage_slice;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        covw_valid = 1'b0;
    logic [6:0]  covw_addr = '0;
    logic [63:0] covw_mask = '0;
    logic        covw_clear = 1'b0;
    logic        covr_valid = 1'b0;
    logic [6:0]  covr_addr = '0;
    logic        covr_data_valid;
    logic [63:0] covr_data;

    always #1 clk = ~clk;

    tdu_coverage_slice dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .covw_valid      (covw_valid),
        .covw_addr       (covw_addr),
        .covw_mask       (covw_mask),
        .covw_clear      (covw_clear),
        .covr_valid      (covr_valid),
        .covr_addr       (covr_addr),
        .covr_data_valid (covr_data_valid),
        .covr_data       (covr_data)
    );

    // MODEL
    // A read sees every write made up to the cycle in which it is in the input register.
    int          cycle = 0;
    int          errors = 0;
    int          reads = 0;
    int          clears_with_update = 0;
    int          read_after_write = 0;
    logic [63:0] model [0:127];
    logic [63:0] expected [$];
    int          due [$];

    task automatic fail(input string message);
        $display("ERROR cycle %0d: %s", cycle, message);
        errors++;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (covw_valid) begin
            if (covw_clear) begin
                model[covw_addr] = covw_mask;
                if (covw_mask != 64'd0)
                    clears_with_update++;
            end else begin
                model[covw_addr] = model[covw_addr] | covw_mask;
            end
        end
        if (covr_valid) begin
            expected.push_back(model[covr_addr]);
            due.push_back(cycle + 3);
            if (covw_valid && covw_addr == covr_addr)
                read_after_write++;
        end
        if (covr_data_valid) begin
            if (expected.size() == 0) begin
                fail("read data without a request");
            end else begin
                automatic logic [63:0] word = expected.pop_front();
                automatic int when = due.pop_front();
                if (when != cycle)
                    fail($sformatf("read data at cycle %0d, due at %0d", cycle, when));
                if (covr_data != word)
                    fail($sformatf("read %h, expected %h", covr_data, word));
                reads++;
            end
        end
    end

    // STIMULUS
    task automatic write_word(input int addr, input logic [63:0] mask, input logic clear);
        covw_valid = 1'b1;
        covw_addr = addr[6:0];
        covw_mask = mask;
        covw_clear = clear;
        @(negedge clk);
        covw_valid = 1'b0;
    endtask

    task automatic read_word(input int addr);
        covr_valid = 1'b1;
        covr_addr = addr[6:0];
        @(negedge clk);
        covr_valid = 1'b0;
    endtask

    initial begin
        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        // Clear every word, as the clear sequence does
        for (int addr = 0; addr < 128; addr++)
            write_word(addr, 64'd0, 1'b1);

        // Sets accumulate
        write_word(5, 64'h0000_0000_0000_0003, 1'b0);
        write_word(5, 64'h8000_0000_0000_0010, 1'b0);
        read_word(5);
        repeat (4) @(negedge clk);

        // A clear with an update leaves exactly the update
        write_word(5, 64'h0000_0100_0000_0000, 1'b1);
        read_word(5);
        repeat (4) @(negedge clk);

        // A read in the cycle of a write to its word sees the write
        covw_valid = 1'b1;
        covw_addr = 7'd9;
        covw_mask = 64'h00F0;
        covw_clear = 1'b0;
        covr_valid = 1'b1;
        covr_addr = 7'd9;
        @(negedge clk);
        covw_valid = 1'b0;
        covr_valid = 1'b0;
        repeat (4) @(negedge clk);

        // Random writes, clears and reads
        repeat (20000) begin
            covw_valid = $urandom_range(1) != 0;
            covw_addr = 7'($urandom_range(15));
            covw_mask = {$urandom, $urandom} & {$urandom, $urandom};
            covw_clear = $urandom_range(9) == 0;
            covr_valid = $urandom_range(2) == 0;
            covr_addr = 7'($urandom_range(15));
            @(negedge clk);
        end
        covw_valid = 1'b0;
        covr_valid = 1'b0;
        repeat (6) @(negedge clk);

        $display("reads %0d, clears with an update %0d, reads meeting a write %0d", reads,
                 clears_with_update, read_after_write);
        if (expected.size() != 0)
            fail("reads not answered");
        if (clears_with_update == 0 || read_after_write == 0)
            fail("a case was not reached");
        if (errors != 0)
            $fatal(1, "FAIL tb_coverage_slice: %0d errors", errors);
        $display("PASS tb_coverage_slice");
        $finish;
    end

endmodule
