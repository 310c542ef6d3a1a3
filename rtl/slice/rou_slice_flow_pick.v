`default_nettype none

// Round-robin pick over the ready flows in groups of eight. The priority mask
// follows the grant registered one cycle later, which keeps the mask update off
// the pick path. The granted flow is not ready in that cycle anyway.
module rou_slice_flow_pick #(
    parameter FLOWS = 64
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire [FLOWS-1:0] request,
    input  wire [FLOWS-1:0] last_grant,
    output wire [FLOWS-1:0] grant,
    output wire             any
);

    localparam GROUPS = FLOWS / 8;

    reg  [FLOWS-1:0] priority_mask;

    // Lowest set bit of a group of eight
    function [7:0] first_of_eight;
        input [7:0] bits;
        integer index;
        reg seen;
        begin
            seen = 1'b0;
            for (index = 0; index < 8; index = index + 1) begin
                first_of_eight[index] = bits[index] & ~seen;
                seen = seen | bits[index];
            end
        end
    endfunction

    // Lowest set bit over the groups
    function [GROUPS-1:0] first_group;
        input [GROUPS-1:0] bits;
        integer index;
        reg seen;
        begin
            seen = 1'b0;
            for (index = 0; index < GROUPS; index = index + 1) begin
                first_group[index] = bits[index] & ~seen;
                seen = seen | bits[index];
            end
        end
    endfunction

    wire [FLOWS-1:0]  masked = request & priority_mask;
    wire [GROUPS-1:0] masked_groups;
    wire [GROUPS-1:0] request_groups;
    wire [FLOWS-1:0]  masked_first;
    wire [FLOWS-1:0]  request_first;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            assign masked_groups[group] = |masked[8 * group +: 8];
            assign request_groups[group] = |request[8 * group +: 8];
            assign masked_first[8 * group +: 8] = first_of_eight(masked[8 * group +: 8]);
            assign request_first[8 * group +: 8] = first_of_eight(request[8 * group +: 8]);
        end
    endgenerate

    wire              use_masked = |masked_groups;
    wire [GROUPS-1:0] pool_groups = use_masked ? masked_groups : request_groups;
    wire [FLOWS-1:0]  pool_first = use_masked ? masked_first : request_first;
    wire [GROUPS-1:0] winner_group = first_group(pool_groups);

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_grant
            assign grant[8 * group +: 8] = pool_first[8 * group +: 8] & {8{winner_group[group]}};
        end
    endgenerate

    assign any = |request_groups;

    // Flows above the last grant come first
    integer bit_index;
    reg [FLOWS-1:0] above_grant;
    always @(*) begin
        above_grant[0] = 1'b0;
        for (bit_index = 1; bit_index < FLOWS; bit_index = bit_index + 1) begin
            above_grant[bit_index] = above_grant[bit_index - 1] | last_grant[bit_index - 1];
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            priority_mask <= {FLOWS{1'b1}};
        end else if (|last_grant) begin
            priority_mask <= above_grant;
        end
    end

endmodule
