// Completion port: input register, ready and the per-slice queues
`default_nettype none

module rou_cmp_port #(
    parameter BODY_DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         cmp_valid,
    output wire         cmp_ready,
    input  wire [63:0]  cmp_data,
    output wire         cmp_accept,
    output wire [3:0]   queue_valid,
    output wire [247:0] queue_data,
    input  wire [3:0]   queue_pop
);

    // Input register, held until the queues take it
    reg        ready_reg;
    reg        input_valid;
    reg [1:0]  input_slice;
    reg [61:0] input_word;
    wire       push_taken;
    wire       push_certain;
    wire       room_next;

    // Branch gate of the port register and its queues. Everything here holds still while no
    // completion is offered or stored and ready is already up; ready is low only after reset
    // or while a word waits, so a low ready keeps the gate open until it rises.
    wire gated_clk;
    wire queue_busy;
    wire clock_enable = ~rst_n | test_mode | cmp_valid | input_valid | ~ready_reg | queue_busy;

    rou_clock_gate u_branch_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    assign cmp_ready = ready_reg;
    assign cmp_accept = cmp_valid & ready_reg;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= cmp_accept | (input_valid & ~push_taken);
        end
    end

    always @(posedge gated_clk) begin
        if (cmp_accept) begin
            input_slice <= cmp_data[9:8];
            input_word <= {cmp_data[63:10], cmp_data[7:0]};
        end
    end

    // Shared queues
    rou_voq #(
        .WIDTH      (62),
        .BODY_DEPTH (BODY_DEPTH)
    ) u_voq (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .busy         (queue_busy),
        .push         (input_valid),
        .push_slice   (input_slice),
        .push_data    (input_word),
        .push_taken   (push_taken),
        .push_certain (push_certain),
        .room_next    (room_next),
        .pop          (queue_pop),
        .head_valid   (queue_valid),
        .head_data    (queue_data)
    );

    // Ready stays high while the next completion can leave the register, whatever
    // its slice. Pops of this cycle are left out to keep them off the port's path,
    // so ready rises one cycle after a body entry frees.
    wire input_held;

    assign input_held = cmp_accept | (input_valid & ~push_certain);

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            ready_reg <= 1'b0;
        end else begin
            ready_reg <= ~input_held | room_next;
        end
    end

endmodule

`default_nettype wire
