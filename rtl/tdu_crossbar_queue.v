// Four-entry input register stage of the crossbar with its ready flop.
module tdu_crossbar_queue #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output reg              in_ready,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    input  wire             pop
);

    reg  [1:0]       head;
    reg  [1:0]       tail;
    reg  [2:0]       count;
    wire [2:0]       kept;
    wire [WIDTH-1:0] entry [0:3];

    // ENTRIES
    // The arriving word is written straight into its entry, so the entry is the
    // input register and the switch reads it in the next cycle.
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] store;

            tdu_clock_gate u_gate (
                .clk         (clk),
                .enable      (in_valid & (tail == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                store <= in_data;
            end

            assign entry[i] = store;
        end
    endgenerate

    assign head_valid = (count != 3'd0);
    assign head_data = entry[head];

    // POINTERS AND READY
    // Ready is raised only while the four entries can take every transfer that
    // may still arrive: the three already permitted and the one it permits.
    assign kept = count - {2'b00, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 2'd0;
            tail <= 2'd0;
            count <= 3'd0;
            in_ready <= 1'b0;
        end else begin
            if (in_valid) begin
                tail <= tail + 2'd1;
            end
            if (pop) begin
                head <= head + 2'd1;
            end
            count <= kept + {2'b00, in_valid};
            in_ready <= (kept == 3'd0);
        end
    end

endmodule
