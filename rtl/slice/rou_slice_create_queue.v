`default_nettype none

// Creates waiting to append their parent to a flow. Entry 0 is always the oldest,
// and its flow is also kept decoded, so the append logic starts from registers.
module rou_slice_create_queue #(
    parameter FLOWS = 64,
    parameter FLOW_BITS = 6,
    parameter DEPTH = 4
) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 push,
    input  wire [7:0]           push_parent,
    input  wire [FLOW_BITS-1:0] push_flow,
    input  wire                 pop,
    output wire                 waiting,
    output wire [7:0]           head_parent,
    output wire [FLOW_BITS-1:0] head_flow,
    output reg  [FLOWS-1:0]     head_select,
    output reg                  new_credit
);

    reg [7:0]           entry_parent [0:DEPTH-1];
    reg [FLOW_BITS-1:0] entry_flow [0:DEPTH-1];
    reg [DEPTH-1:0]     entry_valid;

    assign waiting = entry_valid[0];
    assign head_parent = entry_parent[0];
    assign head_flow = entry_flow[0];

    // Shift on a pop, and a push lands in the first free entry behind the shift.
    // The sender's credits keep a push from meeting a full queue.
    wire [DEPTH:0]  valid_above = {1'b0, entry_valid};
    wire [DEPTH:0]  valid_below = {entry_valid, 1'b1};

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire                 next_valid = valid_above[index + 1];
            wire [7:0]           next_parent;
            wire [FLOW_BITS-1:0] next_flow;

            if (index < DEPTH - 1) begin : g_shift
                assign next_parent = entry_parent[index + 1];
                assign next_flow = entry_flow[index + 1];
            end else begin : g_last
                assign next_parent = 8'd0;
                assign next_flow = {FLOW_BITS{1'b0}};
            end

            wire load_push = pop ? (entry_valid[index] & ~next_valid) : (~entry_valid[index] & valid_below[index]);

            always @(posedge clk) begin
                if (push & load_push) begin
                    entry_parent[index] <= push_parent;
                    entry_flow[index] <= push_flow;
                end else if (pop & next_valid) begin
                    entry_parent[index] <= next_parent;
                    entry_flow[index] <= next_flow;
                end
            end

            always @(posedge clk) begin
                if (!reset_n) begin
                    entry_valid[index] <= 1'b0;
                end else if (pop) begin
                    entry_valid[index] <= next_valid | (push & load_push);
                end else begin
                    entry_valid[index] <= entry_valid[index] | (push & load_push);
                end
            end
        end
    endgenerate

    // Flow of the next oldest entry, decoded
    wire [FLOW_BITS-1:0] following_flow;
    wire                 push_to_head = push & (pop ? ~valid_above[1] : ~entry_valid[0]);

    generate
        if (DEPTH > 1) begin : g_following
            assign following_flow = entry_flow[1];
        end else begin : g_single
            assign following_flow = push_flow;
        end
    endgenerate

    wire [FLOW_BITS-1:0] next_head_flow = push_to_head ? push_flow :
                                          (pop & valid_above[1]) ? following_flow : entry_flow[0];

    always @(posedge clk) begin
        head_select <= {{(FLOWS - 1){1'b0}}, 1'b1} << next_head_flow;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            new_credit <= 1'b0;
        end else begin
            new_credit <= pop;
        end
    end

endmodule
