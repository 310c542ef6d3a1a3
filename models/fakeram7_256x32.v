// Behavioural model of the kit's single-port 256x32 SRAM macro
module fakeram7_256x32 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [31:0] wd_in,
    output reg  [31:0] rd_out
);

    reg [31:0] mem [0:255];

    // Read data is defined only in the cycle after a read
    always @(posedge clk) begin
        if (ce_in !== 1'b1) begin
            rd_out <= {32{1'bx}};
        end else if (we_in) begin
            mem[addr_in] <= wd_in;
            rd_out <= {32{1'bx}};
        end else begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
