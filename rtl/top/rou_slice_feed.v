// Per-slice arbitration over the port queues, credit count and cin register
`default_nettype none
`include "rou_config.vh"

module rou_slice_feed #(
    parameter CIN_DEPTH = `ROU_CIN_DEPTH
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   queue_valid,
    input  wire [495:0] queue_data,
    output wire [7:0]   queue_pop,
    output wire         cin_valid,
    output wire [61:0]  cin_data,
    input  wire         cin_credit
);

    localparam CREDIT_BITS = $clog2(CIN_DEPTH + 1);

    // Branch gate. The feed holds still while no queue head waits, no credit comes back and its
    // output register is empty; the credit pulse is taken at the edge it arrives.
    wire gated_clk;
    wire clock_enable;

    rou_clock_gate u_branch_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Credits for the slice intake queue
    reg                   credit_return;
    reg [CREDIT_BITS-1:0] credit_count;
    reg [CREDIT_BITS-1:0] credit_next;
    reg                   credit_left;
    wire                  send;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
        end else begin
            credit_return <= cin_credit;
        end
    end

    always @(*) begin
        credit_next = credit_count;
        if (send & ~credit_return) begin
            credit_next = credit_count - 1'b1;
        end else if (credit_return & ~send) begin
            credit_next = credit_count + 1'b1;
        end
    end

    // The arbiter reads a registered flag rather than decoding the count
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            credit_count <= CIN_DEPTH[CREDIT_BITS-1:0];
            credit_left <= 1'b1;
        end else begin
            credit_count <= credit_next;
            credit_left <= (credit_next != {CREDIT_BITS{1'b0}});
        end
    end

    // Round-robin pick over the ports
    wire [7:0] request;
    wire [7:0] grant;

    assign request = queue_valid & {8{credit_left}};

    rou_rr_arbiter #(
        .WIDTH (8)
    ) u_arbiter (
        .clk     (gated_clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (1'b1),
        .grant   (grant)
    );

    // A second copy of the arbiter drives the pops, so that the pop path doesn't carry the
    // load of the 62-bit data select. Both copies see the same requests and keep equal pointers.
    rou_rr_arbiter #(
        .WIDTH (8)
    ) u_pop_arbiter (
        .clk     (gated_clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (1'b1),
        .grant   (queue_pop)
    );

    // Taken from the requests rather than the grant, to keep the arbiter off the credit loop
    assign send = |request;

    // Granted queue head
    reg [61:0] selected;
    integer    port;

    always @(*) begin
        selected = 62'd0;
        for (port = 0; port < 8; port = port + 1) begin
            selected = selected | (queue_data[62*port +: 62] & {62{grant[port]}});
        end
    end

    // Output register
    reg        output_valid;
    reg [61:0] output_word;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= send;
        end
    end

    always @(posedge gated_clk) begin
        if (send) begin
            output_word <= selected;
        end
    end

    assign clock_enable = ~rst_n | test_mode | (|queue_valid) | cin_credit | credit_return | output_valid;

    assign cin_valid = output_valid;
    assign cin_data = output_word;

endmodule

`default_nettype wire
