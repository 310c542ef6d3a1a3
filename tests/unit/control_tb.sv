// Unit bench of rou_control: register port across both clocks, resets in every phase of an access
`timescale 1ns/1ps

module control_tb;

    // Clocks and pins
    logic        core_clk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        cfg_rst_n = 1'b1;
    logic        test_mode = 1'b0;
    logic        cfg_req = 1'b0;
    logic        cfg_ack;
    logic        cfg_write = 1'b0;
    logic [15:0] cfg_addr = 16'd0;
    logic [31:0] cfg_wdata = 32'd0;
    logic [31:0] cfg_rdata;
    logic        core_reset_n;
    logic        core_hold_n;
    logic        ctrl_enable;
    logic        tmo_tick;
    logic        dispatch_accept = 1'b0;
    logic [7:0]  cmp_accept = 8'd0;
    logic        release_accept = 1'b0;
    logic [3:0]  err_valid = 4'd0;
    logic [11:0] err_cause = 12'd0;
    logic [31:0] err_parent = 32'd0;
    logic [35:0] parents_in_use = 36'd0;
    logic [3:0]  slice_has_free = 4'b1010;

    rou_control dut (
        .core_clk        (core_clk),
        .cfg_clk         (cfg_clk),
        .core_rst_n      (core_rst_n),
        .cfg_rst_n       (cfg_rst_n),
        .test_mode       (test_mode),
        .scan_en         (1'b0),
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

    localparam real CORE_PERIOD = 1.112;
    localparam real CFG_PERIOD = 10.004;
    localparam real CORE_MIN_LOW = 8 * CORE_PERIOD;
    localparam real CFG_MIN_LOW = 4 * CFG_PERIOD;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #3.3;
        forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
    end

    wire requester_clk = test_mode ? core_clk : cfg_clk;

    int errors = 0;
    int debug = 0;
    int seed = 1;
    string mode = "sweep";

    task automatic fail(string text);
        $display("ERROR %0t %s", $realtime, text);
        errors++;
    endtask

    // Requester: four-phase, abandons its access on cfg_rst_n
    typedef struct {
        int          id;
        logic        write;
        logic [15:0] address;
        logic [31:0] data;
        int          core_epoch;
        int          lo [4];
    } access_t;

    access_t     current;
    int          next_id = 1;
    int          requester_state = 0;
    int          gap = 0;
    int          waited = 0;
    int          acks = 0;
    int          accesses_started = 0;
    logic        requester_enable = 1'b1;
    logic        start_now = 1'b0;
    int          core_epoch = 0;
    int          run_epoch = 0;

    // Register shadows as seen by the requester, -1 when unknown
    longint      shadow_ctrl = 0;
    longint      shadow_timeout = 0;

    // Event counts from the bench's own stimulus
    int          bench_count [4];

    localparam logic [15:0] COUNTER_ADDRESS [4] = '{16'h0040, 16'h0044, 16'h0010, 16'h0064};

    function automatic logic [15:0] pick_address(output logic write);
        int choice;
        choice = $urandom_range(11);
        write = 1'b0;
        case (choice)
            0, 1: begin write = 1'b1; return 16'h0000; end
            2, 3: begin write = 1'b1; return 16'h0004; end
            4: return 16'h0000;
            5: return 16'h0004;
            6: return 16'h0008;
            7: return 16'h000C;
            8: return COUNTER_ADDRESS[$urandom_range(3)];
            9: return COUNTER_ADDRESS[$urandom_range(3)];
            10: begin write = $urandom_range(1); return 16'h0100; end
            default: begin write = $urandom_range(1); return 16'h0002; end
        endcase
    endfunction

    function automatic int counter_index(logic [15:0] address);
        for (int i = 0; i < 4; i++) begin
            if (COUNTER_ADDRESS[i] == address) begin
                return i;
            end
        end
        return -1;
    endfunction

    always @(posedge requester_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            if (debug) $display("%0t cfg reset, requester state %0d id %0d", $realtime, requester_state, current.id);
            if (requester_state == 1 && current.write) begin
                if (current.address == 16'h0000) shadow_ctrl = -1;
                if (current.address == 16'h0004) shadow_timeout = -1;
            end
            requester_state = 0;
            waited = 0;
            #0.05 cfg_req = 1'b0;
        end else begin
            case (requester_state)
                0: begin
                    if (requester_enable && (gap == 0 || start_now)) begin
                        logic write;
                        current.id = next_id++;
                        current.address = pick_address(write);
                        current.write = write;
                        current.data = {current.id[7:0], 24'($urandom)};
                        if (current.address == 16'h0004 && $urandom_range(3) != 0) begin
                            current.data[23:0] = 24'($urandom_range(40));
                        end
                        current.core_epoch = core_epoch;
                        for (int i = 0; i < 4; i++) current.lo[i] = bench_count[i];
                        requester_state = 1;
                        waited = 0;
                        accesses_started++;
                        #0.05;
                        cfg_req = 1'b1;
                        cfg_write = current.write;
                        cfg_addr = current.address;
                        cfg_wdata = current.data;
                    end else if (gap > 0) begin
                        gap--;
                    end
                end
                1: begin
                    waited++;
                    if (waited > 400) begin
                        fail($sformatf("access %0d never acknowledged", current.id));
                        waited = 0;
                    end
                    if (cfg_ack) begin
                        check_answer();
                        acks++;
                        requester_state = 2;
                        #0.05 cfg_req = 1'b0;
                    end
                end
                default: begin
                    if (!cfg_ack) begin
                        requester_state = 0;
                        gap = $urandom_range(2);
                    end
                end
            endcase
        end
    end

    // Answer checks: executed since the last core reset, data as expected
    int exec_epoch [int];
    int exec_count [int];

    task automatic check_answer();
        int index;
        if (!exec_epoch.exists(current.id) || exec_epoch[current.id] != run_epoch) begin
            fail($sformatf("access %0d acknowledged without a run since the last core reset", current.id));
        end
        if (current.write) begin
            if (current.address == 16'h0000) shadow_ctrl = current.data[0];
            if (current.address == 16'h0004) shadow_timeout = current.data[23:0];
        end else begin
            index = counter_index(current.address);
            case (current.address)
                16'h0000: if (shadow_ctrl >= 0 && cfg_rdata !== 32'(shadow_ctrl)) fail($sformatf("CTRL read %h expected %h", cfg_rdata, shadow_ctrl));
                16'h0004: if (shadow_timeout >= 0 && cfg_rdata !== 32'(shadow_timeout)) fail($sformatf("HEAD_TIMEOUT read %h expected %h", cfg_rdata, shadow_timeout));
                16'h0008: if (cfg_rdata !== {27'd0, slice_has_free, 1'b1}) fail($sformatf("STATUS read %h", cfg_rdata));
                16'h000C: if (cfg_rdata !== 32'h0004_0040) fail($sformatf("CONFIG read %h", cfg_rdata));
                16'h0100, 16'h0002: if (cfg_rdata !== 32'd0) fail($sformatf("unmapped read %h", cfg_rdata));
                default: begin
                    if (index >= 0) begin
                        automatic int low = current.lo[index] - ((index == 2) ? 10 : 2);
                        automatic int high = current.lo[index] + 2;
                        if (int'(cfg_rdata) < low || int'(cfg_rdata) > high) begin
                            fail($sformatf("counter %h read %0d outside %0d..%0d", current.address, cfg_rdata, low, high));
                        end
                    end
                end
            endcase
        end
    endtask

    // Runs in the core: never a phantom, never twice without a core reset between
    int runs = 0;
    logic core_reset_applied = 1'b0;

    always @(posedge core_clk) begin
        if (dut.core_reset_n === 1'b0) begin
            core_reset_applied <= 1'b1;
        end
        if (core_reset_applied && dut.u_cfg_target.captured && dut.core_reset_n) begin
            automatic logic        write = dut.u_cfg_target.write;
            automatic logic [15:0] address = dut.u_cfg_target.address;
            automatic logic [31:0] data = dut.u_cfg_target.write_data;
            runs++;
            if (debug) $display("%0t run %b %h %h id %0d epoch %0d", $realtime, write, address, data, current.id, core_epoch);
            if (write !== current.write || address !== current.address || data !== current.data) begin
                fail($sformatf("phantom run %b %h %h, requester has %0d %b %h %h", write, address, data, current.id, current.write, current.address, current.data));
            end else begin
                if (exec_epoch.exists(current.id) && exec_epoch[current.id] == run_epoch) begin
                    fail($sformatf("access %0d run twice without a core reset", current.id));
                end
                exec_epoch[current.id] = run_epoch;
                for (int i = 0; i < 4; i++) current.lo[i] = bench_count[i];
            end
        end
    end

    // Ports closed from the moment a reset pin falls
    always @(cfg_ack or core_rst_n or cfg_rst_n) begin
        #0.001;
        if (cfg_ack && (!core_rst_n || !cfg_rst_n)) begin
            fail("cfg_ack high during a reset");
        end
    end

    always @(core_hold_n or core_rst_n or core_reset_n) begin
        #0.001;
        if (core_hold_n && (!core_rst_n || !core_reset_n)) begin
            fail("core_hold_n high during a core reset");
        end
    end

    // Control outputs known once the first resets have been applied
    logic first_reset_done = 1'b0;

    always @(posedge core_clk) begin
        if (core_reset_n === 1'b1 && dut.cfg_reset_n === 1'b1) begin
            first_reset_done <= 1'b1;
        end
        if (first_reset_done && $isunknown({cfg_ack, core_reset_n, core_hold_n, ctrl_enable, tmo_tick, cmp_accept})) begin
            fail("control output unknown after reset");
        end
        if ($realtime > 30.0 && $isunknown({core_reset_n, core_hold_n})) begin
            fail("reset output unknown while the pin is asserted");
        end
    end

    // Internal core reset lasts its 16 cycles after synchronization
    int core_edges_since_release = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_edges_since_release <= 0;
        end else begin
            core_edges_since_release <= core_edges_since_release + 1;
        end
    end

    always @(posedge core_reset_n) begin
        if (core_edges_since_release < 17) begin
            fail($sformatf("core reset released %0d edges after the pin", core_edges_since_release));
        end
    end

    // Runs up to the edge that takes the internal reset are undone by it
    always @(negedge dut.core_reset_n) begin
        run_epoch++;
    end

    always @(negedge core_rst_n) begin
        if (debug) $display("%0t core reset", $realtime);
        core_epoch++;
        shadow_ctrl = 0;
        shadow_timeout = 0;
    end

    // Core-side stimulus and counting
    logic events_on = 1'b1;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            for (int i = 0; i < 4; i++) bench_count[i] = 0;
        end else begin
            if (dut.u_regs.dispatch_event) bench_count[0]++;
            if (dut.u_regs.completion_event[0]) bench_count[1]++;
            for (int s = 0; s < 4; s++) begin
                if (dut.u_regs.error_valid[s] && dut.u_regs.error_cause[3*s +: 3] == 3'd1) bench_count[2]++;
            end
            if (dut.u_regs.release_event) bench_count[3]++;
        end
        #0.05;
        if (events_on) begin
            dispatch_accept = $urandom_range(1);
            cmp_accept = 8'($urandom);
            release_accept = $urandom_range(1);
            err_valid = 4'($urandom) & 4'($urandom);
            for (int s = 0; s < 4; s++) begin
                err_cause[3*s +: 3] = 3'($urandom_range(1, 5));
                err_parent[8*s +: 8] = 8'($urandom);
            end
            parents_in_use = {$urandom, 4'($urandom)};
        end
    end

    // Timeout tick: period exact between writes, none while off
    int last_tick = -1;
    int core_cycle = 0;
    int last_timeout_write = 0;
    int ticks = 0;

    always @(posedge core_clk) begin
        core_cycle++;
        if (tmo_tick) begin
            ticks++;
            if (debug) $display("%0t tick cycle %0d period %0d", $realtime, core_cycle, dut.u_regs.timeout_period);
            if (dut.u_regs.timeout_period == 24'd0) begin
                fail("tmo_tick while HEAD_TIMEOUT is 0");
            end
            if (last_tick >= 0 && core_cycle - last_tick != int'(dut.u_regs.timeout_period)) begin
                fail($sformatf("tick spacing %0d with period %0d", core_cycle - last_tick, dut.u_regs.timeout_period));
            end
            last_tick = core_cycle;
        end
        if (debug && dut.u_regs.write_timeout) $display("%0t timeout write %h", $realtime, dut.u_regs.access_write_data);
        if (dut.u_regs.write_timeout || !core_reset_n) begin
            last_timeout_write = core_cycle;
            last_tick = -1;
        end
    end

    // Directed reads, outside any reset
    task automatic wait_idle();
        requester_enable = 1'b0;
        wait (requester_state == 0);
        repeat (4) @(posedge requester_clk);
    endtask

    int edges_to_ack;
    int edges_to_release;

    task automatic directed_read(input logic [15:0] address, output logic [31:0] data);
        @(posedge requester_clk);
        #0.05;
        cfg_write = 1'b0;
        cfg_addr = address;
        cfg_wdata = 32'd0;
        current.id = next_id++;
        current.write = 1'b0;
        current.address = address;
        current.data = 32'd0;
        current.core_epoch = core_epoch;
        cfg_req = 1'b1;
        edges_to_ack = 0;
        do begin
            @(posedge requester_clk);
            edges_to_ack++;
        end while (!cfg_ack);
        data = cfg_rdata;
        #0.05 cfg_req = 1'b0;
        edges_to_release = 0;
        do begin
            @(posedge requester_clk);
            edges_to_release++;
        end while (cfg_ack);
    endtask

    // Reset drivers at the minimum lengths
    task automatic pulse_core();
        core_rst_n = 1'b0;
        #(CORE_MIN_LOW);
        core_rst_n = 1'b1;
    endtask

    task automatic pulse_cfg();
        cfg_rst_n = 1'b0;
        #(CFG_MIN_LOW);
        cfg_rst_n = 1'b1;
    endtask

    task automatic pulse(int kind);
        case (kind)
            0: pulse_core();
            1: pulse_cfg();
            default: fork pulse_core(); pulse_cfg(); join
        endcase
    endtask

    // Scenarios
    int sweep_points = 0;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("mode=%s", mode));
        void'($value$plusargs("debug=%d", debug));
        void'($urandom(seed));
        #0.01;
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        if (mode == "test") begin
            test_mode = 1'b1;
        end
        #(20.0 + $urandom_range(1000) / 100.0);
        core_rst_n = 1'b1;
        #($urandom_range(3000) / 100.0);
        cfg_rst_n = 1'b1;
        #2000;
        if (mode == "sweep" || mode == "test") begin
            for (int kind = 0; kind < 3; kind++) begin
                for (int offset = 0; offset < 110; offset++) begin
                    @(posedge cfg_req);
                    #(offset * CORE_PERIOD * 0.85 + 0.2);
                    pulse(kind);
                    start_now = 1'b1;
                    #60;
                    start_now = 1'b0;
                    #(150 + $urandom_range(200));
                    sweep_points++;
                end
            end
        end else if (mode == "short") begin
            // Pulses below the minimum length, which the design also survives
            for (int event_number = 0; event_number < 300; event_number++) begin
                automatic int kind = $urandom_range(2);
                #($urandom_range(40000) / 100.0);
                case (kind)
                    0: begin core_rst_n = 1'b0; #($urandom_range(20, 900) / 100.0); core_rst_n = 1'b1; end
                    1: begin cfg_rst_n = 1'b0; #($urandom_range(20, 4000) / 100.0); cfg_rst_n = 1'b1; end
                    default: fork
                        begin core_rst_n = 1'b0; #($urandom_range(20, 900) / 100.0); core_rst_n = 1'b1; end
                        begin cfg_rst_n = 1'b0; #($urandom_range(20, 4000) / 100.0); cfg_rst_n = 1'b1; end
                    join
                endcase
                sweep_points++;
            end
            #2000;
        end else begin
            for (int event_number = 0; event_number < 300; event_number++) begin
                automatic int kind = $urandom_range(2);
                #($urandom_range(40000) / 100.0);
                case (kind)
                    0: begin core_rst_n = 1'b0; #(CORE_MIN_LOW + $urandom_range(2000) / 100.0); core_rst_n = 1'b1; end
                    1: begin cfg_rst_n = 1'b0; #(CFG_MIN_LOW + $urandom_range(4000) / 100.0); cfg_rst_n = 1'b1; end
                    default: fork
                        begin core_rst_n = 1'b0; #(CORE_MIN_LOW + $urandom_range(2000) / 100.0); core_rst_n = 1'b1; end
                        begin #($urandom_range(1000) / 100.0); cfg_rst_n = 1'b0; #(CFG_MIN_LOW + $urandom_range(4000) / 100.0); cfg_rst_n = 1'b1; end
                    join
                endcase
                sweep_points++;
            end
            #2000;
        end
        directed_checks();
        $display("accesses %0d acknowledged %0d core runs %0d reset points %0d ticks %0d", accesses_started, acks, runs, sweep_points, ticks);
        if (acks < 100) fail("too few accesses acknowledged");
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL errors %0d", errors);
        end
        $finish;
    end

    // Errors by cause, LAST_ERROR priority, counter wrap
    task automatic directed_checks();
        logic [31:0] value;
        logic [31:0] earlier [1:5];
        wait_idle();
        @(posedge core_clk);
        #0.05 events_on = 1'b0;
        err_valid = 4'd0;
        dispatch_accept = 1'b0;
        repeat (5) @(posedge core_clk);
        for (int cause = 1; cause <= 5; cause++) begin
            directed_read(16'h000C + 16'(4 * cause), earlier[cause]);
        end
        @(posedge core_clk);
        #0.05;
        err_valid = 4'b1110;
        err_cause = {3'd4, 3'd4, 3'd2, 3'd5};
        err_parent = {8'h44, 8'h33, 8'h22, 8'h11};
        @(posedge core_clk);
        #0.05 err_valid = 4'd0;
        repeat (5) @(posedge core_clk);
        directed_read(16'h0024, value);
        if (value !== {1'b1, 16'd0, 3'd2, 2'd0, 2'd1, 8'h22}) fail($sformatf("LAST_ERROR %h", value));
        for (int cause = 1; cause <= 5; cause++) begin
            automatic int expected = (cause == 2) ? 1 : (cause == 4) ? 2 : 0;
            directed_read(16'h000C + 16'(4 * cause), value);
            if (value !== earlier[cause] + 32'(expected)) fail($sformatf("error count %0d went %0d to %0d", cause, earlier[cause], value));
        end
        @(posedge core_clk);
        dut.u_regs.dispatch_count = 32'hFFFF_FFFE;
        #0.05 dispatch_accept = 1'b1;
        @(posedge core_clk);
        @(posedge core_clk);
        #0.05 dispatch_accept = 1'b0;
        repeat (4) @(posedge core_clk);
        directed_read(16'h0040, value);
        if (value !== 32'd0) fail($sformatf("DISPATCH_COUNT after wrap %h", value));
        $display("requester edges from cfg_req to cfg_ack seen %0d, from cfg_req low to cfg_ack low seen %0d", edges_to_ack, edges_to_release);
    endtask

endmodule
