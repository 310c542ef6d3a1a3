// Round-robin arbiter with a one-hot grant
`default_nettype none

module rou_rr_arbiter #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] request,
    input  wire             advance,
    output wire [WIDTH-1:0] grant
);

    // Requesters above the last grant go first
    reg  [WIDTH-1:0] priority_mask;
    wire [WIDTH-1:0] masked_request;
    wire [WIDTH-1:0] masked_grant;
    wire [WIDTH-1:0] plain_grant;
    wire             any_masked;

    assign masked_request = request & priority_mask;
    assign masked_grant = masked_request & (~masked_request + 1'b1);
    assign plain_grant = request & (~request + 1'b1);
    assign any_masked = |masked_request;
    assign grant = any_masked ? masked_grant : plain_grant;

    // Pointer moves past the granted requester
    wire [WIDTH-1:0] next_mask;

    assign next_mask = ~(grant | (grant - 1'b1));

    always @(posedge clk) begin
        if (!rst_n) begin
            priority_mask <= {WIDTH{1'b1}};
        end else if (advance && (|request)) begin
            priority_mask <= next_mask;
        end
    end

endmodule

`default_nettype wire
