`default_nettype none
`include "rou_config.vh"

// Reorder slice: 256 parents merged from out-of-order completions and released
// in creation order per flow. The completion pipeline (M0 to M3) keeps a merge
// word per parent, the order lists keep each flow's parents in a linked list, and
// the scanner pops a flow's head once its word says every unit has arrived. The
// slice clock is gated at its root, with the input registers on the ungated clock.
module rou_slice #(
    parameter FLOWS_PER_SLICE = `ROU_FLOWS_PER_SLICE,
    parameter FLOW_BITS = $clog2(FLOWS_PER_SLICE)
) (
    input  wire                 core_clk,
    input  wire                 core_rst_n,
    input  wire                 cin_valid,
    output wire                 cin_credit,
    input  wire [61:0]          cin_data,
    input  wire                 new_valid,
    output wire                 new_credit,
    input  wire [7:0]           new_parent,
    input  wire [FLOW_BITS-1:0] new_flow,
    input  wire [1:0]           new_count,
    output wire                 srel_valid,
    input  wire                 srel_credit,
    output wire [7:0]           srel_parent,
    output wire [127:0]         srel_handles,
    output wire [21:0]          srel_info,
    output wire                 err_valid,
    output wire [2:0]           err_cause,
    output wire [7:0]           err_parent,
    input  wire                 tmo_tick,
    input  wire                 scan_en,
    input  wire                 test_mode,
    input  wire [7:0]           scan_in,
    output wire [7:0]           scan_out
);

    localparam FLOWS = FLOWS_PER_SLICE;

    // Intake on the ungated clock
    wire                 reset_n;
    wire                 completion_valid;
    wire [61:0]          completion_data;
    wire                 create_valid;
    wire [7:0]           create_parent;
    wire [FLOW_BITS-1:0] create_flow;
    wire [1:0]           create_count;
    wire                 release_credit;
    wire                 timeout_tick;
    wire                 test_mode_held;

    rou_slice_intake #(
        .FLOW_BITS (FLOW_BITS)
    ) u_intake (
        .clk              (core_clk),
        .core_rst_n       (core_rst_n),
        .cin_valid        (cin_valid),
        .cin_data         (cin_data),
        .new_valid        (new_valid),
        .new_parent       (new_parent),
        .new_flow         (new_flow),
        .new_count        (new_count),
        .srel_credit      (srel_credit),
        .tmo_tick         (tmo_tick),
        .test_mode        (test_mode),
        .reset_n          (reset_n),
        .completion_valid (completion_valid),
        .completion_data  (completion_data),
        .create_valid     (create_valid),
        .create_parent    (create_parent),
        .create_flow      (create_flow),
        .create_count     (create_count),
        .release_credit   (release_credit),
        .timeout_tick     (timeout_tick),
        .test_mode_held   (test_mode_held),
        .cin_credit       (cin_credit)
    );

    // Root clock gate
    wire gated_clk;
    wire clock_enable;

    rou_clock_gate u_clock_gate (
        .clk         (core_clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Parent state
    wire       m2_write;
    wire [7:0] m2_parent;
    wire [1:0] m2_unit;
    wire [31:0] m2_handle;
    wire       done_event;
    wire [7:0] done_parent;
    wire       r1_valid;
    wire [7:0] r1_parent;
    wire       r1_timeout;
    wire       mark_valid;
    wire [7:0] mark_parent;
    wire       m0_allocated;
    wire       m0_fresh;
    wire [1:0] m0_count;
    wire       m0_timing_out;
    wire       r1_fresh;
    wire [1:0] r1_count;
    wire [7:0] link_head;
    wire       link_head_done;
    wire [7:0] queue_parent;
    wire       queue_parent_done;

    rou_slice_parent_state u_parent_state (
        .clk              (gated_clk),
        .reset_n          (reset_n),
        .create_valid     (create_valid),
        .create_parent    (create_parent),
        .create_count     (create_count),
        .update_valid     (m2_write),
        .update_parent    (m2_parent),
        .update_done      (done_event),
        .release_valid    (r1_valid),
        .release_parent   (r1_parent),
        .mark_valid       (mark_valid),
        .mark_parent      (mark_parent),
        .merge_parent     (completion_data[7:0]),
        .merge_allocated  (m0_allocated),
        .merge_fresh      (m0_fresh),
        .merge_count      (m0_count),
        .merge_timing_out (m0_timing_out),
        .release_fresh    (r1_fresh),
        .release_count    (r1_count),
        .link_parent      (link_head),
        .link_done        (link_head_done),
        .append_parent    (queue_parent),
        .append_done      (queue_parent_done)
    );

    // Merge pipeline
    wire        merge_read;
    wire [6:0]  merge_row;
    wire [63:0] merge_data;
    wire [6:0]  write_row;
    wire [63:0] write_data;
    wire [63:0] write_mask;
    wire        completion_error;
    wire [2:0]  completion_cause;
    wire [7:0]  completion_parent;
    wire        m1_valid;
    wire        m3_write;
    wire [6:0]  m3_row_index;
    wire [63:0] m3_row;

    rou_slice_merge u_merge (
        .clk           (gated_clk),
        .reset_n       (reset_n),
        .m0_valid      (completion_valid),
        .m0_data       (completion_data),
        .m0_allocated  (m0_allocated),
        .m0_fresh      (m0_fresh),
        .m0_count      (m0_count),
        .m0_timing_out (m0_timing_out),
        .read_enable   (merge_read),
        .read_row      (merge_row),
        .read_data     (merge_data),
        .write_enable  (m2_write),
        .write_row     (write_row),
        .write_data    (write_data),
        .write_mask    (write_mask),
        .result_parent (m2_parent),
        .result_unit   (m2_unit),
        .result_handle (m2_handle),
        .done_event    (done_event),
        .done_parent   (done_parent),
        .error_valid   (completion_error),
        .error_cause   (completion_cause),
        .error_parent  (completion_parent),
        .m1_valid      (m1_valid),
        .m3_write      (m3_write),
        .m3_row_index  (m3_row_index),
        .m3_row        (m3_row)
    );

    // Merge words and unit results
    wire         r0_valid;
    wire [7:0]   r0_parent;
    wire [63:0]  release_word;
    wire [127:0] release_handles;

    rou_slice_merge_words u_merge_words (
        .clk          (gated_clk),
        .write_enable (m2_write),
        .write_row    (write_row),
        .write_data   (write_data),
        .write_mask   (write_mask),
        .merge_read   (merge_read),
        .merge_row    (merge_row),
        .merge_data   (merge_data),
        .release_read (r0_valid),
        .release_row  (r0_parent[7:1]),
        .release_data (release_word)
    );

    rou_slice_unit_results u_unit_results (
        .clk          (gated_clk),
        .write_valid  (m2_write),
        .write_parent (m2_parent),
        .write_unit   (m2_unit),
        .write_handle (m2_handle),
        .read_valid   (r0_valid),
        .read_parent  (r0_parent),
        .read_handles (release_handles)
    );

    // Create queue
    wire                 queue_waiting;
    wire [FLOW_BITS-1:0] queue_flow;
    wire [FLOWS-1:0]     queue_flow_select;
    wire                 queue_taken;

    rou_slice_create_queue #(
        .FLOWS     (FLOWS),
        .FLOW_BITS (FLOW_BITS),
        .DEPTH     (`ROU_NEW_DEPTH)
    ) u_create_queue (
        .clk         (gated_clk),
        .reset_n     (reset_n),
        .push        (create_valid),
        .push_parent (create_parent),
        .push_flow   (create_flow),
        .pop         (queue_taken),
        .waiting     (queue_waiting),
        .head_parent (queue_parent),
        .head_flow   (queue_flow),
        .head_select (queue_flow_select),
        .new_credit  (new_credit)
    );

    // Order lists and pops
    wire               engine_request;
    wire [FLOWS-1:0]   engine_flow;
    wire [FLOWS-1:0]   engine_hold;
    wire               engine_granted;
    wire               engine_active;
    wire               error_buffer_free;
    wire               error_buffer_full;
    wire [FLOWS-1:0]   flow_nonempty;
    wire [FLOWS-1:0]   flow_ready;
    wire [FLOWS-1:0]   flow_busy;
    wire [FLOWS-1:0]   head_changed;
    wire [8*FLOWS-1:0] flow_heads;
    wire               any_expired;

    rou_slice_order_lists #(
        .FLOWS      (FLOWS),
        .FLOW_BITS  (FLOW_BITS),
        .SREL_DEPTH (`ROU_SREL_DEPTH)
    ) u_order_lists (
        .clk            (gated_clk),
        .reset_n        (reset_n),
        .create_waiting (queue_waiting),
        .create_parent  (queue_parent),
        .create_flow    (queue_flow),
        .create_flow_select (queue_flow_select),
        .create_taken   (queue_taken),
        .create_done    (queue_parent_done),
        .event_valid    (done_event),
        .event_parent   (done_parent),
        .link_head      (link_head),
        .link_head_done (link_head_done),
        .release_credit (release_credit),
        .engine_request (engine_request),
        .engine_flow    (engine_flow),
        .engine_hold    (engine_hold),
        .engine_allowed (error_buffer_free),
        .engine_granted (engine_granted),
        .flow_nonempty  (flow_nonempty),
        .flow_ready     (flow_ready),
        .flow_busy      (flow_busy),
        .head_changed   (head_changed),
        .flow_heads     (flow_heads),
        .r0_valid       (r0_valid),
        .r0_parent      (r0_parent),
        .r1_valid       (r1_valid),
        .r1_parent      (r1_parent),
        .r1_timeout     (r1_timeout)
    );

    // Head timeout
    rou_slice_head_timeout #(
        .FLOWS (FLOWS)
    ) u_head_timeout (
        .clk            (gated_clk),
        .reset_n        (reset_n),
        .tick           (timeout_tick),
        .flow_nonempty  (flow_nonempty),
        .flow_ready     (flow_ready),
        .flow_busy      (flow_busy),
        .head_changed   (head_changed),
        .flow_heads     (flow_heads),
        .engine_granted (engine_granted),
        .pop_finished   (r1_valid & r1_timeout),
        .engine_request (engine_request),
        .engine_flow    (engine_flow),
        .engine_hold    (engine_hold),
        .engine_active  (engine_active),
        .mark_valid     (mark_valid),
        .mark_parent    (mark_parent),
        .any_expired    (any_expired)
    );

    // Release request
    wire timeout_error;

    rou_slice_release u_release (
        .clk           (gated_clk),
        .reset_n       (reset_n),
        .r1_valid      (r1_valid),
        .r1_parent     (r1_parent),
        .r1_timeout    (r1_timeout),
        .r1_fresh      (r1_fresh),
        .r1_count      (r1_count),
        .word_data     (release_word),
        .handle_data   (release_handles),
        .m3_write      (m3_write),
        .m3_row_index  (m3_row_index),
        .m3_row        (m3_row),
        .timeout_error (timeout_error),
        .srel_valid    (srel_valid),
        .srel_parent   (srel_parent),
        .srel_handles  (srel_handles),
        .srel_info     (srel_info)
    );

    // Error events
    rou_slice_error_output u_error_output (
        .clk               (gated_clk),
        .reset_n           (reset_n),
        .completion_error  (completion_error),
        .completion_cause  (completion_cause),
        .completion_parent (completion_parent),
        .timeout_error     (timeout_error),
        .timeout_parent    (r1_parent),
        .buffer_free       (error_buffer_free),
        .buffer_full       (error_buffer_full),
        .err_valid         (err_valid),
        .err_cause         (err_cause),
        .err_parent        (err_parent)
    );

    // Clock enable: all that can change state at the next edge, the reset and test mode
    wire pipeline_busy = completion_valid | m1_valid | m2_write | completion_error | m3_write;
    wire lists_busy = queue_waiting | new_credit | (|flow_ready) | r0_valid | r1_valid;
    wire outputs_busy = srel_valid | err_valid | error_buffer_full;
    wire timeout_busy = (timeout_tick & (|flow_nonempty)) | engine_active | any_expired;

    assign clock_enable = ~reset_n | test_mode_held | create_valid | release_credit |
                          pipeline_busy | lists_busy | outputs_busy | timeout_busy;

    // Chains are stitched after synthesis
    assign scan_out = 8'd0;

endmodule
