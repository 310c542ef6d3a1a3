// Completion crossbar from eight ports to four slices.
// Each port register feeds per-slice queues that share one small store, so a port
// takes completions until the store is full, whatever their slices. The queues sit
// at the spine centre. Each slice takes one queue head per cycle, round-robin, while
// it has intake credits, and loads it straight into its cin register.
`default_nettype none

module rou_crossbar #(
    parameter BODY_DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   cmp_valid,
    output wire [7:0]   cmp_ready,
    input  wire [511:0] cmp_data,
    output wire [7:0]   cmp_accept,
    output wire [3:0]   cin_valid,
    output wire [247:0] cin_data,
    input  wire [3:0]   cin_credit
);

    // Queue heads by port, then regrouped by slice
    wire [31:0]   port_queue_valid;
    wire [1983:0] port_queue_data;
    wire [31:0]   port_queue_pop;
    wire [31:0]   slice_queue_valid;
    wire [1983:0] slice_queue_data;
    wire [31:0]   slice_queue_pop;

    genvar port;
    genvar slice;
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_port
            rou_cmp_port #(
                .BODY_DEPTH  (BODY_DEPTH)
            ) u_port (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .test_mode   (test_mode),
                .cmp_valid   (cmp_valid[port]),
                .cmp_ready   (cmp_ready[port]),
                .cmp_data    (cmp_data[64*port+63:64*port]),
                .cmp_accept  (cmp_accept[port]),
                .queue_valid (port_queue_valid[4*port+3:4*port]),
                .queue_data  (port_queue_data[248*port+247:248*port]),
                .queue_pop   (port_queue_pop[4*port+3:4*port])
            );

            for (slice = 0; slice < 4; slice = slice + 1) begin : g_link
                assign slice_queue_valid[8*slice+port] = port_queue_valid[4*port+slice];
                assign slice_queue_data[496*slice+62*port+61:496*slice+62*port] = port_queue_data[248*port+62*slice+61:248*port+62*slice];
                assign port_queue_pop[4*port+slice] = slice_queue_pop[8*slice+port];
            end
        end

        for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
            rou_slice_feed u_feed (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .test_mode   (test_mode),
                .queue_valid (slice_queue_valid[8*slice+7:8*slice]),
                .queue_data  (slice_queue_data[496*slice+495:496*slice]),
                .queue_pop   (slice_queue_pop[8*slice+7:8*slice]),
                .cin_valid   (cin_valid[slice]),
                .cin_data    (cin_data[62*slice+61:62*slice]),
                .cin_credit  (cin_credit[slice])
            );
        end
    endgenerate

endmodule

`default_nettype wire
