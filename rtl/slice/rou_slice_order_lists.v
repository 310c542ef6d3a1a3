`default_nettype none

// Per-flow order lists and the pop pipeline of the release scanner. Each flow keeps
// its head, tail and a ready bit (head done), and the links live in one single-port
// SRAM. A pick cycle chooses a ready flow, R0 reads the head's link, and R1 loads the
// new head. An append and a pop alternate on the SRAM port when both wait, and an
// append that meets the pop of a flow's only parent becomes that flow's head.
module rou_slice_order_lists #(
    parameter FLOWS = 64,
    parameter FLOW_BITS = 6,
    parameter SREL_DEPTH = 4
) (
    input  wire                 clk,
    input  wire                 reset_n,

    input  wire                 create_waiting,
    input  wire [7:0]           create_parent,
    input  wire [FLOW_BITS-1:0] create_flow,
    input  wire [FLOWS-1:0]     create_flow_select,
    output wire                 create_taken,
    input  wire                 create_done,

    input  wire                 event_valid,
    input  wire [7:0]           event_parent,

    output wire [7:0]           link_head,
    input  wire                 link_head_done,

    input  wire                 release_credit,

    input  wire                 engine_request,
    input  wire [FLOWS-1:0]     engine_flow,
    input  wire [FLOWS-1:0]     engine_hold,
    input  wire                 engine_allowed,
    output wire                 engine_granted,

    output reg  [FLOWS-1:0]     flow_nonempty,
    output reg  [FLOWS-1:0]     flow_ready,
    output reg  [FLOWS-1:0]     flow_busy,
    output wire [FLOWS-1:0]     head_changed,
    output wire [8*FLOWS-1:0]   flow_heads,

    output reg                  r0_valid,
    output wire [7:0]           r0_parent,
    output reg                  r1_valid,
    output reg  [7:0]           r1_parent,
    output reg                  r1_timeout
);

    localparam CREDIT_BITS = $clog2(SREL_DEPTH + 1);

    reg  [8*FLOWS-1:0]     heads;
    reg  [8*FLOWS-1:0]     tails;
    reg  [CREDIT_BITS-1:0] credits;

    reg  [FLOWS-1:0]       r0_flow;
    reg                    r0_timeout;
    reg  [FLOWS-1:0]       r1_flow;
    reg                    r1_was_tail;

    assign flow_heads = heads;

    // One-hot select of eight-bit fields
    function [7:0] select_field;
        input [8*FLOWS-1:0] fields;
        input [FLOWS-1:0]   onehot;
        integer index;
        begin
            select_field = 8'd0;
            for (index = 0; index < FLOWS; index = index + 1) begin
                select_field = select_field | (fields[8 * index +: 8] & {8{onehot[index]}});
            end
        end
    endfunction

    // Append of the oldest create
    wire [FLOWS-1:0] create_select = create_flow_select;
    wire             append_needs_port = |(create_select & flow_nonempty);
    wire [7:0]       append_tail = tails[8 * create_flow +: 8];
    wire             append_fire = create_waiting & (~append_needs_port | ~r0_valid);
    wire             link_write = append_fire & append_needs_port;
    wire             append_ready = create_done | (event_valid & (event_parent == create_parent));

    assign create_taken = append_fire;

    // Pick. A pop in R0 that holds back an append skips the next pick, so the two alternate.
    wire [FLOWS-1:0] candidates = flow_ready & ~flow_busy & ~engine_hold;
    wire [FLOWS-1:0] round_robin_grant;
    wire             round_robin_any;
    wire             credit_available = (credits != {CREDIT_BITS{1'b0}}) | release_credit;
    wire             port_next_free = ~(create_waiting & append_needs_port & r0_valid);
    wire             engine_fire = engine_request & engine_allowed & credit_available & port_next_free;
    wire             round_robin_fire = round_robin_any & credit_available & port_next_free & ~engine_fire;
    wire             pick = engine_fire | round_robin_fire;
    wire [FLOWS-1:0] pick_flow = engine_fire ? engine_flow : round_robin_grant;

    assign engine_granted = engine_fire;

    rou_slice_flow_pick #(
        .FLOWS (FLOWS)
    ) u_pick (
        .clk        (clk),
        .reset_n    (reset_n),
        .request    (candidates),
        .last_grant (r0_flow & {FLOWS{r0_valid & ~r0_timeout}}),
        .grant      (round_robin_grant),
        .any        (round_robin_any)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            r0_valid <= 1'b0;
            credits <= SREL_DEPTH;
        end else begin
            r0_valid <= pick;
            credits <= credits - pick + release_credit;
        end
    end

    always @(posedge clk) begin
        r0_flow <= pick_flow;
        r0_timeout <= engine_fire;
    end

    // R0: link read of the head
    assign r0_parent = select_field(heads, r0_flow);
    wire [7:0] r0_tail = select_field(tails, r0_flow);

    wire [31:0] link_data;

    rou_sram_256x32 u_link (
        .clk        (clk),
        .enable     (r0_valid | link_write),
        .write      (link_write),
        .row        (r0_valid ? r0_parent : append_tail),
        .write_data ({24'd0, create_parent}),
        .read_data  (link_data)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            r1_valid <= 1'b0;
        end else begin
            r1_valid <= r0_valid;
        end
    end

    always @(posedge clk) begin
        r1_flow <= r0_flow;
        r1_parent <= r0_parent;
        r1_timeout <= r0_timeout;
        r1_was_tail <= r0_tail == r0_parent;
    end

    // R1: new head from the link, or from an append in this cycle when the head was the tail.
    // Both candidates are looked up in parallel, which keeps the tail check off the lookup.
    wire       append_to_popped = append_fire & |(create_select & r1_flow);
    wire       becomes_empty = r1_was_tail & ~append_to_popped;
    wire       link_ready = link_head_done | (event_valid & (event_parent == link_data[7:0]));
    wire       new_head_ready = ~becomes_empty & (r1_was_tail ? append_ready : link_ready);
    wire [7:0] new_head = r1_was_tail ? create_parent : link_data[7:0];

    assign link_head = link_data[7:0];

    // Flow registers
    genvar flow;
    generate
        for (flow = 0; flow < FLOWS; flow = flow + 1) begin : g_flow
            // The select is one-hot, so the port check reduces to this flow's own bit
            wire starts = create_waiting & create_select[flow] & ~flow_nonempty[flow];
            wire appended = create_waiting & create_select[flow] & (~flow_nonempty[flow] | ~r0_valid);
            wire popped = r1_valid & r1_flow[flow];
            wire picked = pick & pick_flow[flow];
            wire head_done = event_valid & flow_nonempty[flow] & ~flow_busy[flow] & (heads[8 * flow +: 8] == event_parent);

            assign head_changed[flow] = popped | starts;

            always @(posedge clk) begin
                if (appended) begin
                    tails[8 * flow +: 8] <= create_parent;
                end
                if (popped & ~becomes_empty) begin
                    heads[8 * flow +: 8] <= new_head;
                end else if (starts) begin
                    heads[8 * flow +: 8] <= create_parent;
                end
            end

            always @(posedge clk) begin
                if (!reset_n) begin
                    flow_nonempty[flow] <= 1'b0;
                    flow_ready[flow] <= 1'b0;
                    flow_busy[flow] <= 1'b0;
                end else begin
                    if (popped) begin
                        flow_nonempty[flow] <= ~becomes_empty;
                    end else if (appended) begin
                        flow_nonempty[flow] <= 1'b1;
                    end

                    if (picked) begin
                        flow_ready[flow] <= 1'b0;
                    end else if (popped) begin
                        flow_ready[flow] <= new_head_ready;
                    end else if (starts) begin
                        flow_ready[flow] <= append_ready;
                    end else if (head_done) begin
                        flow_ready[flow] <= 1'b1;
                    end

                    if (picked) begin
                        flow_busy[flow] <= 1'b1;
                    end else if (popped) begin
                        flow_busy[flow] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

endmodule
