// Per-slice queues of one completion port over shared storage
// Each slice has a head register that its arbiter reads directly. Behind the
// heads sits a small body shared by all slices, in which every entry may hold
// any slice and an age bit per pair of entries keeps arrival order. A head that
// is popped or empty takes the oldest body entry for its slice in the same
// cycle, or the pushed word when the body holds none, so order per slice is kept.
`default_nettype none

module rou_voq #(
    parameter WIDTH = 62,
    parameter BODY_DEPTH = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    output wire               busy,
    input  wire               push,
    input  wire [1:0]         push_slice,
    input  wire [WIDTH-1:0]   push_data,
    output wire               push_taken,
    output wire               push_certain,
    output wire               room_next,
    input  wire [3:0]         pop,
    output wire [3:0]         head_valid,
    output wire [4*WIDTH-1:0] head_data
);

    localparam DEPTH = BODY_DEPTH;

    reg [3:0]       head_full;
    reg [WIDTH-1:0] head_word [0:3];
    reg [DEPTH-1:0] body_valid;
    reg [1:0]       body_slice [0:DEPTH-1];
    reg [WIDTH-1:0] body_word [0:DEPTH-1];

    // Free entry for the next push, lowest first
    wire [DEPTH-1:0] body_free;
    wire [DEPTH-1:0] write_slot;
    wire             body_space;

    assign body_free = ~body_valid;
    assign write_slot = body_free & (~body_free + 1'b1);
    assign body_space = |body_free;

    // Arrival order, older_than[DEPTH*j+i] set when entry j came before entry i
    wire [DEPTH*DEPTH-1:0] older_than;

    genvar row;
    genvar column;
    generate
        for (row = 0; row < DEPTH; row = row + 1) begin : g_row
            for (column = 0; column < DEPTH; column = column + 1) begin : g_column
                if (row < column) begin : g_pair
                    reg row_first;

                    // The written entry becomes the youngest. A push that goes to a head
                    // also marks its free entry young, which is harmless while it is free.
                    always @(posedge clk) begin
                        if (write_slot[column] & push) begin
                            row_first <= 1'b1;
                        end else if (write_slot[row] & push) begin
                            row_first <= 1'b0;
                        end
                    end

                    assign older_than[DEPTH*row+column] = row_first;
                    assign older_than[DEPTH*column+row] = ~row_first;
                end else if (row == column) begin : g_self
                    assign older_than[DEPTH*row+column] = 1'b0;
                end
            end
        end
    endgenerate

    // Oldest body entry for each slice
    wire [4*DEPTH-1:0] slice_match;
    wire [4*DEPTH-1:0] slice_oldest;
    wire [3:0]         body_has;

    genvar slice;
    genvar entry;
    genvar other;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice_match
            for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
                assign slice_match[DEPTH*slice+entry] = body_valid[entry] & (body_slice[entry] == slice);
            end

            for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_oldest
                wire [DEPTH-1:0] earlier;

                for (other = 0; other < DEPTH; other = other + 1) begin : g_other
                    assign earlier[other] = slice_match[DEPTH*slice+other] & older_than[DEPTH*other+entry];
                end

                assign slice_oldest[DEPTH*slice+entry] = slice_match[DEPTH*slice+entry] & ~(|earlier);
            end

            assign body_has[slice] = |slice_match[DEPTH*slice+DEPTH-1:DEPTH*slice];
        end
    endgenerate

    // Head refills and the pushed word's place
    wire [3:0] head_open;
    wire [3:0] refill;
    wire [3:0] push_select;
    wire [3:0] direct;
    wire       push_direct;
    wire       push_body;

    assign head_open = ~head_full | pop;
    assign refill = head_open & body_has;
    assign push_select = {push_slice == 2'd3, push_slice == 2'd2, push_slice == 2'd1, push_slice == 2'd0};
    assign direct = {4{push}} & push_select & head_open & ~body_has;
    assign push_direct = |direct;
    assign push_body = push & ~push_direct & body_space;
    assign push_taken = push_direct | push_body;

    // Taken whatever the pops of this cycle do
    assign push_certain = push & (body_space | (|(push_select & ~head_full & ~body_has)));

    // Body entries leaving for a head
    reg [DEPTH-1:0] body_leave;
    reg [DEPTH-1:0] body_leave_early;
    integer         leave_slice;

    always @(*) begin
        body_leave = {DEPTH{1'b0}};
        body_leave_early = {DEPTH{1'b0}};
        for (leave_slice = 0; leave_slice < 4; leave_slice = leave_slice + 1) begin
            body_leave = body_leave | (slice_oldest[DEPTH*leave_slice +: DEPTH] & {DEPTH{refill[leave_slice]}});
            body_leave_early = body_leave_early | (slice_oldest[DEPTH*leave_slice +: DEPTH] & {DEPTH{~head_full[leave_slice]}});
        end
    end

    // Room for the port's next push, counting only what is known before the pops
    wire [DEPTH-1:0] body_valid_bound;

    assign body_valid_bound = (body_valid & ~body_leave_early) | (write_slot & {DEPTH{push}});
    assign room_next = ~(&body_valid_bound);

    always @(posedge clk) begin
        if (!rst_n) begin
            body_valid <= {DEPTH{1'b0}};
        end else begin
            body_valid <= (body_valid & ~body_leave) | (write_slot & {DEPTH{push_body}});
        end
    end

    // Body words are written on every push into the free entry, taken or not
    integer write_entry;

    always @(posedge clk) begin
        for (write_entry = 0; write_entry < DEPTH; write_entry = write_entry + 1) begin
            if (push & write_slot[write_entry]) begin
                body_slice[write_entry] <= push_slice;
                body_word[write_entry] <= push_data;
            end
        end
    end

    // Heads
    integer         refill_slice;
    integer         source;
    integer         load_slice;
    reg [WIDTH-1:0] refill_word [0:3];

    // The selects come from flops alone, the late pops only enable the load
    always @(*) begin
        for (refill_slice = 0; refill_slice < 4; refill_slice = refill_slice + 1) begin
            refill_word[refill_slice] = push_data & {WIDTH{push_select[refill_slice] & ~body_has[refill_slice]}};
            for (source = 0; source < DEPTH; source = source + 1) begin
                refill_word[refill_slice] = refill_word[refill_slice] | (body_word[source] & {WIDTH{slice_oldest[DEPTH*refill_slice+source]}});
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_full <= 4'd0;
        end else begin
            head_full <= refill | direct | (head_full & ~pop);
        end
    end

    always @(posedge clk) begin
        for (load_slice = 0; load_slice < 4; load_slice = load_slice + 1) begin
            if (refill[load_slice] | direct[load_slice]) begin
                head_word[load_slice] <= refill_word[load_slice];
            end
        end
    end

    assign head_valid = head_full;
    assign busy = (|head_full) | (|body_valid);
    assign head_data = {head_word[3], head_word[2], head_word[1], head_word[0]};

endmodule

`default_nettype wire
