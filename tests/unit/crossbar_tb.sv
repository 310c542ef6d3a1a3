// Unit bench of rou_crossbar: saturation throughput, order and credits
`timescale 1ns/1ps

module crossbar_tb #(
    parameter QUEUE_DEPTH = 2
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
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .cmp_valid  (cmp_valid),
        .cmp_ready  (cmp_ready),
        .cmp_data   (cmp_data),
        .cmp_accept (cmp_accept),
        .cin_valid  (cin_valid),
        .cin_data   (cin_data),
        .cin_credit (cin_credit)
    );

    always #0.5 clk = ~clk;

    int credit_delay = 1;
    int load_percent = 100;
    int drain_percent = 100;
    int cycles = 20000;
    int seed = 1;
    int rotate = 0;
    int errors = 0;

    // Expected words per port and slice
    logic [61:0] expected [8][4][$];
    int          sequence_number [8];
    int          sent_per_slice [4];
    int          window_start;
    int          window_end;

    // Slice model: intake queue of CIN_DEPTH, credit returned after a fixed delay
    int          intake_fill [4];
    logic [7:0]  credit_pipe [4];
    int          cycle = 0;

    function automatic logic [63:0] make_word(int port, int slice, int number);
        logic [63:0] word;
        word = {$urandom, $urandom};
        word[9:8] = slice[1:0];
        word[63:60] = port[3:0];
        word[59:32] = number[27:0];
        return word;
    endfunction

    logic [63:0] port_word [8];
    logic [7:0]  port_busy;

    initial begin
        void'($value$plusargs("credit_delay=%d", credit_delay));
        void'($value$plusargs("load=%d", load_percent));
        void'($value$plusargs("drain=%d", drain_percent));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("rotate=%d", rotate));
        void'($urandom(seed));
        window_start = 200;
        window_end = cycles - 200;
        for (int s = 0; s < 4; s++) begin
            intake_fill[s] = 0;
            credit_pipe[s] = 8'd0;
            sent_per_slice[s] = 0;
        end
        for (int p = 0; p < 8; p++) begin
            sequence_number[p] = 0;
            port_busy[p] = 1'b0;
        end
        cmp_valid = 8'd0;
        cmp_data = 512'd0;
        cin_credit = 4'd0;
        repeat (5) @(posedge clk);
        #0.1 rst_n = 1'b1;
    end

    // Port drivers hold valid and data until accepted
    always @(posedge clk) begin
        cycle <= cycle + 1;
        for (int p = 0; p < 8; p++) begin
            if (rst_n && cmp_valid[p] && cmp_ready[p]) begin
                expected[p][cmp_data[64*p+9 -: 2]].push_back({cmp_data[64*p+63 -: 54], cmp_data[64*p+7 -: 8]});
                port_busy[p] = 1'b0;
            end
            if (!port_busy[p] && rst_n && ($urandom_range(99) < load_percent) && cycle < cycles) begin
                port_word[p] = make_word(p, rotate ? (p + sequence_number[p]) % 4 : $urandom_range(3), sequence_number[p]);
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

    // Slice side: capture, check, queue and return credits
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
                    if (intake_fill[s] > 8) begin
                        $display("ERROR slice %0d intake overflow", s);
                        errors++;
                    end
                    if (cycle >= window_start && cycle < window_end) begin
                        sent_per_slice[s]++;
                    end
                end
                if (intake_fill[s] > 0 && $urandom_range(99) < drain_percent) begin
                    intake_fill[s]--;
                    drain_now[s] = 1'b1;
                end
                credit_pipe[s] = {credit_pipe[s][6:0], drain_now[s]};
            end
        end
        #0.1;
        for (int s = 0; s < 4; s++) begin
            cin_credit[s] = credit_pipe[s][credit_delay - 1];
        end
    end

    // Ready rule: low only while the port register waits for a full queue
    int reset_cycles = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            reset_cycles <= reset_cycles + 1;
        end
        if (rst_n && reset_cycles > 0) begin
            for (int p = 0; p < 8; p++) begin
                automatic logic waiting = port_register_valid(p);
                automatic int held = queue_count(p, port_register_slice(p));
                automatic logic expected_ready = !waiting || held < QUEUE_DEPTH;
                if (cmp_ready[p] !== expected_ready) begin
                    $display("ERROR port %0d ready %b, register %b, its queue %0d", p, cmp_ready[p], waiting, held);
                    errors++;
                end
                for (int s = 0; s < 4; s++) begin
                    if (queue_count(p, s) > QUEUE_DEPTH) begin
                        $display("ERROR port %0d queue %0d over depth", p, s);
                        errors++;
                    end
                end
            end
        end
    end

    function automatic int queue_count(int p, int s);
        case (p * 4 + s)
`define COUNT(P, S) P*4+S: return dut.g_port[P].u_port.g_queue[S].u_voq.count;
            `COUNT(0,0) `COUNT(0,1) `COUNT(0,2) `COUNT(0,3)
            `COUNT(1,0) `COUNT(1,1) `COUNT(1,2) `COUNT(1,3)
            `COUNT(2,0) `COUNT(2,1) `COUNT(2,2) `COUNT(2,3)
            `COUNT(3,0) `COUNT(3,1) `COUNT(3,2) `COUNT(3,3)
            `COUNT(4,0) `COUNT(4,1) `COUNT(4,2) `COUNT(4,3)
            `COUNT(5,0) `COUNT(5,1) `COUNT(5,2) `COUNT(5,3)
            `COUNT(6,0) `COUNT(6,1) `COUNT(6,2) `COUNT(6,3)
            `COUNT(7,0) `COUNT(7,1) `COUNT(7,2) `COUNT(7,3)
            default: return 0;
        endcase
    endfunction

    function automatic logic port_register_valid(int p);
        case (p)
