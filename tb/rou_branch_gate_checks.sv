// Branch clock gates of the top: closed only while no register of the group would change, open for every arrival

// Completion port register and its queues
module rou_cmp_port_gate_checks (
    input logic       clk,
    input logic       rst_n,
    input logic       test_mode,
    input logic       clock_enable,
    input logic       cmp_valid,
    input logic       input_valid,
    input logic       ready_reg,
    input logic       input_held,
    input logic       room_next,
    input logic [3:0] head_full,
    input logic [3:0] body_valid,
    input logic [3:0] queue_pop
);

    timeunit 1ns;
    timeprecision 1ps;

    // Checked from the first cycle seen in reset on, since the registers start unknown
    logic armed = 1'b0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            armed <= 1'b1;
        end
    end

    // Closed gate
    closed_input: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !input_valid)
        else $error("BRANCH GATE rou_cmp_port %m: closed while input_valid is high");
    closed_ready: assert property (@(posedge clk) disable iff (!armed)
            !clock_enable |-> ready_reg == (!input_held || room_next))
        else $error("BRANCH GATE rou_cmp_port %m: closed while ready_reg would change");
    closed_heads: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> head_full == 4'd0)
        else $error("BRANCH GATE rou_cmp_port %m: closed while a queue head is full");
    closed_body: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> body_valid == 4'd0)
        else $error("BRANCH GATE rou_cmp_port %m: closed while the queue body holds a word");

    // Arrivals
    open_reset: assert property (@(posedge clk) disable iff (!armed) !rst_n |-> clock_enable)
        else $error("BRANCH GATE rou_cmp_port %m: reset arrives at a closed gate");
    open_test_mode: assert property (@(posedge clk) disable iff (!armed) test_mode |-> clock_enable)
        else $error("BRANCH GATE rou_cmp_port %m: closed in test_mode");
    open_completion: assert property (@(posedge clk) disable iff (!armed) cmp_valid |-> clock_enable)
        else $error("BRANCH GATE rou_cmp_port %m: cmp_valid arrives at a closed gate");
    open_pop: assert property (@(posedge clk) disable iff (!armed) (|queue_pop) |-> clock_enable)
        else $error("BRANCH GATE rou_cmp_port %m: queue_pop arrives at a closed gate");

endmodule

// Slice feed: arbiters, intake credits and the cin register
module rou_slice_feed_gate_checks #(
    parameter CREDIT_BITS = 4
) (
    input logic                   clk,
    input logic                   rst_n,
    input logic                   test_mode,
    input logic                   clock_enable,
    input logic [7:0]             queue_valid,
    input logic                   cin_credit,
    input logic                   credit_return,
    input logic [CREDIT_BITS-1:0] credit_count,
    input logic                   credit_left,
    input logic                   output_valid
);

    timeunit 1ns;
    timeprecision 1ps;

    logic armed = 1'b0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            armed <= 1'b1;
        end
    end

    // Closed gate
    closed_credit_return: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !credit_return)
        else $error("BRANCH GATE rou_slice_feed %m: closed while credit_return is high");
    closed_credit_left: assert property (@(posedge clk) disable iff (!armed)
            !clock_enable |-> credit_left == (credit_count != '0))
        else $error("BRANCH GATE rou_slice_feed %m: closed while credit_left would change");
    closed_output: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !output_valid)
        else $error("BRANCH GATE rou_slice_feed %m: closed while output_valid is high");

    // Arrivals
    open_reset: assert property (@(posedge clk) disable iff (!armed) !rst_n |-> clock_enable)
        else $error("BRANCH GATE rou_slice_feed %m: reset arrives at a closed gate");
    open_test_mode: assert property (@(posedge clk) disable iff (!armed) test_mode |-> clock_enable)
        else $error("BRANCH GATE rou_slice_feed %m: closed in test_mode");
    open_queue: assert property (@(posedge clk) disable iff (!armed) (|queue_valid) |-> clock_enable)
        else $error("BRANCH GATE rou_slice_feed %m: queue_valid arrives at a closed gate");
    open_credit: assert property (@(posedge clk) disable iff (!armed) cin_credit |-> clock_enable)
        else $error("BRANCH GATE rou_slice_feed %m: cin_credit arrives at a closed gate");

endmodule

// Release queue of one slice
module rou_release_queue_gate_checks #(
    parameter COUNT_BITS = 2
) (
    input logic                  clk,
    input logic                  rst_n,
    input logic                  test_mode,
    input logic                  clock_enable,
    input logic                  srel_valid,
    input logic                  pop,
    input logic                  head_held,
    input logic [COUNT_BITS-1:0] count,
    input logic                  srel_credit
);

    timeunit 1ns;
    timeprecision 1ps;

    logic armed = 1'b0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            armed <= 1'b1;
        end
    end

    // Closed gate
    closed_head: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !head_held)
        else $error("BRANCH GATE rou_release_queue %m: closed while head_held is high");
    closed_count: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> count == '0)
        else $error("BRANCH GATE rou_release_queue %m: closed while requests are stored");
    closed_credit: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !srel_credit)
        else $error("BRANCH GATE rou_release_queue %m: closed while srel_credit is high");

    // Arrivals
    open_reset: assert property (@(posedge clk) disable iff (!armed) !rst_n |-> clock_enable)
        else $error("BRANCH GATE rou_release_queue %m: reset arrives at a closed gate");
    open_test_mode: assert property (@(posedge clk) disable iff (!armed) test_mode |-> clock_enable)
        else $error("BRANCH GATE rou_release_queue %m: closed in test_mode");
    open_request: assert property (@(posedge clk) disable iff (!armed) srel_valid |-> clock_enable)
        else $error("BRANCH GATE rou_release_queue %m: srel_valid arrives at a closed gate");
    open_pop: assert property (@(posedge clk) disable iff (!armed) pop |-> clock_enable)
        else $error("BRANCH GATE rou_release_queue %m: pop arrives at a closed gate");

