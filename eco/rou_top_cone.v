// Release 1.5 change of the register block, as logic between nets of the 1.4 layout: ERROR_HOLD, the
// write-one-to-clear valid bit of LAST_ERROR and the enable of LAST_ERROR's clock gates
`default_nettype none

module rou_top_eco_cone (
    input  wire       rst_n,
    input  wire       reset_or_error,
    input  wire       no_error,
    input  wire       write_ctrl,
    input  wire       captured_write,
    input  wire       write_data_1_n,
    input  wire       write_data_31_n,
    input  wire       address_high_zero,
    input  wire       address_middle_zero,
    input  wire       address_low_zero,
    input  wire [7:0] address_n,
    input  wire       valid_n,
    input  wire       cleared_n,
    input  wire       hold_n,
    input  wire       read_next_1,
    output wire       enable_last,
    output wire       hold_next,
    output wire       cleared_next,
    output wire       valid_bit_n,
    output wire       read_d_1
);

    wire hold = ~hold_n;
    wire valid = ~valid_n;
    wire cleared = ~cleared_n;

    // Write of 0x0024 with bit 31 set
    wire clear = captured_write & address_high_zero & (address_n == 8'hDB) & ~write_data_31_n;

    // An error event loads LAST_ERROR unless ERROR_HOLD keeps a valid one that is not being cleared.
    // reset_or_error is the old enable of LAST_ERROR's gates, reset or any error event.
    wire valid_bit = valid & ~cleared;
    wire held = hold & valid_bit & ~clear;
    wire load = ~no_error & ~held;
    assign enable_last = reset_or_error & ~(rst_n & held);

    assign cleared_next = rst_n & ~load & (clear | cleared);
    assign valid_bit_n = ~valid_bit;
    assign hold_next = rst_n & (write_ctrl ? ~write_data_1_n : hold);

    // CTRL read: bit 1 of address 0
    assign read_d_1 = read_next_1 | (address_high_zero & address_middle_zero & address_low_zero & hold);

endmodule

`default_nettype wire
