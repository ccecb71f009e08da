// Result buffer: a 256-record FIFO in a single-port macro, drained to the merge unit.
module tdu_result_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // WALKER SIDE
    input  wire        rec_wvalid,
    input  wire [63:0] rec_wdata,
    output wire        rec_wready,

    // MERGE UNIT SIDE
    output reg         rec_valid,
    output reg  [63:0] rec_data,
    input  wire        rec_ready,

    output wire        buffer_busy
);

    genvar i;

    // MACRO POINTERS
    reg  [7:0]  write_ptr;
    reg  [7:0]  read_ptr;
    reg  [8:0]  stored;                     // records in the macro not yet read
    reg         read_returning;             // macro output holds a record this cycle
    reg  [1:0]  ahead_count;
    wire        write = rec_wvalid && rec_wready;

    // Reads are issued only while the two-entry queue behind the macro can take the record,
    // counting the one still in the macro, so a record that has been read is never lost.
    wire        read = !write && stored != 9'd0 &&
                       ({1'b0, ahead_count} + {2'd0, read_returning}) < 3'd2;

    assign rec_wready = !stored[8];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 8'd0;
            read_ptr <= 8'd0;
            stored <= 9'd0;
            read_returning <= 1'b0;
        end else begin
            if (write)
                write_ptr <= write_ptr + 8'd1;
            if (read)
                read_ptr <= read_ptr + 8'd1;
            stored <= stored + {8'd0, write} - {8'd0, read};
            read_returning <= read;
        end
    end

    wire [63:0] ram_rdata;

    tdu_ram_256x64 u_ram (
        .clk   (clk),
        .ce    (write || read),
        .we    (write),
        .addr  (write ? write_ptr : read_ptr),
        .wdata (rec_wdata),
        .rdata (ram_rdata)
    );

    // QUEUE AHEAD OF THE OUTPUT
    reg         ahead_write_ptr;
    reg         ahead_read_ptr;
    wire [63:0] ahead_word [0:1];
    wire        send = rec_ready && (ahead_count != 2'd0 || read_returning);
    wire        ahead_pop = send && ahead_count != 2'd0;
    wire        ahead_push = read_returning && !(send && ahead_count == 2'd0);

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_ahead
            localparam INDEX = i;
            wire        entry_clk;
            reg  [63:0] entry;

            tdu_clock_gate u_gate (
                .clk         (clk),
                .enable      (ahead_push && ahead_write_ptr == INDEX[0]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                entry <= ram_rdata;

            assign ahead_word[i] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            ahead_write_ptr <= 1'b0;
            ahead_read_ptr <= 1'b0;
            ahead_count <= 2'd0;
        end else begin
            if (ahead_push)
                ahead_write_ptr <= !ahead_write_ptr;
            if (ahead_pop)
                ahead_read_ptr <= !ahead_read_ptr;
            ahead_count <= ahead_count + {1'b0, ahead_push} - {1'b0, ahead_pop};
        end
    end

    // OUTPUT REGISTER
    wire        output_clk;

    tdu_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk)
        rec_data <= ahead_count != 2'd0 ? ahead_word[ahead_read_ptr] : ram_rdata;

    always @(posedge clk) begin
        if (!rst_n)
            rec_valid <= 1'b0;
        else
            rec_valid <= send;
    end

    assign buffer_busy = stored != 9'd0 || ahead_count != 2'd0 || read_returning || rec_valid;

endmodule