endmodule

// Release merge: selection, read in flight, output register, skid, frees
module rou_release_merge_gate_checks (
    input logic       clk,
    input logic       rst_n,
    input logic       test_mode,
    input logic       clock_enable,
    input logic [3:0] head_valid,
    input logic       selected_valid,
    input logic       flight_valid,
    input logic       rel_valid,
    input logic       rel_ready,
    input logic [1:0] skid_count,
    input logic [3:0] free_valid,
    input logic       release_accept
);

    timeunit 1ns;
    timeprecision 1ps;

    logic armed = 1'b0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            armed <= 1'b1;
        end
    end

    // Closed gate
    closed_selected: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !selected_valid)
        else $error("BRANCH GATE rou_release_merge %m: closed while selected_valid is high");
    closed_flight: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !flight_valid)
        else $error("BRANCH GATE rou_release_merge %m: closed while flight_valid is high");
    closed_output: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !rel_valid)
        else $error("BRANCH GATE rou_release_merge %m: closed while rel_valid is high");
    closed_skid: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> skid_count == 2'd0)
        else $error("BRANCH GATE rou_release_merge %m: closed while the skid holds a release");
    closed_free: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> free_valid == 4'd0)
        else $error("BRANCH GATE rou_release_merge %m: closed while free_valid is high");
    closed_accept: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !release_accept)
        else $error("BRANCH GATE rou_release_merge %m: closed while release_accept is high");

    // Arrivals
    open_reset: assert property (@(posedge clk) disable iff (!armed) !rst_n |-> clock_enable)
        else $error("BRANCH GATE rou_release_merge %m: reset arrives at a closed gate");
    open_test_mode: assert property (@(posedge clk) disable iff (!armed) test_mode |-> clock_enable)
        else $error("BRANCH GATE rou_release_merge %m: closed in test_mode");
    open_head: assert property (@(posedge clk) disable iff (!armed) (|head_valid) |-> clock_enable)
        else $error("BRANCH GATE rou_release_merge %m: head_valid arrives at a closed gate");
    open_drain: assert property (@(posedge clk) disable iff (!armed) (rel_valid && rel_ready) |-> clock_enable)
        else $error("BRANCH GATE rou_release_merge %m: a release is taken at a closed gate");

endmodule

