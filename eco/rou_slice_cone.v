// Release 1.5 change of the slice, as logic between nets of the 1.4 layout: the malformed flag that
// M1's m1_status[3] register takes in place of the reserved bit
`default_nettype none

module rou_slice_eco_cone (
    input  wire        reserved,
    input  wire [13:0] length_n,
    output wire        malformed
);

    // The intake register's QN outputs are the inverted length bits
    assign malformed = reserved | (&length_n);

endmodule

`default_nettype wire
