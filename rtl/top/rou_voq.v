// Queue of one completion port for one slice, head at a fixed place
`default_nettype none

module rou_voq #(
    parameter WIDTH = 62,
    parameter DEPTH = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    output wire             space,
    output wire             room_next
);

    localparam COUNT_BITS = $clog2(DEPTH + 1);

    // Occupancy
    reg  [COUNT_BITS-1:0] count;
    wire [COUNT_BITS-1:0] count_next;
    wire                  push_only;
    wire                  pop_only;

    assign push_only = push & ~pop;
    assign pop_only = pop & ~push;
    assign count_next = push_only ? count + 1'b1 : (pop_only ? count - 1'b1 : count);

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= {COUNT_BITS{1'b0}};
        end else begin
            count <= count_next;
        end
    end

    // Entries shift towards the head on a pop
    reg [WIDTH-1:0] entry [0:DEPTH-1];

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire write_here;

            assign write_here = push & (pop ? (count == index + 1) : (count == index));

            if (index < DEPTH - 1) begin : g_inner
                wire shift_here;

                assign shift_here = pop & (count > index + 1);

                always @(posedge clk) begin
                    if (write_here) begin
                        entry[index] <= push_data;
                    end else if (shift_here) begin
                        entry[index] <= entry[index + 1];
                    end
                end
            end else begin : g_last
                always @(posedge clk) begin
                    if (write_here) begin
                        entry[index] <= push_data;
                    end
                end
            end
        end
    endgenerate

    assign head_valid = (count != {COUNT_BITS{1'b0}});
    assign head_data = entry[0];
    assign space = (count != DEPTH[COUNT_BITS-1:0]);
    assign room_next = (count_next != DEPTH[COUNT_BITS-1:0]);

endmodule

`default_nettype wire
