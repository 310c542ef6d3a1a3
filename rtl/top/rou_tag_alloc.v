// Parent allocator of one slice
//
// We keep one free bit per parent and hand parents out a group of 16 at a time. A search stage
// picks the next group after the last one it picked that still has a free parent, and a snapshot
// stage moves that group's free bits out of the map into a spare window once the spare is empty.
// Every cycle the lowest parent of the current window (or of the spare, once the window is empty)
// moves into a three-entry tag queue that dispatch takes from, so a freed parent waits in the map
// until the search has come round to its group again.
module rou_tag_alloc (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       test_mode,
    input  wire       take,
    output wire [7:0] head_parent,
    output wire       has_two,
    output wire       has_three,
    input  wire       free_valid,
    input  wire [7:0] free_parent,
    output reg  [8:0] parents_in_use
);


    reg [255:0] free_map;
    reg [15:0]  search_after;
    reg         search_valid;
    reg [3:0]   search_group;
    reg [15:0]  window;
    reg [3:0]   window_group;
    reg [15:0]  spare;
    reg [3:0]   spare_group;
    reg         spare_valid;
    reg [7:0]   queue_entry0;
    reg [7:0]   queue_entry1;
    reg [7:0]   queue_entry2;
    reg [1:0]   queue_count;

    // Branch gate. Once the tag queue is full, the window holds parents, the spare is loaded and the
    // next group is found, the allocator waits for a take or a free and every register holds.
    wire gated_clk;
    wire clock_enable;

    rou_clock_gate u_branch_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Snapshot of the searched group into the spare window
    wire snapshot = search_valid & ~spare_valid;

    // Group search, rotating from the group after the last pick
    reg [15:0] group_free;
    reg [15:0] group_first_after;
    reg [15:0] group_first;
    reg        seen_after;
    reg        seen_any;

    always @(*) begin : group_search_loop
        integer i;
        for (i = 0; i < 16; i = i + 1) begin
            group_free[i] = |free_map[16 * i +: 16];
        end
        seen_after = 1'b0;
        seen_any = 1'b0;
        for (i = 0; i < 16; i = i + 1) begin
            group_first_after[i] = group_free[i] & search_after[i] & ~seen_after;
            seen_after = seen_after | (group_free[i] & search_after[i]);
            group_first[i] = group_free[i] & ~seen_any;
            seen_any = seen_any | group_free[i];
        end
    end

    wire [15:0] group_pick = seen_after ? group_first_after : group_first;

    // A search only runs while no snapshot is pending, so it never sees a group that is leaving
    wire        search_run = ~search_valid;

    // Groups above the pick, taken from the candidates in parallel with the pick itself
    wire [3:0] group_pick_index;
    reg [15:0] above_first_after;
    reg [15:0] above_first;
    reg        below_after;
    reg        below_any;

    always @(*) begin : group_pick_loop
        integer i;
        below_after = 1'b0;
        below_any = 1'b0;
        for (i = 0; i < 16; i = i + 1) begin
            above_first_after[i] = below_after;
            above_first[i] = below_any;
            below_after = below_after | (group_free[i] & search_after[i]);
            below_any = below_any | group_free[i];
        end
    end

    // Index of a one-hot group, one mask per index bit
    assign group_pick_index = {|(group_pick & 16'hff00), |(group_pick & 16'hf0f0), |(group_pick & 16'hcccc), |(group_pick & 16'haaaa)};

    wire [15:0] group_pick_after = seen_after ? above_first_after : above_first;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            search_valid <= 1'b0;
            search_after <= 16'd0;
        end else if (search_run) begin
            search_valid <= seen_any;
            if (seen_any) begin
                search_after <= group_pick_after;
            end
        end else if (snapshot) begin
            search_valid <= 1'b0;
        end
    end

    always @(posedge gated_clk) begin
        if (search_run) begin
            search_group <= group_pick_index;
        end
    end

    // Free map
    reg [255:0] map_clear;
    reg [255:0] map_set;

    always @(*) begin : map_edit_loop
        integer i;
        for (i = 0; i < 16; i = i + 1) begin
            map_clear[16 * i +: 16] = {16{snapshot && (search_group == i)}};
        end
        map_set = 256'd0;
        if (free_valid) begin
            map_set[free_parent] = 1'b1;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            free_map <= {256{1'b1}};
        end else if (snapshot | free_valid) begin
            free_map <= (free_map & ~map_clear) | map_set;
        end
    end

    // Windows and the move into the tag queue
    wire        window_empty = (window == 16'd0);
    wire        use_spare = window_empty & spare_valid;
    wire        queue_room = (queue_count != 2'd3) | take;
    wire        push = queue_room & (~window_empty | spare_valid);
    wire [3:0]  source_group = use_spare ? spare_group : window_group;

    // Lowest parent of each window, found in parallel and chosen afterwards
    reg [15:0] window_lowest;
    reg [15:0] spare_lowest;
    wire [3:0] window_index;
    wire [3:0] spare_index;
    reg        seen_window;
    reg        seen_spare;

    always @(*) begin : window_pick_loop
        integer i;
        seen_window = 1'b0;
        seen_spare = 1'b0;
        for (i = 0; i < 16; i = i + 1) begin
            window_lowest[i] = window[i] & ~seen_window;
            spare_lowest[i] = spare[i] & ~seen_spare;
            seen_window = seen_window | window[i];
            seen_spare = seen_spare | spare[i];
        end
    end

    assign window_index = {|(window_lowest & 16'hff00), |(window_lowest & 16'hf0f0), |(window_lowest & 16'hcccc), |(window_lowest & 16'haaaa)};
    assign spare_index = {|(spare_lowest & 16'hff00), |(spare_lowest & 16'hf0f0), |(spare_lowest & 16'hcccc), |(spare_lowest & 16'haaaa)};

    wire [15:0] source = use_spare ? spare : window;
    wire [15:0] source_lowest = use_spare ? spare_lowest : window_lowest;
    wire [3:0]  source_index = use_spare ? spare_index : window_index;

    wire [7:0] push_parent = {source_group, source_index};

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            window <= 16'd0;
        end else if (push | use_spare) begin
            window <= source & ~(push ? source_lowest : 16'd0);
        end
    end

    always @(posedge gated_clk) begin
        if (use_spare) begin
            window_group <= spare_group;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
        end else if (snapshot) begin
            spare_valid <= 1'b1;
        end else if (use_spare) begin
            spare_valid <= 1'b0;
        end
    end

    always @(posedge gated_clk) begin
        if (snapshot) begin
            spare <= free_map[16 * search_group +: 16];
            spare_group <= search_group;
        end
    end

    // Tag queue, head in entry 0
    wire [1:0] write_slot = take ? queue_count - 2'd1 : queue_count;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count + {1'b0, push} - {1'b0, take};
        end
    end

    always @(posedge gated_clk) begin
        if (push && write_slot == 2'd0) begin
            queue_entry0 <= push_parent;
        end else if (take) begin
            queue_entry0 <= queue_entry1;
        end
        if (push && write_slot == 2'd1) begin
            queue_entry1 <= push_parent;
        end else if (take) begin
            queue_entry1 <= queue_entry2;
        end
        if (push && write_slot == 2'd2) begin
            queue_entry2 <= push_parent;
        end
    end

    assign head_parent = queue_entry0;
    assign has_two = queue_count[1];
    assign has_three = &queue_count;

    // Parents handed out and not yet freed, counted a cycle late to keep take off the adder
    reg taken;

    assign clock_enable = ~rst_n | test_mode | take | taken | free_valid | ~search_valid | ~spare_valid |
                          (queue_count != 2'd3) | window_empty;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            taken <= 1'b0;
            parents_in_use <= 9'd0;
        end else begin
            taken <= take;
            if (taken != free_valid) begin
                parents_in_use <= taken ? parents_in_use + 9'd1 : parents_in_use - 9'd1;
            end
        end
    end

endmodule