// Parent allocator of one slice
module rou_tag_alloc_gate_checks (
    input logic clk,
    input logic rst_n,
    input logic test_mode,
    input logic clock_enable,
    input logic take,
    input logic taken,
    input logic free_valid,
    input logic search_run,
    input logic snapshot,
    input logic push,
    input logic use_spare
);

    timeunit 1ns;
    timeprecision 1ps;

    logic armed = 1'b0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            armed <= 1'b1;
        end
    end

    // Closed gate
    closed_taken: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !taken)
        else $error("BRANCH GATE rou_tag_alloc %m: closed while taken is high");
    closed_search: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !search_run)
        else $error("BRANCH GATE rou_tag_alloc %m: closed while a group search runs");
    closed_snapshot: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !snapshot)
        else $error("BRANCH GATE rou_tag_alloc %m: closed while a snapshot is due");
    closed_push: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !push)
        else $error("BRANCH GATE rou_tag_alloc %m: closed while a parent moves into the tag queue");
    closed_spare: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !use_spare)
        else $error("BRANCH GATE rou_tag_alloc %m: closed while the spare moves into the window");

    // Arrivals
    open_reset: assert property (@(posedge clk) disable iff (!armed) !rst_n |-> clock_enable)
        else $error("BRANCH GATE rou_tag_alloc %m: reset arrives at a closed gate");
    open_test_mode: assert property (@(posedge clk) disable iff (!armed) test_mode |-> clock_enable)
        else $error("BRANCH GATE rou_tag_alloc %m: closed in test_mode");
    open_take: assert property (@(posedge clk) disable iff (!armed) take |-> clock_enable)
        else $error("BRANCH GATE rou_tag_alloc %m: take arrives at a closed gate");
    open_free: assert property (@(posedge clk) disable iff (!armed) free_valid |-> clock_enable)
        else $error("BRANCH GATE rou_tag_alloc %m: free_valid arrives at a closed gate");

endmodule

// Descriptor write buffers and read registers
module rou_desc_banks_gate_checks (
    input logic       clk,
    input logic       rst_n,
    input logic       test_mode,
    input logic       clock_enable,
    input logic       write_valid,
    input logic       read_valid,
    input logic [3:0] buffer_valid,
    input logic [3:0] read_bank
);

    timeunit 1ns;
    timeprecision 1ps;

    logic armed = 1'b0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            armed <= 1'b1;
        end
    end

    // Closed gate
    closed_buffer: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> buffer_valid == 4'd0)
        else $error("BRANCH GATE rou_desc_banks %m: closed while a write buffer is full");
    closed_read_bank: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> read_bank == 4'd0)
        else $error("BRANCH GATE rou_desc_banks %m: closed while read_bank is set");

    // Arrivals
    open_reset: assert property (@(posedge clk) disable iff (!armed) !rst_n |-> clock_enable)
        else $error("BRANCH GATE rou_desc_banks %m: reset arrives at a closed gate");
    open_test_mode: assert property (@(posedge clk) disable iff (!armed) test_mode |-> clock_enable)
        else $error("BRANCH GATE rou_desc_banks %m: closed in test_mode");
    open_write: assert property (@(posedge clk) disable iff (!armed) write_valid |-> clock_enable)
        else $error("BRANCH GATE rou_desc_banks %m: write_valid arrives at a closed gate");
    open_read: assert property (@(posedge clk) disable iff (!armed) read_valid |-> clock_enable)
        else $error("BRANCH GATE rou_desc_banks %m: read_valid arrives at a closed gate");

endmodule