`define VALID(P) P: return dut.g_port[P].u_port.input_valid;
            `VALID(0) `VALID(1) `VALID(2) `VALID(3) `VALID(4) `VALID(5) `VALID(6) `VALID(7)
            default: return 1'b0;
        endcase
    endfunction

    function automatic int port_register_slice(int p);
        case (p)
`define SLICE(P) P: return dut.g_port[P].u_port.input_slice;
            `SLICE(0) `SLICE(1) `SLICE(2) `SLICE(3) `SLICE(4) `SLICE(5) `SLICE(6) `SLICE(7)
            default: return 0;
        endcase
    endfunction

    // Rate over the cycles in which a completion waits in the slice's queues
    int waiting_cycles [4];
    int waiting_sends [4];

    function automatic logic slice_waiting(int s);
        case (s)
`define WAITING(S) S: return |dut.g_slice[S].u_feed.queue_valid;
            `WAITING(0) `WAITING(1) `WAITING(2) `WAITING(3)
            default: return 1'b0;
        endcase
    endfunction

    function automatic logic slice_sends(int s);
        case (s)
`define SENDS(S) S: return dut.g_slice[S].u_feed.send;
            `SENDS(0) `SENDS(1) `SENDS(2) `SENDS(3)
            default: return 1'b0;
        endcase
    endfunction

    always @(posedge clk) begin
        if (cycle == 0) begin
            for (int s = 0; s < 4; s++) begin
                waiting_cycles[s] = 0;
                waiting_sends[s] = 0;
            end
        end else if (cycle >= window_start && cycle < window_end) begin
            for (int s = 0; s < 4; s++) begin
                if (slice_waiting(s)) begin
                    waiting_cycles[s]++;
                    if (slice_sends(s)) begin
                        waiting_sends[s]++;
                    end
                end
            end
        end
    end

    // Round-robin bound: a waiting queue head is passed over at most seven times
    int passed_over [4][8];

    function automatic logic [7:0] slice_pops(int s);
        case (s)
`define POPS(S) S: return dut.g_slice[S].u_feed.queue_pop;
            `POPS(0) `POPS(1) `POPS(2) `POPS(3)
            default: return 8'd0;
        endcase
    endfunction

    function automatic logic [7:0] slice_heads(int s);
        case (s)
`define HEADS(S) S: return dut.g_slice[S].u_feed.queue_valid;
            `HEADS(0) `HEADS(1) `HEADS(2) `HEADS(3)
            default: return 8'd0;
        endcase
    endfunction

    always @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            automatic logic [7:0] heads = slice_heads(s);
            automatic logic [7:0] pops = slice_pops(s);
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

    // Latency of a lone completion, port register edge to cin_valid
    int accept_cycle = -1;
    int latency = -1;

    always @(posedge clk) begin
        if (rst_n && cmp_valid[0] && cmp_ready[0] && accept_cycle < 0) begin
            accept_cycle = cycle;
        end
        if (rst_n && accept_cycle >= 0 && latency < 0 && cin_valid != 4'd0 && cycle > accept_cycle) begin
            latency = cycle - accept_cycle;
        end
    end

    // Results
    initial begin
        wait (cycle == cycles + 100);
        for (int p = 0; p < 8; p++) begin
            for (int s = 0; s < 4; s++) begin
                if (expected[p][s].size() != 0) begin
                    $display("ERROR port %0d slice %0d left %0d words", p, s, expected[p][s].size());
                    errors++;
                end
            end
        end
        begin
            real least;
            least = 1.0e9;
            for (int s = 0; s < 4; s++) begin
                real rate;
                rate = real'(sent_per_slice[s]) / real'(window_end - window_start);
                $display("slice %0d completions per cycle %0.4f", s, rate);
                if (rate < least) begin
                    least = rate;
                end
            end
            $display("FIGURE least_slice_completions_per_cycle %0.4f", least);
            for (int s = 0; s < 4; s++) begin
                $display("slice %0d sends per waiting cycle %0.4f over %0d cycles", s, real'(waiting_sends[s]) / real'(waiting_cycles[s] + (waiting_cycles[s] == 0)), waiting_cycles[s]);
            end
            if (load_percent < 5) begin
                $display("FIGURE lone_latency_edges %0d", latency);
            end
            $display("FIGURE least_slice_mcps %0.1f", least * 900.0);
        end
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL errors %0d", errors);
        end
        $finish;
    end

endmodule
