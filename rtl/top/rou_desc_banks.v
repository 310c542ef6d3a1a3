// Parent descriptors in four single-port banks
//
// Bank b holds the tags whose low bits are b, at row tag[9:2], and a release read has the bank
// first. A descriptor write that meets a read waits in the bank's one-entry buffer, which drains in
// the next cycle without a read and gives its data to a read of the same row. A read is refused
// only when the buffer is full and another write for the bank arrives, because the buffer must
// drain then. The merge sees the full buffers and the bank being written, so it can usually pick a
// read that will not be refused.
module rou_desc_banks (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         write_valid,
    input  wire [9:0]   write_tag,
    input  wire [127:0] write_data,
    output wire [3:0]   buffer_full,
    output wire [3:0]   write_bank,
    input  wire         read_valid,
    input  wire [9:0]   read_tag,
    output reg  [127:0] read_data
);

    integer i;
    genvar b;

    reg  [3:0]   buffer_valid;
    reg  [31:0]  buffer_row;
    reg  [511:0] buffer_data;
    wire [3:0]   sram_enable;
    wire [3:0]   sram_write_enable;
    wire [31:0]  sram_row;
    wire [511:0] sram_write_data;
    wire [511:0] sram_data;
    reg  [3:0]   read_bank;
    reg          read_forward;

    // Branch gate of the write buffers and the read registers. The SRAMs keep the ungated clock
    // and their own enables.
    wire gated_clk;
    wire clock_enable = ~rst_n | test_mode | write_valid | read_valid | (|buffer_valid) | (|read_bank);

    rou_clock_gate u_branch_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    wire [7:0] read_row = read_tag[9:2];
    wire [7:0] write_row = write_tag[9:2];

    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            wire         write_here = write_valid & (write_tag[1:0] == b);
            wire         read_here = read_valid & (read_tag[1:0] == b);
            wire         sram_write = ~read_here & (buffer_valid[b] | write_here);
            wire [7:0]   held_row = buffer_row[8 * b +: 8];
            wire [127:0] held_data = buffer_data[128 * b +: 128];

            assign buffer_full[b] = buffer_valid[b];
            assign write_bank[b] = write_here;

            // Write buffer
            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    buffer_valid[b] <= 1'b0;
                end else if (read_here) begin
                    buffer_valid[b] <= buffer_valid[b] | write_here;
                end else begin
                    buffer_valid[b] <= buffer_valid[b] & write_here;
                end
            end

            always @(posedge gated_clk) begin
                if (write_here & (read_here | buffer_valid[b])) begin
                    buffer_row[8 * b +: 8] <= write_row;
                    buffer_data[128 * b +: 128] <= write_data;
                end
            end

            assign sram_enable[b] = read_here | sram_write;
            assign sram_write_enable[b] = sram_write;
            assign sram_row[8 * b +: 8] = read_here ? read_row : (buffer_valid[b] ? held_row : write_row);
            assign sram_write_data[128 * b +: 128] = buffer_valid[b] ? held_data : write_data;
        end
    endgenerate

    // Descriptor SRAMs
    rou_sram_256x128 u_sram0 (
        .clk        (clk),
        .enable     (sram_enable[0]),
        .write      (sram_write_enable[0]),
        .row        (sram_row[7:0]),
        .write_data (sram_write_data[127:0]),
        .read_data  (sram_data[127:0])
    );

    rou_sram_256x128 u_sram1 (
        .clk        (clk),
        .enable     (sram_enable[1]),
        .write      (sram_write_enable[1]),
        .row        (sram_row[15:8]),
        .write_data (sram_write_data[255:128]),
        .read_data  (sram_data[255:128])
    );

    rou_sram_256x128 u_sram2 (
        .clk        (clk),
        .enable     (sram_enable[2]),
        .write      (sram_write_enable[2]),
        .row        (sram_row[23:16]),
        .write_data (sram_write_data[383:256]),
        .read_data  (sram_data[383:256])
    );

    rou_sram_256x128 u_sram3 (
        .clk        (clk),
        .enable     (sram_enable[3]),
        .write      (sram_write_enable[3]),
        .row        (sram_row[31:24]),
        .write_data (sram_write_data[511:384]),
        .read_data  (sram_data[511:384])
    );

    // Read bank and buffer forward for the data cycle
    wire [1:0] forward_bank = read_tag[1:0];

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            read_bank <= 4'd0;
        end else begin
            read_bank <= read_valid ? (4'd1 << read_tag[1:0]) : 4'd0;
        end
    end

    always @(posedge gated_clk) begin
        if (read_valid) begin
            read_forward <= buffer_valid[forward_bank] & (buffer_row[8 * forward_bank +: 8] == read_row);
        end
    end

    always @(*) begin
        read_data = 128'd0;
        for (i = 0; i < 4; i = i + 1) begin
            if (read_bank[i]) begin
                read_data = read_data | (read_forward ? buffer_data[128 * i +: 128] : sram_data[128 * i +: 128]);
            end
        end
    end

endmodule
