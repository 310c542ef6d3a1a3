`timescale 1ns / 1ps

// Slice unit testbench: credit-based drivers, a scoreboard of flow order and merged fields
module rou_slice_tb;

    localparam FLOWS = 64;
    localparam FLOW_BITS = 6;
    localparam CIN_DEPTH = 8;
    localparam NEW_DEPTH = 4;
    localparam SREL_DEPTH = 4;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg                  core_rst_n = 1'b0;
    reg                  cin_valid = 1'b0;
    reg  [61:0]          cin_data = 62'd0;
    reg                  new_valid = 1'b0;
    reg  [7:0]           new_parent = 8'd0;
    reg  [FLOW_BITS-1:0] new_flow = '0;
    reg  [1:0]           new_count = 2'd0;
    reg                  srel_credit = 1'b0;
    reg                  tmo_tick = 1'b0;
    wire                 cin_credit;
    wire                 new_credit;
    wire                 srel_valid;
    wire [7:0]           srel_parent;
    wire [127:0]         srel_handles;
    wire [21:0]          srel_info;
    wire                 err_valid;
    wire [2:0]           err_cause;
    wire [7:0]           err_parent;
    wire [7:0]           scan_out;

    rou_slice dut (
        .core_clk     (clk),
        .core_rst_n   (core_rst_n),
        .cin_valid    (cin_valid),
        .cin_credit   (cin_credit),
        .cin_data     (cin_data),
        .new_valid    (new_valid),
        .new_credit   (new_credit),
        .new_parent   (new_parent),
        .new_flow     (new_flow),
        .new_count    (new_count),
        .srel_valid   (srel_valid),
        .srel_credit  (srel_credit),
        .srel_parent  (srel_parent),
        .srel_handles (srel_handles),
        .srel_info    (srel_info),
        .err_valid    (err_valid),
        .err_cause    (err_cause),
        .err_parent   (err_parent),
        .tmo_tick     (tmo_tick),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    // Scoreboard state
    int          cycle = 0;
    int          failures = 0;
    bit          allocated [256];
    int          parent_flow [256];
    int          parent_count [256];
    int          create_cycle [256];
    bit [3:0]    arrived [256];
    bit [3:0]    status_sum [256];
    bit [15:0]   length_sum [256];
    bit [31:0]   handle [256][4];
    bit          racing [256];
    int          flow_order [FLOWS][$];
    int          expected_errors [$];
    int          timeout_releases [256];
    int          timeout_errors [256];
    int          racing_dropped [256];
    int          racing_free_errors [256];
    int          releases = 0;
    int          completions_sent = 0;
    int          creates_sent = 0;
    int          new_credits_seen = 0;
    int          freed [$];
    int          freed_cycle [$];

    // Queued traffic
    typedef struct packed {
        bit [7:0]  parent;
        bit [1:0]  unit;
        bit [1:0]  count;
        bit [3:0]  status;
        bit [13:0] length;
        bit [31:0] handle;
        bit        no_wait;
    } completion_t;

    typedef struct packed {
        bit [7:0]           parent;
        bit [FLOW_BITS-1:0] flow;
        bit [1:0]           count;
    } create_t;

    completion_t completion_queue [$];
    create_t     create_queue [$];
    int          cin_credits = CIN_DEPTH;
    int          new_credits = NEW_DEPTH;
    int          credit_due [$];
    int          credit_delay_min = 1;
    int          credit_delay_max = 3;
    int          hold_credits_until = 0;
    int          tick_period = 0;
    int          busy_cycles = 0;
    int          sent_cycles = 0;

    task automatic fail(input string text);
        failures++;
        $display("FAIL cycle %0d: %s", cycle, text);
    endtask

    // Expected cause of a completion at the moment it is sent
    function automatic int cause_of(completion_t c);
        if (!allocated[c.parent]) return 1;
        if (c.count != parent_count[c.parent]) return 2;
        if (c.unit > parent_count[c.parent]) return 3;
        if (arrived[c.parent][c.unit]) return 4;
        return 0;
    endfunction

    // Drivers change inputs at the falling edge
    always @(negedge clk) begin
        cin_valid <= 1'b0;
        new_valid <= 1'b0;
        srel_credit <= 1'b0;
        tmo_tick <= 1'b0;

        if (core_rst_n && create_queue.size() > 0 && new_credits > 0) begin
            create_t n;
            n = create_queue.pop_front();
            new_valid <= 1'b1;
            new_parent <= n.parent;
            new_flow <= n.flow;
            new_count <= n.count;
            new_credits--;
            creates_sent++;
            allocated[n.parent] = 1'b1;
            parent_flow[n.parent] = n.flow;
            parent_count[n.parent] = n.count;
            create_cycle[n.parent] = cycle;
            arrived[n.parent] = 4'd0;
            status_sum[n.parent] = 4'd0;
            length_sum[n.parent] = 16'd0;
            racing[n.parent] = 1'b0;
            for (int u = 0; u < 4; u++) handle[n.parent][u] = 32'd0;
            flow_order[n.flow].push_back(n.parent);
        end

        if (core_rst_n && completion_queue.size() > 0) begin
            completion_t c;
            c = completion_queue[0];
            if (c.no_wait || (allocated[c.parent] && create_cycle[c.parent] < cycle)) begin
                busy_cycles++;
            end
            if (cin_credits > 0 && (c.no_wait || (allocated[c.parent] && create_cycle[c.parent] < cycle))) begin
                int cause;
                void'(completion_queue.pop_front());
                cin_valid <= 1'b1;
                cin_data <= {c.handle, c.length, c.status, c.count, c.unit, c.parent};
                cin_credits--;
                completions_sent++;
                sent_cycles++;
                cause = cause_of(c);
                if (cause == 0) begin
                    // A unit racing its head's timeout is taken as arrived until the release says otherwise
                    if (racing[c.parent]) racing_dropped[c.parent]++;
                    arrived[c.parent][c.unit] = 1'b1;
                    status_sum[c.parent] |= c.status;
                    length_sum[c.parent] += c.length;
                    handle[c.parent][c.unit] = c.handle;
                end else if (racing[c.parent] && cause == 1) begin
                    racing_free_errors[c.parent]++;
                end else begin
                    expected_errors.push_back(cause * 256 + c.parent);
                end
            end
        end

        if (credit_due.size() > 0 && credit_due[0] <= cycle && cycle >= hold_credits_until) begin
            void'(credit_due.pop_front());
            srel_credit <= 1'b1;
        end

        if (tick_period != 0 && cycle % tick_period == 0) begin
            tmo_tick <= 1'b1;
        end
    end

    // Monitors sample at the rising edge
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (core_rst_n) begin
            if (cin_credit) cin_credits++;
            if (new_credit) begin
                new_credits++;
                new_credits_seen++;
            end
            if (cin_credits > CIN_DEPTH) fail("cin credit above depth");
            if (new_credits > NEW_DEPTH) fail("new credit above depth");
            if ($isunknown({srel_valid, err_valid, cin_credit, new_credit})) fail("control output unknown");
            if (srel_valid) check_release();
            if (err_valid) check_error();
        end
    end

    task automatic check_release();
        int p;
        int f;
        bit [3:0] full;
        bit timed_out;
        bit [127:0] want_handles;
        p = srel_parent;
        releases++;
        credit_due.push_back(cycle + $urandom_range(credit_delay_min, credit_delay_max));
        if (!allocated[p]) begin
            fail($sformatf("release of free parent %0d", p));
            return;
        end
        f = parent_flow[p];
        if (flow_order[f].size() == 0 || flow_order[f][0] != p) begin
            fail($sformatf("parent %0d released out of order in flow %0d (head %0d)", p, f,
                 flow_order[f].size() ? flow_order[f][0] : -1));
        end else begin
            void'(flow_order[f].pop_front());
        end
        full = 4'b0001 << (parent_count[p] + 1);
        full = full - 4'd1;
        timed_out = srel_info[19:16] == 4'hf && arrived[p] != full;
        if (racing[p] && racing_dropped[p] > 0 && srel_info[19:16] == 4'hf && arrived[p] == full) begin
            timed_out = 1'b1;
        end
        if (timed_out) begin
            // A racing unit that was dropped leaves its arrival bit unset in the slice
            timeout_releases[p]++;
            if (racing[p]) begin
                for (int u = 0; u < 4; u++) begin
                    if (srel_handles[32 * u +: 32] == 32'd0 && arrived[p][u]) begin
                        arrived[p][u] = 1'b0;
                        racing_free_errors[p]++;
                    end
                end
            end
        end else if (arrived[p] != full) begin
            fail($sformatf("parent %0d released with units %b of %b", p, arrived[p], full));
        end
        want_handles = 128'd0;
        for (int u = 0; u < 4; u++) if (arrived[p][u]) want_handles[32 * u +: 32] = handle[p][u];
        if (srel_handles !== want_handles) fail($sformatf("parent %0d handles %h, want %h", p, srel_handles, want_handles));
        if (srel_info[21:20] != parent_count[p]) fail($sformatf("parent %0d count %0d", p, srel_info[21:20]));
        if (!timed_out && srel_info[19:16] != status_sum[p]) fail($sformatf("parent %0d status %h, want %h", p, srel_info[19:16], status_sum[p]));
        if (!racing[p] && srel_info[15:0] != length_sum[p]) fail($sformatf("parent %0d length %0d, want %0d", p, srel_info[15:0], length_sum[p]));
        allocated[p] = 1'b0;
        freed.push_back(p);
        freed_cycle.push_back(cycle);
    endtask

    task automatic check_error();
        int p;
        p = err_parent;
        if (err_cause == 3'd5) begin
            timeout_errors[p]++;
        end else if (racing[p] && err_cause == 3'd1) begin
            racing_free_errors[p]--;
        end else if (expected_errors.size() == 0) begin
            fail($sformatf("unexpected error cause %0d parent %0d", err_cause, p));
        end else begin
            int want;
            want = expected_errors.pop_front();
            if (want != err_cause * 256 + p) begin
                fail($sformatf("error cause %0d parent %0d, want cause %0d parent %0d", err_cause, p, want / 256, want % 256));
            end
        end
    endtask

    // Traffic tasks
    task automatic create(input int parent, input int flow, input int count);
        create_t n;
        n.parent = parent;
        n.flow = flow;
        n.count = count;
        create_queue.push_back(n);
    endtask

    task automatic complete(input int parent, input int unit, input int count = -1, input bit no_wait = 1'b0);
        completion_t c;
        c.parent = parent;
        c.unit = unit;
        c.count = (count < 0) ? parent_count[parent] : count;
        c.status = $urandom_range(0, 15) & 4'b0101;
        c.length = $urandom_range(1, 16383);
        c.handle = $urandom;
        c.no_wait = no_wait;
        completion_queue.push_back(c);
    endtask

    task automatic settle(input int cycles = 40);
        int quiet;
        quiet = 0;
        while (quiet < cycles) begin
            @(posedge clk);
            if (create_queue.size() == 0 && completion_queue.size() == 0 && !srel_valid && !err_valid) quiet++;
            else quiet = 0;
        end
    endtask

    task automatic wait_created(input int parent);
        while (!(allocated[parent] && create_cycle[parent] < cycle)) @(posedge clk);
    endtask

    function automatic int count_outstanding();
        int total;
        total = 0;
        for (int f = 0; f < FLOWS; f++) total += flow_order[f].size();
        return total;
    endfunction

    int gated_edges = 0;
    always @(posedge dut.gated_clk) gated_edges++;

    // Capture of a completion in the intake register to srel_valid
    int captured_cycle [256];
    int release_latency [256];
    always @(posedge clk) begin
        if (cin_valid && core_rst_n) captured_cycle[cin_data[7:0]] <= cycle + 1;
        if (srel_valid) release_latency[srel_parent] <= cycle - captured_cycle[srel_parent];
    end

    // An append must not wait behind pops for more than two cycles
    int append_wait = 0;
    int append_event_hits = 0;
    always @(posedge clk) begin
        if (core_rst_n && dut.queue_waiting && !dut.queue_taken) append_wait <= append_wait + 1;
        else append_wait <= 0;
        if (append_wait == 3) fail("append held back by pops");
        if (dut.queue_taken && !dut.flow_nonempty[dut.queue_flow] && dut.done_event && dut.done_parent == dut.queue_parent) append_event_hits++;
    end

    int case_one_hits = 0;
    always @(posedge clk) begin
        if (dut.u_order_lists.r1_valid && dut.u_order_lists.r1_was_tail && dut.u_order_lists.append_to_popped) case_one_hits++;
    end

    // Tests
    initial begin
        int seed;
        int parent_pool [$];
        int next_flow;
        for (int p = 0; p < 256; p++) create_cycle[p] = -1;
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

        repeat (5) @(posedge clk);
        core_rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // Release order and merged fields, units out of order
        $display("cycle %0d: %s", cycle, "order");
        create(10, 3, 1);
        create(11, 3, 3);
        create(12, 3, 0);
        create(13, 4, 2);
        for (int p = 10; p <= 13; p++) wait_created(p);
        complete(12, 0);
        complete(11, 3);
        complete(11, 1);
        complete(13, 2);
        complete(11, 0);
        complete(10, 1);
        complete(13, 0);
        complete(13, 1);
        complete(11, 2);
        complete(10, 0);
        settle();
        if (count_outstanding() != 0) fail("basic order: parents left");
        create(14, 40, 0);
        wait_created(14);
        repeat (5) @(posedge clk);
        complete(14, 0);
        settle();
        $display("latency from intake capture to srel_valid: %0d cycles", release_latency[14]);
        if (release_latency[14] != 6) fail("release latency is not 6 cycles");

        // Back-to-back units to one parent and to both parents of one row
        $display("cycle %0d: %s", cycle, "back to back");
        create(20, 5, 3);
        create(21, 6, 3);
        create(22, 5, 3);
        for (int p = 20; p <= 22; p++) wait_created(p);
        for (int u = 0; u < 4; u++) begin
            complete(20, u);
            complete(21, u);
        end
        complete(22, 2);
        complete(22, 2);
        complete(22, 2);
        complete(22, 0);
        complete(22, 1);
        complete(22, 3);
        settle();

        // Error causes and their priority
        $display("cycle %0d: %s", cycle, "errors");
        create(30, 7, 1);
        wait_created(30);
        complete(30, 0);
        complete(30, 0);
        complete(30, 1, 2);
        complete(30, 2, 1);
        complete(30, 3, 3);
        complete(200, 0, 0, 1'b1);
        complete(201, 3, 1, 1'b1);
        complete(30, 1);
        complete(30, 1);
        settle();
        complete(30, 1, -1, 1'b1);
        settle();

        // Head timeout: one unit missing, one parent with no unit, then a late unit
        $display("cycle %0d: %s", cycle, "timeout");
        tick_period = 16;
        create(40, 8, 2);
        create(41, 8, 0);
        create(42, 9, 1);
        for (int p = 40; p <= 42; p++) wait_created(p);
        complete(40, 0);
        complete(40, 2);
        complete(41, 0);
        repeat (120) @(posedge clk);
        if (timeout_releases[40] != 1 || timeout_releases[42] != 1) fail("timeout: heads not released by timeout");
        complete(40, 1, -1, 1'b1);
        settle();
        if (timeout_errors[40] != 1 || timeout_errors[42] != 1 || timeout_errors[41] != 0) fail("timeout: cause 5 events");

        // Timeout racing the head's last unit, with a successor behind it
        $display("cycle %0d: %s", cycle, "timeout race");
        for (int offset = 0; offset < 24; offset++) begin
            int head;
            int next;
            head = 50 + 2 * offset;
            next = head + 1;
            create(head, 10 + offset % 8, 1);
            create(next, 10 + offset % 8, 0);
            wait_created(head);
            wait_created(next);
            complete(head, 0);
            settle(4);
            racing[head] = 1'b1;
            while ((cycle % tick_period) != 0) @(posedge clk);
            repeat (3 * tick_period + offset % tick_period) @(posedge clk);
            complete(head, 1, -1, 1'b1);
            settle(10);
            if (flow_order[10 + offset % 8].size() != 1) fail("racing timeout: successor released early");
            complete(next, 0);
            settle(10);
        end
        tick_period = 0;
        for (int p = 50; p < 98; p += 2) begin
            if (timeout_releases[p] != timeout_errors[p]) fail($sformatf("racing timeout: parent %0d releases %0d errors %0d", p, timeout_releases[p], timeout_errors[p]));
            if (racing_free_errors[p] != 0) fail($sformatf("racing timeout: parent %0d dropped unit not reported", p));
            racing[p] = 1'b0;
        end

        // Append meeting the pop of a flow's only parent
        $display("cycle %0d: %s", cycle, "append meets pop");
        for (int delay = 0; delay < 12; delay++) begin
            int first;
            int second;
            first = 100 + 2 * delay;
            second = first + 1;
            create(first, 20, 0);
            wait_created(first);
            complete(first, 0);
            repeat (delay) @(negedge clk);
            create(second, 20, 0);
            wait_created(second);
            complete(second, 0);
            settle(10);
        end
        if (case_one_hits == 0) fail("append never met the pop of the only parent");

        // Idle slice: the clock stops, and late credits and ticks still arrive
        $display("cycle %0d: %s", cycle, "idle");
        credit_delay_min = 1;
        credit_delay_max = 1;
        hold_credits_until = cycle + 200;
        for (int p = 130; p < 134; p++) begin
            create(p, 30, 0);
            wait_created(p);
            complete(p, 0);
        end
        settle(20);
        begin
            int edges_before;
            edges_before = gated_edges;
            repeat (100) @(posedge clk);
            if (gated_edges != edges_before) fail("idle: gated clock still running");
        end
        while (cycle < hold_credits_until + 10) @(posedge clk);
        tick_period = 8;
        create(134, 31, 0);
        create(135, 31, 1);
        for (int p = 136; p < 142; p++) begin
            create(p, 32, 0);
            wait_created(p);
            complete(p, 0);
        end
        complete(135, 0);
        complete(135, 1);
        repeat (60) @(posedge clk);
        if (timeout_releases[134] != 1 || flow_order[31].size() != 0) fail("idle: waiting head never timed out");
        tick_period = 0;
        settle();
        if (new_credits_seen != creates_sent) fail($sformatf("new credits %0d for %0d creates", new_credits_seen, creates_sent));

        // Release rate with many ready flows and prompt credits
        $display("cycle %0d: %s", cycle, "release rate");
        credit_delay_min = 0;
        credit_delay_max = 0;
        for (int p = 150; p < 182; p++) create(p, p - 150, 0);
        for (int p = 150; p < 182; p++) wait_created(p);
        hold_credits_until = cycle + 1000000;
        for (int p = 150; p < 182; p++) complete(p, 0);
        while (completion_queue.size() > 0) @(posedge clk);
        repeat (40) @(posedge clk);
        begin
            int first_release;
            first_release = releases;
            hold_credits_until = cycle;
            repeat (28) @(posedge clk);
            $display("release rate: %0d releases in 28 cycles", releases - first_release);
            if (releases - first_release < 14) fail("release rate below one every two cycles");
        end
        settle();

        // Appends to open flows during a pop burst, the last one meeting its own done event
        $display("cycle %0d: %s", cycle, "appends during pops");
        for (int offset = 0; offset < 4; offset++) begin
            int base;
            base = 184 + 14 * offset;
            hold_credits_until = cycle + 1000000;
            for (int k = 0; k < 8; k++) create(base + k, 40 + k, 0);
            create(base + 8, 56, 1);
            create(base + 9, 57, 1);
            for (int k = 0; k < 10; k++) wait_created(base + k);
            for (int k = 0; k < 8; k++) complete(base + k, 0);
            while (completion_queue.size() > 0) @(posedge clk);
            repeat (10) @(posedge clk);
            hold_credits_until = cycle;
            create(base + 10, 56, 0);
            create(base + 11, 57, 0);
            create(base + 12, 56, 0);
            create(base + 13, 58, 0);
            while (!allocated[base + 13]) @(posedge clk);
            repeat (offset) @(posedge clk);
            complete(base + 13, 0);
            settle(10);
            for (int k = 8; k < 10; k++) begin
                complete(base + k, 0);
                complete(base + k, 1);
            end
            for (int k = 10; k < 13; k++) complete(base + k, 0);
            settle(10);
        end
        if (append_event_hits == 0) fail("a done event never met its parent's append");

        // Random traffic with credit stalls and parent reuse
        $display("cycle %0d: %s", cycle, "random");
        credit_delay_min = 1;
        credit_delay_max = 12;
        freed.delete();
        freed_cycle.delete();
        for (int p = 0; p < 240; p++) if (!allocated[p]) parent_pool.push_back(p);
        parent_pool.shuffle();
        begin
            int live [$];
            int units [$];
            int start;
            int start_sent;
            int start_busy;
            start = cycle;
            start_sent = sent_cycles;
            start_busy = busy_cycles;
            for (int step = 0; step < 6000; step++) begin
                @(negedge clk);
                // New parents on a few hot flows and many cold ones
                if (parent_pool.size() > 0 && create_queue.size() < 2 && $urandom_range(0, 3) != 0) begin
                    int p;
                    int f;
                    p = parent_pool.pop_front();
                    f = ($urandom_range(0, 1) != 0) ? $urandom_range(0, 3) : $urandom_range(0, FLOWS - 1);
                    create(p, f, $urandom_range(0, 3));
                    live.push_back(p);
                end
                // Units of created parents in a random order
                if (completion_queue.size() < 6 && live.size() > 0) begin
                    int index;
                    int p;
                    index = $urandom_range(0, live.size() - 1);
                    p = live[index];
                    if (allocated[p] && create_cycle[p] < cycle) begin
                        int unit;
                        bit [3:0] sent;
                        sent = 4'd0;
                        foreach (completion_queue[k]) if (completion_queue[k].parent == p) sent[completion_queue[k].unit] = 1'b1;
                        sent = sent | arrived[p];
                        unit = -1;
                        for (int u = 0; u <= parent_count[p]; u++) if (!sent[u] && unit < 0) unit = u;
                        if (unit >= 0) begin
                            if ($urandom_range(0, 30) == 0) complete(p, unit, (parent_count[p] + 1) % 4);
                            if ($urandom_range(0, 30) == 0 && parent_count[p] < 3) complete(p, 3);
                            if ($urandom_range(0, 30) == 0 && sent != 0) complete(p, 0);
                            complete(p, unit);
                            if ($urandom_range(0, 4) == 0) begin
                                for (int u = unit + 1; u <= parent_count[p]; u++) if (!sent[u]) complete(p, u);
                            end
                        end else begin
                            live.delete(index);
                        end
                    end
                    if ($urandom_range(0, 60) == 0) complete(240 + $urandom_range(0, 15), 0, 0, 1'b1);
                end
                // Released parents return to the pool
                while (freed.size() > 0 && freed_cycle[0] < cycle - 2) begin
                    parent_pool.push_back(freed.pop_front());
                    void'(freed_cycle.pop_front());
                end
            end
            $display("random: %0d releases, %0d completions sent in %0d of %0d cycles with one waiting",
                     releases, completions_sent, sent_cycles - start_sent, busy_cycles - start_busy);
            if (sent_cycles - start_sent != busy_cycles - start_busy) fail("random: a waiting completion was held back");

            // Finish every parent still open
            settle(10);
            begin
                bit finished [256];
                foreach (live[k]) begin
                    if (!finished[live[k]]) begin
                        finished[live[k]] = 1'b1;
                        for (int u = 0; u <= parent_count[live[k]]; u++) begin
                            if (allocated[live[k]] && !arrived[live[k]][u]) complete(live[k], u);
                        end
                    end
                end
            end
        end
        settle(200);
        if (count_outstanding() != 0) fail($sformatf("%0d parents never released", count_outstanding()));
        if (expected_errors.size() != 0) fail($sformatf("%0d errors never reported", expected_errors.size()));
        $display("case one hits %0d, append event hits %0d, releases %0d, completions %0d", case_one_hits, append_event_hits, releases, completions_sent);
        if (failures == 0) $display("SLICE TB PASS");
        else $error("SLICE TB FAIL (%0d)", failures);
        $finish;
    end

    // Watchdog
    initial begin
        #400000;
        $error("SLICE TB FAIL (watchdog)");
        $finish;
    end

endmodule
