`default_nettype none

// Per-parent state flops for the 256 parents of a slice
module rou_slice_parent_state (
    input  wire       clk,
    input  wire       reset_n,

    input  wire       create_valid,
    input  wire [7:0] create_parent,
    input  wire [1:0] create_count,

    input  wire       update_valid,
    input  wire [7:0] update_parent,
    input  wire       update_done,

    input  wire       release_valid,
    input  wire [7:0] release_parent,

    input  wire       mark_valid,
    input  wire [7:0] mark_parent,

    input  wire [7:0] merge_parent,
    output wire       merge_allocated,
    output wire       merge_fresh,
    output wire [1:0] merge_count,
    output wire       merge_timing_out,

    output wire       release_fresh,
    output wire [1:0] release_count,

    input  wire [7:0] link_parent,
    output wire       link_done,
    input  wire [7:0] append_parent,
    output wire       append_done
);

    reg [255:0] allocated;
    reg [255:0] fresh;
    reg [255:0] done;
    reg [255:0] timing_out;
    reg [255:0] count_low;
    reg [255:0] count_high;

    // Write selects: the parent of an idle port may be unknown, so it is not decoded
    wire [255:0] create_select = create_valid ? (256'd1 << create_parent) : 256'd0;
    wire [255:0] update_select = update_valid ? (256'd1 << update_parent) : 256'd0;
    wire [255:0] done_select = (update_valid & update_done) ? (256'd1 << update_parent) : 256'd0;
    wire [255:0] release_select = release_valid ? (256'd1 << release_parent) : 256'd0;
    wire [255:0] mark_select = mark_valid ? (256'd1 << mark_parent) : 256'd0;

    // Only allocated needs a reset: the other bits are written by the create
    always @(posedge clk) begin
        if (!reset_n) begin
            allocated <= 256'd0;
        end else begin
            allocated <= (allocated & ~release_select) | create_select;
        end
    end

    always @(posedge clk) begin
        fresh <= (fresh & ~update_select & ~release_select) | create_select;
        done <= ((done | done_select) & ~release_select) & ~create_select;
        timing_out <= ((timing_out | mark_select) & ~release_select) & ~create_select;
        count_low <= (count_low & ~create_select) | (create_select & {256{create_count[0]}});
        count_high <= (count_high & ~create_select) | (create_select & {256{create_count[1]}});
    end

    // Lookups
    assign merge_allocated = allocated[merge_parent];
    assign merge_fresh = fresh[merge_parent];
    assign merge_count = {count_high[merge_parent], count_low[merge_parent]};
    assign merge_timing_out = timing_out[merge_parent];

    assign release_fresh = fresh[release_parent];
    assign release_count = {count_high[release_parent], count_low[release_parent]};

    assign link_done = done[link_parent];
    assign append_done = done[append_parent];

endmodule
