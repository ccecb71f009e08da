// Round-robin arbiter with a one-hot grant.
module tdu_crossbar_arbiter #(
    parameter N = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [N-1:0] request,
    input  wire         advance,    // the grant was used this cycle
    output wire [N-1:0] grant
);

    reg  [N-1:0] above;             // requesters after the last winner
    wire [N-1:0] masked;
    wire [N-1:0] masked_grant;
    wire [N-1:0] plain_grant;

    // LOWEST REQUEST AFTER THE POINTER, ELSE LOWEST REQUEST
    assign masked = request & above;
    assign masked_grant = masked & (~masked + 1'b1);
    assign plain_grant = request & (~request + 1'b1);
    assign grant = (|masked) ? masked_grant : plain_grant;

    // POINTER
    always @(posedge clk) begin
        if (!rst_n) begin
            above <= {N{1'b1}};
        end else if (advance) begin
            above <= ~(grant | (grant - 1'b1));
        end
    end

endmodule
