// Register port, cfg_clk half: takes an access and holds it across the crossing.
// An access starts only while the core half reports running and its acknowledge is low.
// A core reset withdraws the access and its acknowledge, so a request that is still held
// runs again once the core is back and is acknowledged only after that run.
`default_nettype none

module rou_cfg_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_reset_n,
    input  wire        ack_enable,
    input  wire        cfg_req,
    output wire        cfg_ack,
    input  wire        cfg_write,
    input  wire [15:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire [31:0] cfg_rdata,
    output wire        cross_request,
    output wire        cross_write,
    output wire [15:0] cross_address,
    output wire [31:0] cross_write_data,
    input  wire        cross_ack,
    input  wire [31:0] cross_read_data,
    input  wire        core_running
);

    // Synchronizers from the core half
    wire ack_seen;
    wire running_seen;

    rou_sync u_ack_sync (
        .clk      (clk),
        .data_in  (cross_ack),
        .data_out (ack_seen)
    );

    rou_sync u_running_sync (
        .clk      (clk),
        .data_in  (core_running),
        .data_out (running_seen)
    );

    // Access state
    reg        request;
    reg        done;
    reg        access_write;
    reg [15:0] access_address;
    reg [31:0] access_write_data;
    reg [31:0] read_data;
    wire       start;
    wire       answered;

    assign start = cfg_req & ~request & ~done & ~ack_seen & running_seen & core_reset_n;
    assign answered = request & ack_seen;

    // The request falls on an answer and on a core reset alike, so only done has to settle
    // when the core reset arrives in the same cycle as the answer.
    always @(posedge clk) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (answered | ~core_reset_n) begin
            request <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n | ~core_reset_n) begin
            done <= 1'b0;
        end else if (answered) begin
            done <= 1'b1;
        end else if (~cfg_req) begin
            done <= 1'b0;
        end
    end

    // Held stable for the core half while the request is high
    always @(posedge clk) begin
        if (start) begin
            access_write <= cfg_write;
            access_address <= cfg_addr;
            access_write_data <= cfg_wdata;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_data <= 32'd0;
        end else if (answered) begin
            read_data <= cross_read_data;
        end
    end

    assign cfg_ack = done & ack_enable;
    assign cfg_rdata = read_data;
    assign cross_request = request;
    assign cross_write = access_write;
    assign cross_address = access_address;
    assign cross_write_data = access_write_data;

endmodule

`default_nettype wire
