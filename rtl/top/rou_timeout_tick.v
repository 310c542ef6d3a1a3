// Head-timeout tick: one pulse every period cycles, none while the period is zero
`default_nettype none

module rou_timeout_tick (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] period,
    input  wire        restart,
    output wire        tick
);

    reg [31:0] count;
    reg        tick_reg;
    wire       active;
    wire       at_end;

    assign active = (period != 32'd0);
    assign at_end = active & (count == period);

    // A write of the period restarts the count and drops the tick of that edge
    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 32'd1;
            tick_reg <= 1'b0;
        end else begin
            tick_reg <= at_end & ~restart;
            if (restart | at_end | ~active) begin
                count <= 32'd1;
            end else begin
                count <= count + 32'd1;
            end
        end
    end

    assign tick = tick_reg;

endmodule

`default_nettype wire
