// Simulation model of the kit's flop with asynchronous reset and set, for the project's own runs
module DFFASRHQNx1_ASAP7_75t_R (
    output wire QN,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    input  wire CLK
);

    reg stored;

    // Set wins over reset, as in the kit's own model
    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN) begin
            stored <= 1'b0;
        end else if (!RESETN) begin
            stored <= 1'b1;
        end else begin
            stored <= ~D;
        end
    end

    // The output follows a pin that is already low when simulation starts
    assign QN = !SETN ? 1'b0 : (!RESETN ? 1'b1 : stored);

endmodule
