// Ganderet-ROU top level: crossbar, dispatch, descriptors, release merge and the four slices

`include "rou_config.vh"

module rou_top #(
    parameter FLOWS_PER_SLICE = `ROU_FLOWS_PER_SLICE
) (
    input  wire          core_clk,
    input  wire          cfg_clk,
    input  wire          core_rst_n,
    input  wire          cfg_rst_n,
    input  wire          disp_valid,
    output wire          disp_ready,
    input  wire [143:0]  disp_data,
    output wire          disp_tag_valid,
    output wire [9:0]    disp_tag,
    input  wire          cmp0_valid,
    input  wire          cmp1_valid,
    input  wire          cmp2_valid,
    input  wire          cmp3_valid,
    input  wire          cmp4_valid,
    input  wire          cmp5_valid,
    input  wire          cmp6_valid,
    input  wire          cmp7_valid,
    output wire          cmp0_ready,
    output wire          cmp1_ready,
    output wire          cmp2_ready,
    output wire          cmp3_ready,
    output wire          cmp4_ready,
    output wire          cmp5_ready,
    output wire          cmp6_ready,
    output wire          cmp7_ready,
    input  wire [63:0]   cmp0_data,
    input  wire [63:0]   cmp1_data,
    input  wire [63:0]   cmp2_data,
    input  wire [63:0]   cmp3_data,
    input  wire [63:0]   cmp4_data,
    input  wire [63:0]   cmp5_data,
    input  wire [63:0]   cmp6_data,
    input  wire [63:0]   cmp7_data,
    output wire          rel_valid,
    input  wire          rel_ready,
    output wire [255:0]  rel_data,
    output wire [21:0]   rel_info,
    input  wire          cfg_req,
    output wire          cfg_ack,
    input  wire          cfg_write,
    input  wire [15:0]   cfg_addr,
    input  wire [31:0]   cfg_wdata,
    output wire [31:0]   cfg_rdata,
    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [35:0]   scan_in,
    output wire [35:0]   scan_out
);

    localparam FLOW_BITS = $clog2(FLOWS_PER_SLICE);

    genvar s;

    // Resets, register port and counters
    wire        core_reset_n;
    wire        core_hold_n;
    wire        ctrl_enable;
    wire        tmo_tick;
    wire        dispatch_accept;
    wire [7:0]  cmp_accept;
    wire        release_accept;
    wire [3:0]  err_valid;
    wire [11:0] err_cause;
    wire [31:0] err_parent;
    wire [35:0] parents_in_use;
    wire [3:0]  slice_has_free;

    rou_control #(
        .FLOWS_PER_SLICE (FLOWS_PER_SLICE)
    ) u_control (
        .core_clk        (core_clk),
        .cfg_clk         (cfg_clk),
        .core_rst_n      (core_rst_n),
        .cfg_rst_n       (cfg_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .cfg_req         (cfg_req),
        .cfg_ack         (cfg_ack),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .core_reset_n    (core_reset_n),
        .core_hold_n     (core_hold_n),
        .ctrl_enable     (ctrl_enable),
        .tmo_tick        (tmo_tick),
        .dispatch_accept (dispatch_accept),
        .cmp_accept      (cmp_accept),
        .release_accept  (release_accept),
        .err_valid       (err_valid),
        .err_cause       (err_cause),
        .err_parent      (err_parent),
        .parents_in_use  (parents_in_use),
        .slice_has_free  (slice_has_free)
    );

    // Core reset, one register per slice
    reg [3:0] slice_reset_n;

    always @(posedge core_clk) begin
        slice_reset_n <= {4{core_reset_n}};
    end

    // Completion crossbar
    wire [7:0]   cmp_valid = {cmp7_valid, cmp6_valid, cmp5_valid, cmp4_valid, cmp3_valid, cmp2_valid, cmp1_valid, cmp0_valid};
    wire [511:0] cmp_data = {cmp7_data, cmp6_data, cmp5_data, cmp4_data, cmp3_data, cmp2_data, cmp1_data, cmp0_data};
    wire [7:0]   cmp_ready;
    wire [3:0]   cin_valid;
    wire [247:0] cin_data;
    wire [3:0]   cin_credit;

    rou_crossbar u_crossbar (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .cmp_valid  (cmp_valid),
        .cmp_ready  (cmp_ready),
        .cmp_data   (cmp_data),
        .cmp_accept (cmp_accept),
        .cin_valid  (cin_valid),
        .cin_data   (cin_data),
        .cin_credit (cin_credit)
    );

    assign cmp0_ready = cmp_ready[0] & core_hold_n;
    assign cmp1_ready = cmp_ready[1] & core_hold_n;
    assign cmp2_ready = cmp_ready[2] & core_hold_n;
    assign cmp3_ready = cmp_ready[3] & core_hold_n;
    assign cmp4_ready = cmp_ready[4] & core_hold_n;
    assign cmp5_ready = cmp_ready[5] & core_hold_n;
    assign cmp6_ready = cmp_ready[6] & core_hold_n;
    assign cmp7_ready = cmp_ready[7] & core_hold_n;

    // Dispatch
    wire                   dispatch_ready;
    wire [3:0]             take;
    wire [31:0]            head_parent;
    wire [3:0]             has_two;
    wire [3:0]             has_three;
    wire [3:0]             new_valid;
    wire [3:0]             new_credit;
    wire [31:0]            new_parent;
    wire [4*FLOW_BITS-1:0] new_flow;
    wire [7:0]             new_count;
    wire                   write_valid;
    wire [9:0]             write_tag;
    wire [127:0]           write_data;

    assign disp_ready = dispatch_ready & core_hold_n;

    rou_dispatch #(
        .FLOWS_PER_SLICE (FLOWS_PER_SLICE)
    ) u_dispatch (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .ctrl_enable     (ctrl_enable),
        .disp_valid      (disp_valid),
        .port_ready      (disp_ready),
        .ready           (dispatch_ready),
        .disp_data       (disp_data),
        .disp_tag_valid  (disp_tag_valid),
        .disp_tag        (disp_tag),
        .dispatch_accept (dispatch_accept),
        .take            (take),
        .head_parent     (head_parent),
        .has_two         (has_two),
        .has_three       (has_three),
        .new_valid       (new_valid),
        .new_credit      (new_credit),
        .new_parent      (new_parent),
        .new_flow        (new_flow),
        .new_count       (new_count),
        .write_valid     (write_valid),
        .write_tag       (write_tag),
        .write_data      (write_data)
    );

    // Parent allocation per slice
    wire [3:0] free_valid;
    wire [7:0] free_parent;

    generate
        for (s = 0; s < 4; s = s + 1) begin : allocation
            rou_tag_alloc u_alloc (
                .clk            (core_clk),
                .rst_n          (core_reset_n),
                .scan_en        (scan_en),
                .test_mode      (test_mode),
                .take           (take[s]),
                .head_parent    (head_parent[8 * s +: 8]),
                .has_two        (has_two[s]),
                .has_three      (has_three[s]),
                .free_valid     (free_valid[s]),
                .free_parent    (free_parent),
                .parents_in_use (parents_in_use[9 * s +: 9])
            );
        end
    endgenerate

    assign slice_has_free = has_two;

    // Descriptor banks
    wire [3:0]   buffer_full;
    wire [3:0]   write_bank;
    wire         read_valid;
    wire [9:0]   read_tag;
    wire [127:0] read_data;

    rou_desc_banks u_desc_banks (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .write_valid  (write_valid),
        .write_tag    (write_tag),
        .write_data   (write_data),
        .buffer_full  (buffer_full),
        .write_bank   (write_bank),
        .read_valid   (read_valid),
        .read_tag     (read_tag),
        .read_data    (read_data)
    );

    // Release queues and merge
    wire [3:0]   srel_valid;
    wire [3:0]   srel_credit;
    wire [31:0]  srel_parent;
    wire [511:0] srel_handles;
    wire [87:0]  srel_info;
    wire [3:0]   head_valid;
    wire [31:0]  release_parent;
    wire [511:0] release_handles;
    wire [87:0]  release_info;
    wire [3:0]   release_pop;

    generate
        for (s = 0; s < 4; s = s + 1) begin : release_path
            rou_release_queue u_queue (
                .clk          (core_clk),
                .rst_n        (core_reset_n),
                .scan_en      (scan_en),
                .test_mode    (test_mode),
                .srel_valid   (srel_valid[s]),
                .srel_parent  (srel_parent[8 * s +: 8]),
                .srel_handles (srel_handles[128 * s +: 128]),
                .srel_info    (srel_info[22 * s +: 22]),
                .srel_credit  (srel_credit[s]),
                .head_valid   (head_valid[s]),
                .head_parent  (release_parent[8 * s +: 8]),
                .head_handles (release_handles[128 * s +: 128]),
                .head_info    (release_info[22 * s +: 22]),
                .pop          (release_pop[s])
            );
        end
    endgenerate

    rou_release_merge u_release_merge (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .head_valid     (head_valid),
        .head_parent    (release_parent),
        .head_handles   (release_handles),
        .head_info      (release_info),
        .pop            (release_pop),
        .buffer_full    (buffer_full),
        .write_bank     (write_bank),
        .read_valid     (read_valid),
        .read_tag       (read_tag),
        .read_data      (read_data),
        .rel_valid      (rel_valid),
        .rel_ready      (rel_ready),
        .rel_data       (rel_data),
        .rel_info       (rel_info),
        .free_valid     (free_valid),
        .free_parent    (free_parent),
        .release_accept (release_accept)
    );

    // Slices

    rou_slice u_slice0 (
        .core_clk     (core_clk),
        .core_rst_n   (slice_reset_n[0]),
        .cin_valid    (cin_valid[0]),
        .cin_credit   (cin_credit[0]),
        .cin_data     (cin_data[61:0]),
        .new_valid    (new_valid[0]),
        .new_credit   (new_credit[0]),
        .new_parent   (new_parent[7:0]),
        .new_flow     (new_flow[FLOW_BITS * 0 +: FLOW_BITS]),
        .new_count    (new_count[1:0]),
        .srel_valid   (srel_valid[0]),
        .srel_credit  (srel_credit[0]),
        .srel_parent  (srel_parent[7:0]),
        .srel_handles (srel_handles[127:0]),
        .srel_info    (srel_info[21:0]),
        .err_valid    (err_valid[0]),
        .err_cause    (err_cause[2:0]),
        .err_parent   (err_parent[7:0]),
        .tmo_tick     (tmo_tick),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[7:0]),
        .scan_out     (scan_out[7:0])
    );

    rou_slice u_slice1 (
        .core_clk     (core_clk),
        .core_rst_n   (slice_reset_n[1]),
        .cin_valid    (cin_valid[1]),
        .cin_credit   (cin_credit[1]),
        .cin_data     (cin_data[123:62]),
        .new_valid    (new_valid[1]),
        .new_credit   (new_credit[1]),
        .new_parent   (new_parent[15:8]),
        .new_flow     (new_flow[FLOW_BITS * 1 +: FLOW_BITS]),
        .new_count    (new_count[3:2]),
        .srel_valid   (srel_valid[1]),
        .srel_credit  (srel_credit[1]),
        .srel_parent  (srel_parent[15:8]),
        .srel_handles (srel_handles[255:128]),
        .srel_info    (srel_info[43:22]),
        .err_valid    (err_valid[1]),
        .err_cause    (err_cause[5:3]),
        .err_parent   (err_parent[15:8]),
        .tmo_tick     (tmo_tick),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[15:8]),
        .scan_out     (scan_out[15:8])
    );

    rou_slice u_slice2 (
        .core_clk     (core_clk),
        .core_rst_n   (slice_reset_n[2]),
        .cin_valid    (cin_valid[2]),
        .cin_credit   (cin_credit[2]),
        .cin_data     (cin_data[185:124]),
        .new_valid    (new_valid[2]),
        .new_credit   (new_credit[2]),
        .new_parent   (new_parent[23:16]),
        .new_flow     (new_flow[FLOW_BITS * 2 +: FLOW_BITS]),
        .new_count    (new_count[5:4]),
        .srel_valid   (srel_valid[2]),
        .srel_credit  (srel_credit[2]),
        .srel_parent  (srel_parent[23:16]),
        .srel_handles (srel_handles[383:256]),
        .srel_info    (srel_info[65:44]),
        .err_valid    (err_valid[2]),
        .err_cause    (err_cause[8:6]),
        .err_parent   (err_parent[23:16]),
        .tmo_tick     (tmo_tick),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[23:16]),
        .scan_out     (scan_out[23:16])
    );

    rou_slice u_slice3 (
        .core_clk     (core_clk),
        .core_rst_n   (slice_reset_n[3]),
        .cin_valid    (cin_valid[3]),
        .cin_credit   (cin_credit[3]),
        .cin_data     (cin_data[247:186]),
        .new_valid    (new_valid[3]),
        .new_credit   (new_credit[3]),
        .new_parent   (new_parent[31:24]),
        .new_flow     (new_flow[FLOW_BITS * 3 +: FLOW_BITS]),
        .new_count    (new_count[7:6]),
        .srel_valid   (srel_valid[3]),
        .srel_credit  (srel_credit[3]),
        .srel_parent  (srel_parent[31:24]),
        .srel_handles (srel_handles[511:384]),
        .srel_info    (srel_info[87:66]),
        .err_valid    (err_valid[3]),
        .err_cause    (err_cause[11:9]),
        .err_parent   (err_parent[31:24]),
        .tmo_tick     (tmo_tick),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[31:24]),
        .scan_out     (scan_out[31:24])
    );

    // Top chains are stitched after synthesis
    assign scan_out[35:32] = 4'd0;

endmodule
