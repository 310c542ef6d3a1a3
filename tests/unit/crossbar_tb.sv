// Unit testbench of rou_crossbar: throughput, order, credits and ready
`timescale 1ns/1ps

module crossbar_tb #(
    parameter BODY_DEPTH = 4,
    parameter CIN_DEPTH = 8
);

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [7:0]   cmp_valid;
    logic [7:0]   cmp_ready;
    logic [511:0] cmp_data;
    logic [7:0]   cmp_accept;
    logic [3:0]   cin_valid;
    logic [247:0] cin_data;
    logic [3:0]   cin_credit;

    rou_crossbar #(
        .BODY_DEPTH (BODY_DEPTH)
    ) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .cmp_valid  (cmp_valid),
        .cmp_ready  (cmp_ready),
        .cmp_data   (cmp_data),
        .cmp_accept (cmp_accept),
        .cin_valid  (cin_valid),
        .cin_data   (cin_data),
        .cin_credit (cin_credit)
    );

    always #0.5 clk = ~clk;

    // Settings
    int credit_delay = 1;
    int load_percent = 100;
    int drain_percent = 100;
    int cycles = 20000;
    int seed = 1;
    int rotate = 0;
    int hot_slice = -1;
    int hot_percent = 70;
    int stall_permille = 0;
    int stall_longest = 200;
    int mixed = 0;
    int min_rate_permille = 0;
    int check_slice = -1;
    int active_ports = 8'hFF;
    int parent_units = 1;
    int errors = 0;

    initial begin
        void'($value$plusargs("credit_delay=%d", credit_delay));
        void'($value$plusargs("load=%d", load_percent));
        void'($value$plusargs("drain=%d", drain_percent));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("rotate=%d", rotate));
        void'($value$plusargs("hot_slice=%d", hot_slice));
        void'($value$plusargs("hot_percent=%d", hot_percent));
        void'($value$plusargs("stall_permille=%d", stall_permille));
        void'($value$plusargs("stall_longest=%d", stall_longest));
        void'($value$plusargs("mixed=%d", mixed));
        void'($value$plusargs("min_rate=%d", min_rate_permille));
        void'($value$plusargs("check_slice=%d", check_slice));
        void'($value$plusargs("active_ports=%h", active_ports));
        void'($value$plusargs("parent_units=%d", parent_units));
        void'($urandom(seed));
        if (credit_delay < 1 || credit_delay > 8) begin
            $fatal(1, "credit_delay must be 1 to 8");
        end
        if (!(parent_units inside {1, 2, 4, 8})) begin
            $fatal(1, "parent_units must be 1, 2, 4 or 8");
        end
    end

    // Expected words per port and slice
    logic [61:0] expected [8][4][$];
    int          sequence_number [8];
    int          cycle = 0;
    int          window_start;
    int          window_end;
    int          port_load [8];
    int          slice_drain [4];

    function automatic logic [63:0] make_word(int port, int slice, int number);
        logic [63:0] word;
        word = {$urandom, $urandom};
        word[9:8] = slice[1:0];
        word[63:60] = port[3:0];
        word[59:32] = number[27:0];
        return word;
    endfunction

    // With parent_units above 1, the ports' n-th words come in rounds: each round splits the eight ports at
    // random into groups of parent_units, and every port of a group carries a unit of one parent for one slice
    int round_slice [$][8];

    function automatic int round_pick(int port, int round);
        while (round_slice.size() <= round) begin
            int order [8];
            int entry [8];
            int slice;
            for (int p = 0; p < 8; p++) begin
                order[p] = p;
            end
            order.shuffle();
            for (int index = 0; index < 8; index++) begin
                if (index % parent_units == 0) begin
                    slice = $urandom_range(3);
                end
                entry[order[index]] = slice;
            end
            round_slice.push_back(entry);
        end
        return round_slice[round][port];
    endfunction

    function automatic int pick_slice(int port);
        if (parent_units > 1) begin
            return round_pick(port, sequence_number[port]);
        end
        if (rotate) begin
            return (port + sequence_number[port]) % 4;
        end
        if (hot_slice >= 0 && $urandom_range(99) < hot_percent) begin
            return hot_slice;
        end
        return $urandom_range(3);
    endfunction

    initial begin
        window_start = 200;
        window_end = cycles - 200;
        for (int p = 0; p < 8; p++) begin
            sequence_number[p] = 0;
            port_load[p] = load_percent;
        end
        for (int s = 0; s < 4; s++) begin
            slice_drain[s] = drain_percent;
        end
        cmp_valid = 8'd0;
        cmp_data = 512'd0;
        cin_credit = 4'd0;
        repeat (5) @(posedge clk);
        #0.1 rst_n = 1'b1;
    end

    // Mixed loads change every 1,000 cycles
    always @(posedge clk) begin
        if (mixed && cycle % 1000 == 0) begin
            for (int p = 0; p < 8; p++) begin
                port_load[p] = $urandom_range(100, 5);
            end
            for (int s = 0; s < 4; s++) begin
                slice_drain[s] = $urandom_range(100, 30);
            end
        end
    end

    // Port drivers hold valid and data until accepted
    logic [63:0] port_word [8];
    logic [7:0]  port_busy = 8'd0;
    longint      accepted [8];
    longint      popped [8];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        for (int p = 0; p < 8; p++) begin
            if (rst_n && cmp_valid[p] && cmp_ready[p]) begin
                expected[p][cmp_data[64*p+9 -: 2]].push_back({cmp_data[64*p+63 -: 54], cmp_data[64*p+7 -: 8]});
                port_busy[p] = 1'b0;
            end
            if (!port_busy[p] && rst_n && active_ports[p] && ($urandom_range(99) < port_load[p]) && cycle < cycles) begin
                port_word[p] = make_word(p, pick_slice(p), sequence_number[p]);
                sequence_number[p]++;
                port_busy[p] = 1'b1;
            end
        end
        #0.1;
        for (int p = 0; p < 8; p++) begin
            cmp_valid[p] = port_busy[p];
            cmp_data[64*p +: 64] = port_word[p];
        end
    end

    // Slice side: capture, check, queue, stall and return credits
    int         intake_fill [4] = '{0, 0, 0, 0};
    logic [7:0] credit_pipe [4] = '{8'd0, 8'd0, 8'd0, 8'd0};
    int         stall_left [4] = '{0, 0, 0, 0};
    int         sent_per_slice [4] = '{0, 0, 0, 0};
    int         window_count [4] = '{0, 0, 0, 0};
    int         least_window = 1000;
    int         windows = 0;
    logic [3:0] drain_now;

    always @(posedge clk) begin
        if (rst_n) begin
            for (int s = 0; s < 4; s++) begin
                automatic logic [61:0] word = cin_data[62*s +: 62];
                automatic int port = word[61:58];
                drain_now[s] = 1'b0;
                if (cin_valid[s]) begin
                    if (port > 7 || expected[port][s].size() == 0) begin
                        $display("ERROR slice %0d unexpected word %h", s, word);
                        errors++;
                    end else if (expected[port][s][0] !== word) begin
                        $display("ERROR slice %0d port %0d got %h expected %h", s, port, word, expected[port][s][0]);
                        errors++;
                        void'(expected[port][s].pop_front());
                    end else begin
                        void'(expected[port][s].pop_front());
                    end
                    intake_fill[s]++;
                    if (intake_fill[s] > CIN_DEPTH) begin
                        $display("ERROR slice %0d intake overflow", s);
                        errors++;
                    end
                    if (cycle >= window_start && cycle < window_end) begin
                        sent_per_slice[s]++;
                        window_count[s]++;
                    end
                end
                if (stall_left[s] > 0) begin
                    stall_left[s]--;
                end else if (stall_permille > 0 && $urandom_range(999) < stall_permille) begin
                    stall_left[s] = $urandom_range(stall_longest, 1);
                end else if (intake_fill[s] > 0 && $urandom_range(99) < slice_drain[s]) begin
                    intake_fill[s]--;
                    drain_now[s] = 1'b1;
                end
                credit_pipe[s] = {credit_pipe[s][6:0], drain_now[s]};
            end
            if (cycle >= window_start && cycle < window_end && (cycle - window_start) % 1000 == 999) begin
                for (int s = 0; s < 4; s++) begin
                    if (window_count[s] < least_window) begin
                        least_window = window_count[s];
                    end
                    window_count[s] = 0;
                end
                windows++;
            end
        end
        #0.1;
        for (int s = 0; s < 4; s++) begin
            cin_credit[s] = credit_pipe[s][credit_delay - 1];
        end
    end

    // Ready: low only while the port holds its input register and a full body
    int reset_cycles = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (int p = 0; p < 8; p++) begin
                accepted[p] = 0;
                popped[p] = 0;
            end
        end else begin
            reset_cycles++;
            for (int p = 0; p < 8; p++) begin
                automatic longint held = accepted[p] - popped[p];
                if (reset_cycles > 2 && cmp_ready[p] !== 1'b1 && held < BODY_DEPTH + 1) begin
                    $display("ERROR port %0d ready low at cycle %0d holding %0d", p, cycle, held);
                    errors++;
                end
                if (held > BODY_DEPTH + 5) begin
                    $display("ERROR port %0d holds %0d", p, held);
                    errors++;
                end
                accepted[p] += cmp_accept[p];
                for (int s = 0; s < 4; s++) begin
                    popped[p] += dut.port_queue_pop[4*p+s];
                    if (dut.port_queue_pop[4*p+s] && !dut.port_queue_valid[4*p+s]) begin
                        $display("ERROR port %0d popped empty head %0d", p, s);
                        errors++;
                    end
                end
            end
        end
    end

    // Slices: work-conserving round robin within the credits
    function automatic logic [7:0] slice_heads(int s);
        return {dut.slice_queue_valid[8*s+7], dut.slice_queue_valid[8*s+6], dut.slice_queue_valid[8*s+5],
                dut.slice_queue_valid[8*s+4], dut.slice_queue_valid[8*s+3], dut.slice_queue_valid[8*s+2],
                dut.slice_queue_valid[8*s+1], dut.slice_queue_valid[8*s]};
    endfunction

    function automatic logic [7:0] slice_pops(int s);
        return {dut.slice_queue_pop[8*s+7], dut.slice_queue_pop[8*s+6], dut.slice_queue_pop[8*s+5],
                dut.slice_queue_pop[8*s+4], dut.slice_queue_pop[8*s+3], dut.slice_queue_pop[8*s+2],
                dut.slice_queue_pop[8*s+1], dut.slice_queue_pop[8*s]};
    endfunction

    function automatic logic slice_has_credit(int s);
        case (s)
`define CREDIT(S) S: return dut.g_slice[S].u_feed.credit_left;
            `CREDIT(0) `CREDIT(1) `CREDIT(2) `CREDIT(3)
            default: return 1'b0;
        endcase
    endfunction

    int passed_over [4][8];
    int waiting_cycles [4] = '{0, 0, 0, 0};
    int waiting_sends [4] = '{0, 0, 0, 0};

    always @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            automatic logic [7:0] heads = slice_heads(s);
            automatic logic [7:0] pops = slice_pops(s);
            if (rst_n && heads != 8'd0 && slice_has_credit(s) && pops == 8'd0) begin
                $display("ERROR slice %0d idle with heads %b and credit", s, heads);
                errors++;
            end
            if (rst_n && $countones(pops) > 1) begin
                $display("ERROR slice %0d pops %b", s, pops);
                errors++;
            end
            if (cycle >= window_start && cycle < window_end && heads != 8'd0) begin
                waiting_cycles[s]++;
                waiting_sends[s] += (pops != 8'd0);
            end
            for (int p = 0; p < 8; p++) begin
                if (!rst_n || !heads[p] || pops[p]) begin
                    passed_over[s][p] = 0;
                end else if (pops != 8'd0) begin
                    passed_over[s][p]++;
                    if (passed_over[s][p] > 7) begin
                        $display("ERROR slice %0d passed over port %0d %0d times", s, p, passed_over[s][p]);
                        errors++;
                    end
                end
            end
        end
    end

    // Latency of the first completion, input register edge to cin_valid
    int accept_cycle = -1;
    int latency = -1;

    always @(posedge clk) begin
        if (rst_n && cmp_accept != 8'd0 && accept_cycle < 0) begin
            accept_cycle = cycle;
        end
        if (rst_n && accept_cycle >= 0 && latency < 0 && cin_valid != 4'd0 && cycle > accept_cycle) begin
            latency = cycle - accept_cycle;
        end
    end

    // Results
    initial begin
        real least;
        real checked;
        wait (cycle == cycles + 2000);
        for (int p = 0; p < 8; p++) begin
            for (int s = 0; s < 4; s++) begin
                if (expected[p][s].size() != 0) begin
                    $display("ERROR port %0d slice %0d left %0d words", p, s, expected[p][s].size());
                    errors++;
                end
            end
        end
        least = 1.0e9;
        for (int s = 0; s < 4; s++) begin
            real rate;
            rate = real'(sent_per_slice[s]) / real'(window_end - window_start);
            if (s == check_slice) begin
                checked = rate;
            end
            $display("slice %0d: %0.4f completions per cycle, %0.4f per cycle with a head waiting (%0d cycles)", s, rate,
                     real'(waiting_sends[s]) / real'(waiting_cycles[s] + (waiting_cycles[s] == 0)), waiting_cycles[s]);
            if (rate < least) begin
                least = rate;
            end
        end
        $display("FIGURE least_slice_completions_per_cycle %0.4f", least);
        $display("FIGURE least_slice_per_1000_cycles %0d over %0d windows", least_window, windows);
        $display("FIGURE least_slice_mcps %0.1f", least * 900.0);
        $display("FIGURE first_latency_edges %0d", latency);
        if (check_slice < 0) begin
            checked = least;
        end
        if (min_rate_permille > 0 && checked * 1000.0 < real'(min_rate_permille)) begin
            $display("ERROR checked rate %0.4f under %0d per mille", checked, min_rate_permille);
            errors++;
        end
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $error("UNIT FAIL errors %0d", errors);
        end
        $finish;
    end

endmodule
