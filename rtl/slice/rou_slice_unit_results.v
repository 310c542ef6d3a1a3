`default_nettype none

// Unit handles: bank {parent[7], unit[1]}, row parent[6:0], half unit[0]
module rou_slice_unit_results (
    input  wire         clk,
    input  wire         write_valid,
    input  wire [7:0]   write_parent,
    input  wire [1:0]   write_unit,
    input  wire [31:0]  write_handle,
    input  wire         read_valid,
    input  wire [7:0]   read_parent,
    output wire [127:0] read_handles
);

    wire [63:0] bank_data [0:3];
    reg         read_upper;

    wire [63:0] write_mask = write_unit[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire write_here = write_valid & (write_parent[7] == bank[1]) & (write_unit[1] == bank[0]);
            wire read_here = read_valid & (read_parent[7] == bank[1]);

            rou_regfile_128x64 u_bank (
                .clk          (clk),
                .read_enable  (read_here),
                .read_row     (read_parent[6:0]),
                .read_data    (bank_data[bank]),
                .write_enable (write_here),
                .write_row    (write_parent[6:0]),
                .write_data   ({write_handle, write_handle}),
                .write_mask   (write_mask)
            );
        end
    endgenerate

    always @(posedge clk) begin
        read_upper <= read_parent[7];
    end

    // Unit 0 lowest
    assign read_handles = read_upper ? {bank_data[3], bank_data[2]} : {bank_data[1], bank_data[0]};

endmodule
