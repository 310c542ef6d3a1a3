// Test clock mux from kit cells, so that the select stays a cell pin for case analysis
`default_nettype none

module rou_clock_mux (
    input  wire clock_zero,
    input  wire clock_one,
    input  wire select,
    output wire clock_out
);

    wire select_low;

    INVx1_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_low)
    );

    AO22x2_ASAP7_75t_R u_clock_gate_pair (
        .A1 (select),
        .A2 (clock_one),
        .B1 (select_low),
        .B2 (clock_zero),
        .Y  (clock_out)
    );

endmodule

`default_nettype wire
