// Simulation model of the kit's flop with asynchronous reset and set, for the project's own runs
module DFFASRHQNx1_ASAP7_75t_R (
    output reg  QN,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    input  wire CLK
);

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!RESETN) begin
            QN <= 1'b1;
        end else if (!SETN) begin
            QN <= 1'b0;
        end else begin
            QN <= ~D;
        end
    end

endmodule
