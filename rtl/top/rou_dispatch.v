// Dispatch port, flow fold, parent create and tag return
//
// An accepted dispatch sits one cycle in the input register, where its flow identifier is folded
// to the ordering flow and the head of the owning slice's tag queue becomes its parent. The next
// edge sends the create to the slice and the descriptor towards its bank, and the edge after that
// returns the tag. disp_ready is computed a cycle ahead, so it only rises while every slice keeps
// two parents and enough create credits for one more dispatch to any slice.

`include "rou_config.vh"

module rou_dispatch #(
    parameter FLOWS_PER_SLICE = `ROU_FLOWS_PER_SLICE
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,
    input  wire                   test_mode,
    input  wire                   ctrl_enable,
    input  wire                   disp_valid,
    input  wire                   port_ready,
    output reg                    ready,
    input  wire [143:0]           disp_data,
    output reg                    disp_tag_valid,
    output reg  [9:0]             disp_tag,
    output wire                   dispatch_accept,
    output wire [3:0]             take,
    input  wire [31:0]            head_parent,
    input  wire [3:0]             has_two,
    input  wire [3:0]             has_three,
    output reg  [3:0]             new_valid,
    input  wire [3:0]             new_credit,
    output reg  [31:0]            new_parent,
    output reg  [4*$clog2(FLOWS_PER_SLICE)-1:0] new_flow,
    output reg  [7:0]             new_count,
    output reg                    write_valid,
    output reg  [9:0]             write_tag,
    output reg  [127:0]           write_data
);

    localparam FLOW_BITS = $clog2(FLOWS_PER_SLICE);
    localparam ORDER_BITS = FLOW_BITS + 2;
    localparam CHUNKS = (14 + ORDER_BITS - 1) / ORDER_BITS;
    localparam NEW_DEPTH = `ROU_NEW_DEPTH;
    localparam CREDIT_BITS = $clog2(NEW_DEPTH + 2);

    genvar s;

    // Branch gate
    wire gated_clk;
    wire clock_enable;

    rou_clock_gate u_branch_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Input register
    wire accept = disp_valid & port_ready;

    reg         in_valid;
    reg [143:0] in_data;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= accept;
        end
    end

    always @(posedge gated_clk) begin
        if (accept) begin
            in_data <= disp_data;
        end
    end

    assign dispatch_accept = in_valid;

    // Flow fold
    reg [CHUNKS*ORDER_BITS-1:0] flow_padded;
    reg [ORDER_BITS-1:0]        ordering_flow;

    always @(*) begin : flow_fold_loop
        integer i;
        flow_padded = {CHUNKS*ORDER_BITS{1'b0}};
        flow_padded[13:0] = in_data[141:128];
        ordering_flow = {ORDER_BITS{1'b0}};
        for (i = 0; i < CHUNKS; i = i + 1) begin
            ordering_flow = ordering_flow ^ flow_padded[ORDER_BITS * i +: ORDER_BITS];
        end
    end

    wire [1:0]           slice = ordering_flow[1:0];
    wire [FLOW_BITS-1:0] flow = ordering_flow[ORDER_BITS-1:2];
    wire [7:0]           parent = head_parent[8 * slice +: 8];

    // Create towards the owning slice
    generate
        for (s = 0; s < 4; s = s + 1) begin : create
            assign take[s] = in_valid & (slice == s);

            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    new_valid[s] <= 1'b0;
                end else begin
                    new_valid[s] <= take[s];
                end
            end

            always @(posedge gated_clk) begin
                if (take[s]) begin
                    new_parent[8 * s +: 8] <= head_parent[8 * s +: 8];
                    new_flow[FLOW_BITS * s +: FLOW_BITS] <= flow;
                    new_count[2 * s +: 2] <= in_data[143:142];
                end
            end
        end
    endgenerate

    // Descriptor write and tag return
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            disp_tag_valid <= 1'b0;
        end else begin
            write_valid <= in_valid;
            disp_tag_valid <= write_valid;
        end
    end

    always @(posedge gated_clk) begin
        if (in_valid) begin
            write_tag <= {slice, parent};
            write_data <= in_data[127:0];
        end
        if (write_valid) begin
            disp_tag <= write_tag;
        end
    end

    // Create credits per slice
    reg  [3:0]               credit_return;
    reg  [4*CREDIT_BITS-1:0] credit;
    wire [3:0]               slice_ok;
    wire [3:0]               slice_quiet_ok;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            credit_return <= 4'd0;
        end else begin
            credit_return <= new_credit;
        end
    end

    generate
        for (s = 0; s < 4; s = s + 1) begin : credits
            wire [CREDIT_BITS-1:0] count = credit[CREDIT_BITS * s +: CREDIT_BITS];
            wire [CREDIT_BITS-1:0] after_send = count + credit_return[s] - take[s];

            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    credit[CREDIT_BITS * s +: CREDIT_BITS] <= NEW_DEPTH;
                end else begin
                    credit[CREDIT_BITS * s +: CREDIT_BITS] <= after_send;
                end
            end

            // A dispatch accepted at the coming edge may belong to this slice, so it needs a
            // credit of its own. Parents are counted without it, because two left after this
            // cycle's take cover both that dispatch and the next one.
            wire credit_ok = accept ? (after_send >= 2) : (after_send >= 1);
            wire parent_ok = take[s] ? has_three[s] : has_two[s];

            assign slice_ok[s] = credit_ok & parent_ok;

            // The same with nothing taken, sent or returned, for the clock enable
            assign slice_quiet_ok[s] = (count != {CREDIT_BITS{1'b0}}) & has_two[s];
        end
    endgenerate

    // Registered ready
    wire ready_next = ctrl_enable & (&slice_ok);

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= ready_next;
        end
    end

    // Without a dispatch in the pipeline, a create or a credit in flight, the only register that
    // can move is ready, when the enable register or a slice's parents change. The ready term
    // leaves out the dispatch port, which opens the gate by itself.
    wire ready_quiet = ctrl_enable & (&slice_quiet_ok);

    assign clock_enable = ~rst_n | test_mode | disp_valid | in_valid | write_valid | disp_tag_valid |
                          (|new_valid) | (|new_credit) | (|credit_return) | (ready ^ ready_quiet);

endmodule
