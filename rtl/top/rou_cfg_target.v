// Register port, core_clk half: synchronizes the request, runs the access once, acknowledges
`default_nettype none

module rou_cfg_target (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cross_request,
    input  wire        cross_write,
    input  wire [15:0] cross_address,
    input  wire [31:0] cross_write_data,
    output wire        cross_ack,
    output wire [31:0] cross_read_data,
    output wire        core_running,
    output wire        access_write,
    output wire [15:0] access_address,
    output wire [31:0] access_write_data,
    input  wire [31:0] access_read_data
);

    wire request_seen;

    rou_sync u_request_sync (
        .clk      (clk),
        .data_in  (cross_request),
        .data_out (request_seen)
    );

    // A request that is already high when the reset ends is not taken. The cfg half has
    // withdrawn it and will send it again, so taking it would run the access twice.
    reg armed;

    always @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (!request_seen) begin
            armed <= 1'b1;
        end
    end

    // Capture, run, acknowledge
    reg        captured;
    reg        ack;
    reg        write;
    reg [15:0] address;
    reg [31:0] write_data;
    reg [31:0] read_data;
    wire       start;

    assign start = armed & request_seen & ~captured & ~ack;

    always @(posedge clk) begin
        if (!rst_n) begin
            captured <= 1'b0;
            ack <= 1'b0;
        end else begin
            captured <= start;
            ack <= captured | (ack & request_seen);
        end
    end

    always @(posedge clk) begin
        if (start) begin
            write <= cross_write;
            address <= cross_address;
            write_data <= cross_write_data;
        end
    end

    always @(posedge clk) begin
        if (captured) begin
            read_data <= access_read_data;
        end
    end

    assign cross_ack = ack;
    assign cross_read_data = read_data;
    assign core_running = armed;
    assign access_write = captured & write;
    assign access_address = address;
    assign access_write_data = write_data;

endmodule

`default_nettype wire
