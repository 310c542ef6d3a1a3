// Reset synchronizers of both domains and of each register-port half
`default_nettype none

module rou_reset_ctrl (
    input  wire core_clk,
    input  wire cfg_domain_clk,
    input  wire core_rst_n,
    input  wire cfg_rst_n,
    output wire core_reset_n,
    output wire core_hold_n,
    output wire core_port_reset_n,
    output wire cfg_reset_n,
    output wire cfg_core_reset_n,
    output wire cfg_ack_enable
);

    // Core domain
    wire core_cfg_reset_n;

    rou_reset_sync u_core (
        .clk        (core_clk),
        .reset_in_n (core_rst_n),
        .reset_n    (core_reset_n),
        .hold_n     (core_hold_n)
    );

    rou_reset_sync u_core_from_cfg (
        .clk        (core_clk),
        .reset_in_n (cfg_rst_n),
        .reset_n    (core_cfg_reset_n),
        .hold_n     ()
    );

    assign core_port_reset_n = core_reset_n & core_cfg_reset_n;

    // Configuration domain
    wire cfg_hold_n;
    wire cfg_core_hold_n;

    rou_reset_sync u_cfg (
        .clk        (cfg_domain_clk),
        .reset_in_n (cfg_rst_n),
        .reset_n    (cfg_reset_n),
        .hold_n     (cfg_hold_n)
    );

    rou_reset_sync u_cfg_from_core (
        .clk        (cfg_domain_clk),
        .reset_in_n (core_rst_n),
        .reset_n    (cfg_core_reset_n),
        .hold_n     (cfg_core_hold_n)
    );

    assign cfg_ack_enable = cfg_hold_n & cfg_core_hold_n;

endmodule

`default_nettype wire
