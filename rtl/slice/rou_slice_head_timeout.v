`default_nettype none

// Head timeout. Every flow ages on the tick while its head waits, and a tick at
// age 3 expires it. One expired flow at a time is taken: its head is marked timing
// out so that M0 drops its late units, the pipeline drains for two cycles, and the
// head is then popped ahead of the round robin.
module rou_slice_head_timeout #(
    parameter FLOWS = 64
) (
    input  wire               clk,
    input  wire               reset_n,
    input  wire               tick,
    input  wire [FLOWS-1:0]   flow_nonempty,
    input  wire [FLOWS-1:0]   flow_ready,
    input  wire [FLOWS-1:0]   flow_busy,
    input  wire [FLOWS-1:0]   head_changed,
    input  wire [8*FLOWS-1:0] flow_heads,
    input  wire               engine_granted,
    input  wire               pop_finished,
    output wire               engine_request,
    output reg  [FLOWS-1:0]   engine_flow,
    output wire [FLOWS-1:0]   engine_hold,
    output wire               engine_active,
    output wire               mark_valid,
    output wire [7:0]         mark_parent,
    output wire               any_expired
);

    localparam IDLE = 3'd0;
    localparam MARK = 3'd1;
    localparam DRAIN = 3'd2;
    localparam REQUEST = 3'd3;
    localparam POP = 3'd4;

    reg [2:0]         state;
    reg [2*FLOWS-1:0] age;
    reg [FLOWS-1:0]   expired;

    wire [FLOWS-1:0] takeable = expired & ~flow_ready & ~flow_busy;
    wire             take = (state == IDLE) & |takeable;

    // Lowest expired flow
    reg  [FLOWS-1:0] take_flow;
    integer index;
    reg seen;
    always @(*) begin
        seen = 1'b0;
        for (index = 0; index < FLOWS; index = index + 1) begin
            take_flow[index] = takeable[index] & ~seen;
            seen = seen | takeable[index];
        end
    end

    // Ages
    genvar flow;
    generate
        for (flow = 0; flow < FLOWS; flow = flow + 1) begin : g_age
            wire waiting = flow_nonempty[flow] & ~flow_ready[flow] & ~flow_busy[flow] & ~engine_hold[flow];

            always @(posedge clk) begin
                if (head_changed[flow]) begin
                    age[2 * flow +: 2] <= 2'd0;
                end else if (tick & waiting & ~expired[flow] & (age[2 * flow +: 2] != 2'd3)) begin
                    age[2 * flow +: 2] <= age[2 * flow +: 2] + 2'd1;
                end
            end

            always @(posedge clk) begin
                if (!reset_n) begin
                    expired[flow] <= 1'b0;
                end else if (head_changed[flow] | (take & take_flow[flow])) begin
                    expired[flow] <= 1'b0;
                end else if (tick & waiting & (age[2 * flow +: 2] == 2'd3)) begin
                    expired[flow] <= 1'b1;
                end
            end
        end
    endgenerate

    // Engine. DRAIN gives a unit that passed M0 during MARK the time to write back
    // before the pop's R0 read, which follows REQUEST. The held flow and the request
    // are registers because both feed the pick.
    reg [2:0] next_state;
    always @(*) begin
        case (state)
            IDLE:    next_state = take ? MARK : IDLE;
            MARK:    next_state = DRAIN;
            DRAIN:   next_state = REQUEST;
            REQUEST: next_state = engine_granted ? POP : REQUEST;
            POP:     next_state = pop_finished ? IDLE : POP;
            default: next_state = IDLE;
        endcase
    end

    reg requesting;
    always @(posedge clk) begin
        if (!reset_n) begin
            state <= IDLE;
            requesting <= 1'b0;
            engine_flow <= {FLOWS{1'b0}};
        end else begin
            state <= next_state;
            requesting <= next_state == REQUEST;
            if (take) begin
                engine_flow <= take_flow;
            end else if (next_state == IDLE) begin
                engine_flow <= {FLOWS{1'b0}};
            end
        end
    end

    // Head of the taken flow
    reg [7:0] head_select;
    always @(*) begin
        head_select = 8'd0;
        for (index = 0; index < FLOWS; index = index + 1) begin
            head_select = head_select | (flow_heads[8 * index +: 8] & {8{engine_flow[index]}});
        end
    end

    assign engine_active = state != IDLE;
    assign engine_hold = engine_flow;
    assign engine_request = requesting;
    assign mark_valid = state == MARK;
    assign mark_parent = head_select;
    assign any_expired = |expired;

endmodule
