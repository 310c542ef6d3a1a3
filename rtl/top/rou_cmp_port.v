// Completion port: input register, ready and one queue per slice
`default_nettype none

module rou_cmp_port #(
    parameter QUEUE_DEPTH = 2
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

    // Input register, held while its queue is full
    reg        ready_reg;
    reg        input_valid;
    reg [1:0]  input_slice;
    reg [61:0] input_word;
    wire [3:0] push;
    wire       input_moves;
    wire       next_valid;
    wire [1:0] next_slice;

    assign cmp_ready = ready_reg;
    assign cmp_accept = cmp_valid & ready_reg;
    assign input_moves = |push;
    assign next_valid = cmp_accept | (input_valid & ~input_moves);
    assign next_slice = cmp_accept ? cmp_data[9:8] : input_slice;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= next_valid;
        end
    end

    always @(posedge clk) begin
        if (cmp_accept) begin
            input_slice <= cmp_data[9:8];
            input_word <= {cmp_data[63:10], cmp_data[7:0]};
        end
    end

    // Queues by slice
    wire [3:0] room;
    wire [3:0] space;

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_queue
            rou_voq #(
                .WIDTH (62),
                .DEPTH (QUEUE_DEPTH)
            ) u_voq (
                .clk        (clk),
                .rst_n      (rst_n),
                .push       (push[slice]),
                .push_data  (input_word),
                .pop        (queue_pop[slice]),
                .head_valid (queue_valid[slice]),
                .head_data  (queue_data[62*slice+61:62*slice]),
                .space      (space[slice]),
                .room_next  (room[slice])
            );

            assign push[slice] = input_valid & (input_slice == slice) & space[slice];
        end
    endgenerate

    // Low while the register holds a completion whose queue is full
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_reg <= 1'b0;
        end else begin
            ready_reg <= ~next_valid | room[next_slice];
        end
    end

endmodule

`default_nettype wire
