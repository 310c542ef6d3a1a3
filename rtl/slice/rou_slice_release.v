`default_nettype none

// R1 of a pop: the head's merge word and handles arrive and the release request is registered
module rou_slice_release (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         r1_valid,
    input  wire [7:0]   r1_parent,
    input  wire         r1_timeout,
    input  wire         r1_fresh,
    input  wire [1:0]   r1_count,
    input  wire [63:0]  word_data,
    input  wire [127:0] handle_data,
    input  wire         m3_write,
    input  wire [6:0]   m3_row_index,
    input  wire [63:0]  m3_row,
    output wire         timeout_error,
    output reg          srel_valid,
    output reg  [7:0]   srel_parent,
    output reg  [127:0] srel_handles,
    output reg  [21:0]  srel_info
);

    // A write to the same row at the read edge makes the SRAM data unusable, so M3 supplies the row
    wire        row_from_m3 = m3_write & (m3_row_index == r1_parent[7:1]);
    wire [63:0] row = row_from_m3 ? m3_row : word_data;
    wire [31:0] stored_word = r1_parent[0] ? row[63:32] : row[31:0];
    wire [2:0]  initial_remaining = {1'b0, r1_count} + 3'd1;
    wire [31:0] word = r1_fresh ? {27'd0, r1_count, initial_remaining} : stored_word;

    // Malformed units are dropped, so bit 3 of the merged status is free to mark a timeout
    wire        complete = word[2:0] == 3'd0;
    wire [3:0]  status = {~complete, word[11:9]};

    wire [127:0] arrived_handles = handle_data & {{32{word[8]}}, {32{word[7]}}, {32{word[6]}}, {32{word[5]}}};

    assign timeout_error = r1_valid & r1_timeout & ~complete;

    always @(posedge clk) begin
        if (!reset_n) begin
            srel_valid <= 1'b0;
        end else begin
            srel_valid <= r1_valid;
        end
    end

    always @(posedge clk) begin
        srel_parent <= r1_parent;
        srel_handles <= arrived_handles;
        srel_info <= {word[4:3], status, word[28:13]};
    end

endmodule
