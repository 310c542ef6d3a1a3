// Completion port: input register, ready and the per-slice queues
`default_nettype none

module rou_cmp_port #(
    parameter BODY_DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst_n,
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

    assign cmp_ready = ready_reg;
    assign cmp_accept = cmp_valid & ready_reg;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= cmp_accept | (input_valid & ~push_taken);
        end
    end

    always @(posedge clk) begin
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
        .clk          (clk),
        .rst_n        (rst_n),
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

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_reg <= 1'b0;
        end else begin
            ready_reg <= ~input_held | room_next;
        end
    end

endmodule

`default_nettype wire
