// Release requests of one slice, with a credit back per request taken
//
// The queue's registers are the input registers of the srel_* port. A request that arrives at an
// empty queue goes straight into the head register, which the merge sees in the next cycle, and
// later ones wait in the entries behind it. The slice holds one credit per place, and every request
// the merge takes sends one back.

`include "rou_config.vh"

module rou_release_queue #(
    parameter DEPTH = `ROU_SREL_DEPTH
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         srel_valid,
    input  wire [7:0]   srel_parent,
    input  wire [127:0] srel_handles,
    input  wire [21:0]  srel_info,
    output reg          srel_credit,
    output wire         head_valid,
    output wire [7:0]   head_parent,
    output wire [127:0] head_handles,
    output wire [21:0]  head_info,
    input  wire         pop
);

    localparam WIDTH = 158;
    localparam STORE = DEPTH - 1;
    localparam POINTER_BITS = (STORE > 1) ? $clog2(STORE) : 1;
    localparam COUNT_BITS = $clog2(STORE + 1);
    localparam [POINTER_BITS-1:0] LAST = STORE[POINTER_BITS-1:0] - 1'b1;

    // Head register and the entries behind it, all loaded straight from the slice's output registers
    reg                    head_held;
    reg [WIDTH-1:0]        head;
    reg [WIDTH*STORE-1:0]  entries;
    reg [POINTER_BITS-1:0] read_pointer;
    reg [POINTER_BITS-1:0] write_pointer;
    reg [COUNT_BITS-1:0]   count;

    // Branch gate. An empty queue with no credit to send holds still until a request arrives.
    wire gated_clk;
    wire clock_enable;

    rou_clock_gate u_branch_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    wire [WIDTH-1:0] request = {srel_info, srel_handles, srel_parent};
    wire             stored = (count != {COUNT_BITS{1'b0}});
    wire             head_free = ~head_held | pop;
    wire             head_from_store = head_free & stored;
    wire             head_from_slice = head_free & ~stored & srel_valid;
    wire             store_push = srel_valid & ~head_from_slice;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            head_held <= 1'b0;
            count <= {COUNT_BITS{1'b0}};
            read_pointer <= {POINTER_BITS{1'b0}};
            write_pointer <= {POINTER_BITS{1'b0}};
        end else begin
            head_held <= head_from_store | head_from_slice | (head_held & ~pop);
            count <= count + {{(COUNT_BITS-1){1'b0}}, store_push} - {{(COUNT_BITS-1){1'b0}}, head_from_store};
            if (head_from_store) begin
                read_pointer <= (read_pointer == LAST) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
            end
            if (store_push) begin
                write_pointer <= (write_pointer == LAST) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
            end
        end
    end

    reg [WIDTH-1:0] oldest;

    always @(*) begin : oldest_select
        integer e;
        oldest = {WIDTH{1'b0}};
        for (e = 0; e < STORE; e = e + 1) begin
            oldest = oldest | (entries[WIDTH * e +: WIDTH] & {WIDTH{read_pointer == e}});
        end
    end

    always @(posedge gated_clk) begin
        if (head_from_store) begin
            head <= oldest;
        end else if (head_from_slice) begin
            head <= request;
        end
    end

    // Entries written by index, one enable each
    genvar e;
    generate
        for (e = 0; e < STORE; e = e + 1) begin : g_entry
            always @(posedge gated_clk) begin
                if (store_push && write_pointer == e) begin
                    entries[WIDTH * e +: WIDTH] <= request;
                end
            end
        end
    endgenerate

    assign clock_enable = ~rst_n | test_mode | srel_valid | head_held | stored | srel_credit;

    assign head_valid = head_held;
    assign head_parent = head[7:0];
    assign head_handles = head[135:8];
    assign head_info = head[157:136];

    // Credit back to the slice
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            srel_credit <= 1'b0;
        end else begin
            srel_credit <= pop;
        end
    end

endmodule
