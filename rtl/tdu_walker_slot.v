// One line-buffer slot with the branch data precomputed at fill.
module tdu_walker_slot (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         alloc,
    input  wire [26:0]  alloc_line,
    input  wire [26:0]  alloc_line_next,
    input  wire [17:0]  alloc_high_up,
    input  wire [17:0]  alloc_high_down,
    input  wire         drop_error,
    input  wire         beat_valid,
    input  wire         beat,
    input  wire         beat_error,
    input  wire [15:0]  beat_entry0,
    input  wire [31:0]  beat_heads,
    input  wire [119:0] beat_fields,
    input  wire [7:0]   beat_branches,
    input  wire         beat_far_valid,
    input  wire [2:0]   beat_far_index,
    input  wire [30:0]  beat_far_target,
    input  wire         beat_first_valid,
    input  wire [2:0]   beat_first_index,
    input  wire [15:0]  beat_first_raw,
    input  wire [30:0]  beat_first_target,
    input  wire [4:0]   beat_first_fall,
    input  wire [15:0]  beat_first_low,
    input  wire         beat_first_low_valid,
    output reg          valid,
    output reg          pending,
    output reg          filled,
    output reg          error,
    output reg  [26:0]  line,
    output reg  [26:0]  line_next,
    output reg  [17:0]  high_up,              // line bits 26:9 plus one
    output reg  [17:0]  high_down,            // and minus one
    output wire [63:0]  heads,
    output wire [239:0] fields,
    output wire [15:0]  branches,
    output wire [1:0]   far_valid,
    output wire [5:0]   far_index,
    output wire [61:0]  far_target,
    output reg          first_valid,
    output reg  [3:0]   first_index,
    output reg  [15:0]  first_raw,
    output reg  [30:0]  first_target,
    output reg  [4:0]   first_fall,           // entry after the branch, 16 and up in the line after
    output reg  [15:0]  first_low,
    output reg          first_low_valid,
    output reg  [5:0]   age
);

    reg [31:0]  heads_low;
    reg [31:0]  heads_high;
    reg [119:0] fields_low;
    reg [119:0] fields_high;
    reg [7:0]   branches_low;
    reg [7:0]   branches_high;
    reg         far_valid_low;
    reg         far_valid_high;
    reg [2:0]   far_index_low;
    reg [2:0]   far_index_high;
    reg [30:0]  far_target_low;
    reg [30:0]  far_target_high;

    assign heads = {heads_high, heads_low};
    assign fields = {fields_high, fields_low};
    assign branches = {branches_high, branches_low};
    assign far_valid = {far_valid_high, far_valid_low};
    assign far_index = {far_index_high, far_index_low};
    assign far_target = {far_target_high, far_target_low};

    wire write0 = beat_valid && pending && !beat;
    wire write1 = beat_valid && pending && beat;

    // CLOCK GATES
    wire line_clk;
    wire half0_clk;
    wire half1_clk;
    wire first_clk;

    tdu_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (alloc),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    tdu_clock_gate u_half0_gate (
        .clk         (clk),
        .enable      (write0),
        .test_enable (scan_en),
        .gated_clk   (half0_clk)
    );

    tdu_clock_gate u_half1_gate (
        .clk         (clk),
        .enable      (write1),
        .test_enable (scan_en),
        .gated_clk   (half1_clk)
    );

    tdu_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (write0 || write1),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    // STATUS
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
            pending <= 1'b0;
            filled <= 1'b0;
            error <= 1'b0;
        end else if (alloc) begin
            valid <= 1'b1;
            pending <= 1'b1;
            filled <= 1'b0;
            error <= 1'b0;
        end else if (drop_error && filled && error) begin
            valid <= 1'b0;
            filled <= 1'b0;
            error <= 1'b0;
        end else if (beat_valid && pending) begin
            pending <= !beat;
            filled <= beat;
            error <= error || beat_error;
        end
    end

    // FETCH AGE
    // The age counts the cycle in which the request is decided, so an uncontended fetch reads
    // 10: the budget counts the walker's request register as the first of its ten cycles.
    always @(posedge clk) begin
        if (alloc)
            age <= 6'd1;
        else if (pending && age != 6'd63)
            age <= age + 6'd1;
    end

    // LINE ADDRESS
    always @(posedge line_clk) begin
        line <= alloc_line;
        line_next <= alloc_line_next;
        high_up <= alloc_high_up;
        high_down <= alloc_high_down;
    end

    // ENTRY HEADS, FIELDS AND FAR TARGETS
    always @(posedge half0_clk) begin
        heads_low <= beat_heads;
        fields_low <= beat_fields;
        branches_low <= beat_branches;
        far_valid_low <= beat_far_valid;
        far_index_low <= beat_far_index;
        far_target_low <= beat_far_target;
    end

    always @(posedge half1_clk) begin
        heads_high <= beat_heads;
        fields_high <= beat_fields;
        branches_high <= beat_branches;
        far_valid_high <= beat_far_valid;
        far_index_high <= beat_far_index;
        far_target_high <= beat_far_target;
    end

    // FIRST BRANCH FROM ENTRY 0
    always @(posedge first_clk) begin
        if (!beat || !first_valid) begin
            first_valid <= beat_first_valid;
            first_index <= {beat, beat_first_index};
            first_raw <= beat_first_raw;
            first_target <= beat_first_target;
            first_fall <= beat_first_fall;
            first_low <= beat_first_low;
            first_low_valid <= beat_first_low_valid;
        end else if (first_index == 4'd7) begin
            first_low <= beat_entry0;
            first_low_valid <= 1'b1;
        end
    end

endmodule
