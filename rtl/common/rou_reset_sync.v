// Reset synchronizer on the kit's set/reset flop, then a stretch counter
`default_nettype none

module rou_reset_sync #(
    parameter STRETCH = 16
) (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_n,
    output wire hold_n
);

    // The first flop holds QN high in reset and the second holds QN low, so the pair needs no
    // inverter and its output is the synchronized active-low reset.
    wire first_qn;
    wire synced_n;

    DFFASRHQNx1_ASAP7_75t_R u_first (
        .QN     (first_qn),
        .D      (1'b1),
        .RESETN (reset_in_n),
        .SETN   (1'b1),
        .CLK    (clk)
    );

    DFFASRHQNx1_ASAP7_75t_R u_second (
        .QN     (synced_n),
        .D      (first_qn),
        .RESETN (1'b1),
        .SETN   (reset_in_n),
        .CLK    (clk)
    );

    // Stretch counter
    localparam COUNT_BITS = $clog2(STRETCH);
    localparam integer LAST_COUNT = STRETCH - 1;

    reg [COUNT_BITS-1:0] count;
    reg                  released;

    always @(posedge clk) begin
        if (!synced_n) begin
            count <= {COUNT_BITS{1'b0}};
            released <= 1'b0;
        end else if (!released) begin
            count <= count + 1'b1;
            released <= (count == LAST_COUNT[COUNT_BITS-1:0]);
        end
    end

    assign reset_n = released;
    assign hold_n = synced_n & released;

endmodule

`default_nettype wire
