// Test clock mux: select is static outside reset
`default_nettype none

module rou_clock_mux (
    input  wire clock_zero,
    input  wire clock_one,
    input  wire select,
    output wire clock_out
);

    assign clock_out = select ? clock_one : clock_zero;

endmodule

`default_nettype wire
