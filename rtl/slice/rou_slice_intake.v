`default_nettype none

// Slice intake: every slice input is captured here on the ungated clock
module rou_slice_intake #(
    parameter FLOW_BITS = 6
) (
    input  wire                 clk,
    input  wire                 core_rst_n,
    input  wire                 cin_valid,
    input  wire [61:0]          cin_data,
    input  wire                 new_valid,
    input  wire [7:0]           new_parent,
    input  wire [FLOW_BITS-1:0] new_flow,
    input  wire [1:0]           new_count,
    input  wire                 srel_credit,
    input  wire                 tmo_tick,
    input  wire                 test_mode,
    output reg                  reset_n,
    output reg                  completion_valid,
    output reg  [61:0]          completion_data,
    output reg                  create_valid,
    output reg  [7:0]           create_parent,
    output reg  [FLOW_BITS-1:0] create_flow,
    output reg  [1:0]           create_count,
    output reg                  release_credit,
    output reg                  timeout_tick,
    output reg                  test_mode_held,
    output reg                  cin_credit
);

    // Valid bits follow the reset pin, so a transfer is never seen in a reset cycle
    always @(posedge clk) begin
        reset_n <= core_rst_n;
        completion_valid <= cin_valid & core_rst_n;
        create_valid <= new_valid & core_rst_n;
        release_credit <= srel_credit & core_rst_n;
        timeout_tick <= tmo_tick & core_rst_n;
        test_mode_held <= test_mode;
    end

    always @(posedge clk) begin
        completion_data <= cin_data;
        create_parent <= new_parent;
        create_flow <= new_flow;
        create_count <= new_count;
    end

    // The merge pipeline never stalls, so the intake register is the only
    // entry a completion occupies and its credit returns as it enters M1.
    always @(posedge clk) begin
        cin_credit <= completion_valid;
    end

endmodule
