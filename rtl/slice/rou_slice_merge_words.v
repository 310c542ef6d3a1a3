`default_nettype none

// Two copies of the 256 merge words, two words a row, written together
module rou_slice_merge_words (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [6:0]  write_row,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask,
    input  wire        merge_read,
    input  wire [6:0]  merge_row,
    output wire [63:0] merge_data,
    input  wire        release_read,
    input  wire [6:0]  release_row,
    output wire [63:0] release_data
);

    // Copy A serves the merge pipeline
    rou_regfile_128x64 u_copy_a (
        .clk          (clk),
        .read_enable  (merge_read),
        .read_row     (merge_row),
        .read_data    (merge_data),
        .write_enable (write_enable),
        .write_row    (write_row),
        .write_data   (write_data),
        .write_mask   (write_mask)
    );

    // Copy B serves the release scanner
    rou_regfile_128x64 u_copy_b (
        .clk          (clk),
        .read_enable  (release_read),
        .read_row     (release_row),
        .read_data    (release_data),
        .write_enable (write_enable),
        .write_row    (write_row),
        .write_data   (write_data),
        .write_mask   (write_mask)
    );

endmodule