// Dispatch pipeline, create credits and ready
module rou_dispatch_gate_checks (
    input logic       clk,
    input logic       rst_n,
    input logic       test_mode,
    input logic       clock_enable,
    input logic       disp_valid,
    input logic       in_valid,
    input logic [3:0] new_valid,
    input logic       write_valid,
    input logic       disp_tag_valid,
    input logic [3:0] new_credit,
    input logic [3:0] credit_return,
    input logic       ready,
    input logic       ready_next
);

    timeunit 1ns;
    timeprecision 1ps;

    logic armed = 1'b0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            armed <= 1'b1;
        end
    end

    // Closed gate
    closed_input: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !in_valid)
        else $error("BRANCH GATE rou_dispatch %m: closed while in_valid is high");
    closed_create: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> new_valid == 4'd0)
        else $error("BRANCH GATE rou_dispatch %m: closed while new_valid is high");
    closed_write: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !write_valid)
        else $error("BRANCH GATE rou_dispatch %m: closed while write_valid is high");
    closed_tag: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !disp_tag_valid)
        else $error("BRANCH GATE rou_dispatch %m: closed while disp_tag_valid is high");
    closed_credit_return: assert property (@(posedge clk) disable iff (!armed)
            !clock_enable |-> credit_return == 4'd0)
        else $error("BRANCH GATE rou_dispatch %m: closed while credit_return is high");
    closed_ready: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> ready == ready_next)
        else $error("BRANCH GATE rou_dispatch %m: closed while ready would change");

    // Arrivals
    open_reset: assert property (@(posedge clk) disable iff (!armed) !rst_n |-> clock_enable)
        else $error("BRANCH GATE rou_dispatch %m: reset arrives at a closed gate");
    open_test_mode: assert property (@(posedge clk) disable iff (!armed) test_mode |-> clock_enable)
        else $error("BRANCH GATE rou_dispatch %m: closed in test_mode");
    open_dispatch: assert property (@(posedge clk) disable iff (!armed) disp_valid |-> clock_enable)
        else $error("BRANCH GATE rou_dispatch %m: disp_valid arrives at a closed gate");
    open_credit: assert property (@(posedge clk) disable iff (!armed) (|new_credit) |-> clock_enable)
        else $error("BRANCH GATE rou_dispatch %m: new_credit arrives at a closed gate");

endmodule

// Configuration registers, event registers and counters. The copies of err_cause and err_parent are
// read only in a cycle with error_valid set, so a closed gate may leave them behind the slices as long
// as no error is registered or arriving.
module rou_regs_gate_checks (
    input logic        clk,
    input logic        rst_n,
    input logic        test_mode,
    input logic        clock_enable,
    input logic        access_write,
    input logic        dispatch_accept,
    input logic        release_accept,
    input logic [3:0]  err_valid,
    input logic [35:0] parents_in_use,
    input logic [3:0]  slice_has_free,
    input logic        dispatch_event,
    input logic [7:0]  completion_event,
    input logic        release_event,
    input logic [3:0]  error_valid,
    input logic [17:0] cause_events,
    input logic [35:0] parents_held,
    input logic [3:0]  slice_free
);

    timeunit 1ns;
    timeprecision 1ps;

    logic armed = 1'b0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            armed <= 1'b1;
        end
    end

    // Closed gate
    closed_dispatch: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !dispatch_event)
        else $error("BRANCH GATE rou_regs %m: closed while dispatch_event is high");
    closed_release: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> !release_event)
        else $error("BRANCH GATE rou_regs %m: closed while release_event is high");
    closed_error: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> error_valid == 4'd0)
        else $error("BRANCH GATE rou_regs %m: closed while error_valid is high");
    closed_cause: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> cause_events == 18'd0)
        else $error("BRANCH GATE rou_regs %m: closed while cause_events is not zero");
    closed_parents: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> parents_held == parents_in_use)
        else $error("BRANCH GATE rou_regs %m: closed while parents_held would change");
    closed_free: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> slice_free == slice_has_free)
        else $error("BRANCH GATE rou_regs %m: closed while slice_free would change");

    // Arrivals
    open_reset: assert property (@(posedge clk) disable iff (!armed) !rst_n |-> clock_enable)
        else $error("BRANCH GATE rou_regs %m: reset arrives at a closed gate");
    open_test_mode: assert property (@(posedge clk) disable iff (!armed) test_mode |-> clock_enable)
        else $error("BRANCH GATE rou_regs %m: closed in test_mode");
    open_write: assert property (@(posedge clk) disable iff (!armed) access_write |-> clock_enable)
        else $error("BRANCH GATE rou_regs %m: a register write arrives at a closed gate");
    open_dispatch: assert property (@(posedge clk) disable iff (!armed) dispatch_accept |-> clock_enable)
        else $error("BRANCH GATE rou_regs %m: dispatch_accept arrives at a closed gate");
    open_completion: assert property (@(posedge clk) disable iff (!armed) (|completion_event) |-> clock_enable)
        else $error("BRANCH GATE rou_regs %m: completion_event arrives at a closed gate");
    open_release: assert property (@(posedge clk) disable iff (!armed) release_accept |-> clock_enable)
        else $error("BRANCH GATE rou_regs %m: release_accept arrives at a closed gate");
    open_error: assert property (@(posedge clk) disable iff (!armed) (|err_valid) |-> clock_enable)
        else $error("BRANCH GATE rou_regs %m: err_valid arrives at a closed gate");
    open_parents: assert property (@(posedge clk) disable iff (!armed) (parents_in_use != parents_held) |-> clock_enable)
        else $error("BRANCH GATE rou_regs %m: parents_in_use moves at a closed gate");
    open_free: assert property (@(posedge clk) disable iff (!armed) (slice_has_free != slice_free) |-> clock_enable)
        else $error("BRANCH GATE rou_regs %m: slice_has_free moves at a closed gate");

