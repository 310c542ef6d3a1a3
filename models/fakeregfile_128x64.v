// Behavioural model of the kit's 128x64 register file macro (one read port, one masked write port)
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:127];

    // Write port
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read port: undefined when not enabled, or when a write to the same row shares the edge
    always @(posedge rclk) begin
        if (ren_in !== 1'b1) begin
            rdata_out <= {64{1'bx}};
        end else if (wen_in === 1'b1 && waddr_in == raddr_in) begin
            rdata_out <= {64{1'bx}};
        end else begin
            rdata_out <= mem[raddr_in];
        end
    end

endmodule
