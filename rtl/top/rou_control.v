// Clocks, resets, register port and the core-domain registers of the block
`default_nettype none
`include "rou_config.vh"

module rou_control #(
    parameter FLOWS_PER_SLICE = `ROU_FLOWS_PER_SLICE
) (
    input  wire        core_clk,
    input  wire        cfg_clk,
    input  wire        core_rst_n,
    input  wire        cfg_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        cfg_req,
    output wire        cfg_ack,
    input  wire        cfg_write,
    input  wire [15:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire [31:0] cfg_rdata,
    output wire        core_reset_n,
    output wire        core_hold_n,
    output wire        ctrl_enable,
    output wire        tmo_tick,
    input  wire        dispatch_accept,
    input  wire [7:0]  cmp_accept,
    input  wire        release_accept,
    input  wire [3:0]  err_valid,
    input  wire [11:0] err_cause,
    input  wire [31:0] err_parent,
    input  wire [35:0] parents_in_use,
    input  wire [3:0]  slice_has_free
);

    // Register-port clock, core_clk in test mode
    wire cfg_domain_clk;

    rou_clock_mux u_cfg_clock_mux (
        .clock_zero (cfg_clk),
        .clock_one  (core_clk),
        .select     (test_mode),
        .clock_out  (cfg_domain_clk)
    );

    // Resets
    wire core_port_reset_n;
    wire cfg_reset_n;
    wire cfg_core_reset_n;
    wire cfg_ack_enable;

    rou_reset_ctrl u_reset_ctrl (
        .core_clk          (core_clk),
        .cfg_domain_clk    (cfg_domain_clk),
        .core_rst_n        (core_rst_n),
        .cfg_rst_n         (cfg_rst_n),
        .core_reset_n      (core_reset_n),
        .core_hold_n       (core_hold_n),
        .core_port_reset_n (core_port_reset_n),
        .cfg_reset_n       (cfg_reset_n),
        .cfg_core_reset_n  (cfg_core_reset_n),
        .cfg_ack_enable    (cfg_ack_enable)
    );

    // Register port crossing
    wire        cross_request;
    wire        cross_write;
    wire [15:0] cross_address;
    wire [31:0] cross_write_data;
    wire        cross_ack;
    wire [31:0] cross_read_data;
    wire        core_running;

    rou_cfg_port u_cfg_port (
        .clk              (cfg_domain_clk),
        .rst_n            (cfg_reset_n),
        .core_reset_n     (cfg_core_reset_n),
        .ack_enable       (cfg_ack_enable),
        .cfg_req          (cfg_req),
        .cfg_ack          (cfg_ack),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rdata        (cfg_rdata),
        .cross_request    (cross_request),
        .cross_write      (cross_write),
        .cross_address    (cross_address),
        .cross_write_data (cross_write_data),
        .cross_ack        (cross_ack),
        .cross_read_data  (cross_read_data),
        .core_running     (core_running)
    );

    wire        access_write;
    wire [15:0] access_address;
    wire [31:0] access_write_data;
    wire [31:0] access_read_data;

    rou_cfg_target u_cfg_target (
        .clk               (core_clk),
        .rst_n             (core_port_reset_n),
        .cross_request     (cross_request),
        .cross_write       (cross_write),
        .cross_address     (cross_address),
        .cross_write_data  (cross_write_data),
        .cross_ack         (cross_ack),
        .cross_read_data   (cross_read_data),
        .core_running      (core_running),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data)
    );

    // Registers and counters
    wire [31:0] head_timeout;
    wire        timeout_written;

    rou_regs #(
        .FLOWS_PER_SLICE (FLOWS_PER_SLICE)
    ) u_regs (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data),
        .ctrl_enable       (ctrl_enable),
        .head_timeout      (head_timeout),
        .timeout_written   (timeout_written),
        .dispatch_accept   (dispatch_accept),
        .cmp_accept        (cmp_accept),
        .release_accept    (release_accept),
        .err_valid         (err_valid),
        .err_cause         (err_cause),
        .err_parent        (err_parent),
        .parents_in_use    (parents_in_use),
        .slice_has_free    (slice_has_free)
    );

    // Head-timeout tick
    rou_timeout_tick u_timeout_tick (
        .clk     (core_clk),
        .rst_n   (core_reset_n),
        .period  (head_timeout),
        .restart (timeout_written),
        .tick    (tmo_tick)
    );

endmodule

`default_nettype wire