endmodule

bind rou_cmp_port rou_cmp_port_gate_checks u_branch_gate_checks (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clock_enable (clock_enable),
    .cmp_valid    (cmp_valid),
    .input_valid  (input_valid),
    .ready_reg    (ready_reg),
    .input_held   (input_held),
    .room_next    (room_next),
    .head_full    (u_voq.head_full),
    .body_valid   (u_voq.body_valid),
    .queue_pop    (queue_pop)
);

bind rou_slice_feed rou_slice_feed_gate_checks #(
    .CREDIT_BITS (CREDIT_BITS)
) u_branch_gate_checks (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .clock_enable  (clock_enable),
    .queue_valid   (queue_valid),
    .cin_credit    (cin_credit),
    .credit_return (credit_return),
    .credit_count  (credit_count),
    .credit_left   (credit_left),
    .output_valid  (output_valid)
);

bind rou_release_queue rou_release_queue_gate_checks #(
    .COUNT_BITS (COUNT_BITS)
) u_branch_gate_checks (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clock_enable (clock_enable),
    .srel_valid   (srel_valid),
    .pop          (pop),
    .head_held    (head_held),
    .count        (count),
    .srel_credit  (srel_credit)
);

bind rou_release_merge rou_release_merge_gate_checks u_branch_gate_checks (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .clock_enable   (clock_enable),
    .head_valid     (head_valid),
    .selected_valid (selected_valid),
    .flight_valid   (flight_valid),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .skid_count     (skid_count),
    .free_valid     (free_valid),
    .release_accept (release_accept)
);

bind rou_tag_alloc rou_tag_alloc_gate_checks u_branch_gate_checks (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clock_enable (clock_enable),
    .take         (take),
    .taken        (taken),
    .free_valid   (free_valid),
    .search_run   (search_run),
    .snapshot     (snapshot),
    .push         (push),
    .use_spare    (use_spare)
);

bind rou_desc_banks rou_desc_banks_gate_checks u_branch_gate_checks (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clock_enable (clock_enable),
    .write_valid  (write_valid),
    .read_valid   (read_valid),
    .buffer_valid (buffer_valid),
    .read_bank    (read_bank)
);

bind rou_dispatch rou_dispatch_gate_checks u_branch_gate_checks (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .clock_enable   (clock_enable),
    .disp_valid     (disp_valid),
    .in_valid       (in_valid),
    .new_valid      (new_valid),
    .write_valid    (write_valid),
    .disp_tag_valid (disp_tag_valid),
    .new_credit     (new_credit),
    .credit_return  (credit_return),
    .ready          (ready),
    .ready_next     (ready_next)
);

bind rou_regs rou_regs_gate_checks u_branch_gate_checks (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .clock_enable     (clock_enable),
    .access_write     (access_write),
    .dispatch_accept  (dispatch_accept),
    .release_accept   (release_accept),
    .err_valid        (err_valid),
    .parents_in_use   (parents_in_use),
    .slice_has_free   (slice_has_free),
    .dispatch_event   (dispatch_event),
    .completion_event (completion_event),
    .release_event    (release_event),
    .error_valid      (error_valid),
    .cause_events     ({cause_events[6], cause_events[5], cause_events[4], cause_events[3], cause_events[2], cause_events[1]}),
    .parents_held     (parents_held),
    .slice_free       (slice_free)
);
