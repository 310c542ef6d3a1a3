// Unit testbench of the parent allocator: uniqueness, sustained rate, fill and reuse order
`timescale 1ns/1ps

module rou_tag_alloc_tb;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       take = 1'b0;
    logic       free_valid = 1'b0;
    logic [7:0] free_parent = 8'd0;
    wire  [7:0] head_parent;
    wire        has_two;
    wire        has_three;
    wire  [8:0] parents_in_use;

    always #0.5 clk = ~clk;

    rou_tag_alloc u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .take           (take),
        .head_parent    (head_parent),
        .has_two        (has_two),
        .has_three      (has_three),
        .free_valid     (free_valid),
        .free_parent    (free_parent),
        .parents_in_use (parents_in_use)
    );

    int     errors = 0;
    bit     in_use [256];
    int     used = 0;
    int     counted = 0;
    bit     take_pending = 1'b0;
    int     held [$];
    longint cycle = 0;
    longint freed_at [256];
    longint takes_at_free [256];
    longint takes = 0;
    longint window_cycles = 0;
    longint window_takes = 0;
    longint shortest_reuse = 1000000;
    int     phase = 0;

    // Phase 0: steady traffic, about 100 parents in use; phase 1: fill; phase 2: free everything
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            // parents_in_use counts a take one cycle later than a free
            if (parents_in_use != counted) begin
                errors++;
                $display("ERROR cycle %0d: parents_in_use %0d, expected %0d", cycle, parents_in_use, counted);
            end
            counted = counted + take_pending - free_valid;
            take_pending = take;
            if (take) begin
                if (in_use[head_parent]) begin
                    errors++;
                    $display("ERROR cycle %0d: parent %0d handed out while in use", cycle, head_parent);
                end
                if (freed_at[head_parent] > 0 && takes - takes_at_free[head_parent] < shortest_reuse) begin
                    shortest_reuse = takes - takes_at_free[head_parent];
                end
                in_use[head_parent] = 1'b1;
                held.push_back(head_parent);
                used++;
                takes++;
            end
            if (free_valid) begin
                in_use[free_parent] = 1'b0;
                freed_at[free_parent] = cycle;
                takes_at_free[free_parent] = takes;
                used--;
            end
            if (phase == 0 && cycle > 300) begin
                window_cycles++;
                if (take) begin
                    window_takes++;
                end
            end
            take <= has_two && (phase != 2) && (phase == 1 || used < 100 || $urandom_range(1, 0) == 1);
            free_valid <= 1'b0;
            if (held.size() > 0 && (phase == 2 || (phase == 0 && used > 90))) begin
                int pick;
                pick = $urandom_range(held.size() - 1, 0);
                free_valid <= 1'b1;
                free_parent <= held[pick];
                held.delete(pick);
            end
        end
    end

    initial begin
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3000) @(posedge clk);
        phase = 1;
        wait (held.size() == 256 && parents_in_use == 256);
        repeat (20) @(posedge clk);
        if (has_two) begin
            errors++;
            $display("ERROR: has_two with every parent in use");
        end
        phase = 2;
        wait (held.size() == 0);
        repeat (10) @(posedge clk);
        if (parents_in_use != 0) begin
            errors++;
            $display("ERROR: %0d parents still in use", parents_in_use);
        end
        $display("FIGURE take_rate %0.3f", real'(window_takes) / real'(window_cycles));
        $display("FIGURE shortest_reuse_takes %0d", shortest_reuse);
        if (window_takes < window_cycles * 99 / 100 * 3 / 4) begin
            errors++;
            $display("ERROR: take rate below the driven rate");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
