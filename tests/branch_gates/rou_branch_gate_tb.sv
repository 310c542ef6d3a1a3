// rou_top with its branch clock gates against a copy whose branch gates are held open
`timescale 1ns/1ps

module rou_branch_gate_tb;

    localparam real CORE_PERIOD = 1.111;
    localparam real CFG_PERIOD = 10.0;
    localparam int CORE_RESET_CYCLES = 8;
    localparam int CFG_RESET_CYCLES = 4;
    localparam int QUIET_CYCLES = 100;
    localparam int WAIT_LIMIT = 2000;
    localparam int CFG_LIMIT = 200;
    localparam int REPORT_LIMIT = 20;
    localparam int GATES = 24;
    localparam int TERMS = 14;
    localparam int BURSTS = 6;
    localparam int BURST_PARENTS = 40;
    localparam bit [15:0] REG_CTRL = 16'h0000;
    localparam bit [15:0] REG_HEAD_TIMEOUT = 16'h0004;
    localparam bit [15:0] REG_ERR_FREE = 16'h0010;
    localparam bit [15:0] REG_DISPATCH_COUNT = 16'h0040;
    localparam bit [15:0] REG_RELEASE_COUNT = 16'h0064;

    // Stimulus, shared by both copies
    logic          core_clk = 1'b0;
    logic          cfg_clk = 1'b0;
    logic          core_rst_n = 1'b1;
    logic          cfg_rst_n = 1'b1;
    logic          disp_valid = 1'b0;
    logic [143:0]  disp_data = '0;
    logic [7:0]    cmp_valid = '0;
    logic [63:0]   cmp_data [8];
    logic          rel_ready = 1'b1;
    logic          cfg_req = 1'b0;
    logic          cfg_write = 1'b0;
    logic [15:0]   cfg_addr = '0;
    logic [31:0]   cfg_wdata = '0;
    logic          test_mode = 1'b0;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

    initial begin
        for (int port = 0; port < 8; port++) begin
            cmp_data[port] = '0;
        end
    end

    // Outputs of each copy, in one vector: disp_ready, disp_tag_valid, disp_tag, cmp_ready, rel_valid,
    // rel_data, rel_info, cfg_ack, cfg_rdata, scan_out
    localparam int OUTPUT_BITS = 1 + 1 + 10 + 8 + 1 + 256 + 22 + 1 + 32 + 36;

    wire [OUTPUT_BITS-1:0] dut_outputs;
    wire [OUTPUT_BITS-1:0] reference_outputs;

    for (genvar copy = 0; copy < 2; copy++) begin : copies
        wire          disp_ready;
        wire          disp_tag_valid;
        wire  [9:0]   disp_tag;
        wire  [7:0]   cmp_ready;
        wire          rel_valid;
        wire  [255:0] rel_data;
        wire  [21:0]  rel_info;
        wire          cfg_ack;
        wire  [31:0]  cfg_rdata;
        wire  [35:0]  scan_out;

        rou_top top (
            .core_clk       (core_clk),
            .cfg_clk        (cfg_clk),
            .core_rst_n     (core_rst_n),
            .cfg_rst_n      (cfg_rst_n),
            .disp_valid     (disp_valid),
            .disp_ready     (disp_ready),
            .disp_data      (disp_data),
            .disp_tag_valid (disp_tag_valid),
            .disp_tag       (disp_tag),
            .cmp0_valid     (cmp_valid[0]),
            .cmp1_valid     (cmp_valid[1]),
            .cmp2_valid     (cmp_valid[2]),
            .cmp3_valid     (cmp_valid[3]),
            .cmp4_valid     (cmp_valid[4]),
            .cmp5_valid     (cmp_valid[5]),
            .cmp6_valid     (cmp_valid[6]),
            .cmp7_valid     (cmp_valid[7]),
            .cmp0_ready     (cmp_ready[0]),
            .cmp1_ready     (cmp_ready[1]),
            .cmp2_ready     (cmp_ready[2]),
            .cmp3_ready     (cmp_ready[3]),
            .cmp4_ready     (cmp_ready[4]),
            .cmp5_ready     (cmp_ready[5]),
            .cmp6_ready     (cmp_ready[6]),
            .cmp7_ready     (cmp_ready[7]),
            .cmp0_data      (cmp_data[0]),
            .cmp1_data      (cmp_data[1]),
            .cmp2_data      (cmp_data[2]),
            .cmp3_data      (cmp_data[3]),
            .cmp4_data      (cmp_data[4]),
            .cmp5_data      (cmp_data[5]),
            .cmp6_data      (cmp_data[6]),
            .cmp7_data      (cmp_data[7]),
            .rel_valid      (rel_valid),
            .rel_ready      (rel_ready),
            .rel_data       (rel_data),
            .rel_info       (rel_info),
            .cfg_req        (cfg_req),
            .cfg_ack        (cfg_ack),
            .cfg_write      (cfg_write),
            .cfg_addr       (cfg_addr),
            .cfg_wdata      (cfg_wdata),
            .cfg_rdata      (cfg_rdata),
            .scan_en        (1'b0),
            .test_mode      (test_mode),
            .scan_in        (36'd0),
            .scan_out       (scan_out)
        );

        wire [OUTPUT_BITS-1:0] outputs = {disp_ready, disp_tag_valid, disp_tag, cmp_ready, rel_valid, rel_data,
                                          rel_info, cfg_ack, cfg_rdata, scan_out};
    end

    assign dut_outputs = copies[0].outputs;
    assign reference_outputs = copies[1].outputs;

    wire        disp_ready = copies[0].disp_ready;
    wire        disp_tag_valid = copies[0].disp_tag_valid;
    wire [9:0]  disp_tag = copies[0].disp_tag;
    wire [7:0]  cmp_ready = copies[0].cmp_ready;
    wire        rel_valid = copies[0].rel_valid;
    wire        cfg_ack = copies[0].cfg_ack;
    wire [31:0] cfg_rdata = copies[0].cfg_rdata;

    // Reference: every branch gate held open
    for (genvar port = 0; port < 8; port++) begin : hold_port
        initial force copies[1].top.u_crossbar.g_port[port].u_port.u_branch_gate.enable = 1'b1;
    end

    for (genvar slice = 0; slice < 4; slice++) begin : hold_slice
        initial begin
            force copies[1].top.u_crossbar.g_slice[slice].u_feed.u_branch_gate.enable = 1'b1;
            force copies[1].top.release_path[slice].u_queue.u_branch_gate.enable = 1'b1;
            force copies[1].top.allocation[slice].u_alloc.u_branch_gate.enable = 1'b1;
        end
    end

    initial begin
        force copies[1].top.u_release_merge.u_branch_gate.enable = 1'b1;
        force copies[1].top.u_desc_banks.u_branch_gate.enable = 1'b1;
        force copies[1].top.u_dispatch.u_branch_gate.enable = 1'b1;
        force copies[1].top.u_control.u_regs.u_branch_gate.enable = 1'b1;
    end

    // Enable terms of every branch gate of the design as built, bit 0 the reset and bit 1 test_mode.
    // Gates 0 to 7 are the completion ports, 8 to 11 the slice feeds, 12 to 15 the release queues,
    // 16 the release merge, 17 to 20 the allocators, then the descriptor banks, dispatch and registers.
    wire [TERMS-1:0] term [GATES];
    wire             gate_enable [GATES];
    string           gate_kind [GATES];
    string           gate_path [GATES];
    string           term_name [GATES][TERMS];
    int              term_count [GATES];

    for (genvar port = 0; port < 8; port++) begin : port_terms
        assign term[port] = {8'd0,
                             copies[0].top.u_crossbar.g_port[port].u_port.queue_busy,
                             ~copies[0].top.u_crossbar.g_port[port].u_port.ready_reg,
                             copies[0].top.u_crossbar.g_port[port].u_port.input_valid,
                             copies[0].top.u_crossbar.g_port[port].u_port.cmp_valid,
                             copies[0].top.u_crossbar.g_port[port].u_port.test_mode,
                             ~copies[0].top.u_crossbar.g_port[port].u_port.rst_n};
        assign gate_enable[port] = copies[0].top.u_crossbar.g_port[port].u_port.clock_enable;

        initial begin
            gate_kind[port] = "rou_cmp_port";
            gate_path[port] = $sformatf("u_crossbar.g_port[%0d].u_port", port);
            term_count[port] = 6;
            term_name[port][2] = "cmp_valid";
            term_name[port][3] = "input_valid";
            term_name[port][4] = "~ready_reg";
            term_name[port][5] = "queue_busy";
        end
    end

    for (genvar slice = 0; slice < 4; slice++) begin : slice_terms
        assign term[8 + slice] = {8'd0,
                                  copies[0].top.u_crossbar.g_slice[slice].u_feed.output_valid,
                                  copies[0].top.u_crossbar.g_slice[slice].u_feed.credit_return,
                                  copies[0].top.u_crossbar.g_slice[slice].u_feed.cin_credit,
                                  |copies[0].top.u_crossbar.g_slice[slice].u_feed.queue_valid,
                                  copies[0].top.u_crossbar.g_slice[slice].u_feed.test_mode,
                                  ~copies[0].top.u_crossbar.g_slice[slice].u_feed.rst_n};
        assign gate_enable[8 + slice] = copies[0].top.u_crossbar.g_slice[slice].u_feed.clock_enable;

        assign term[12 + slice] = {10'd0,
                                   copies[0].top.release_path[slice].u_queue.srel_credit,
                                   copies[0].top.release_path[slice].u_queue.stored,
                                   copies[0].top.release_path[slice].u_queue.head_held,
                                   copies[0].top.release_path[slice].u_queue.srel_valid,
                                   copies[0].top.release_path[slice].u_queue.test_mode,
                                   ~copies[0].top.release_path[slice].u_queue.rst_n};
        assign gate_enable[12 + slice] = copies[0].top.release_path[slice].u_queue.clock_enable;

        assign term[17 + slice] = {5'd0,
                                   copies[0].top.allocation[slice].u_alloc.window_empty,
                                   copies[0].top.allocation[slice].u_alloc.queue_count != 2'd3,
                                   ~copies[0].top.allocation[slice].u_alloc.spare_valid,
                                   ~copies[0].top.allocation[slice].u_alloc.search_valid,
                                   copies[0].top.allocation[slice].u_alloc.free_valid,
                                   copies[0].top.allocation[slice].u_alloc.taken,
                                   copies[0].top.allocation[slice].u_alloc.take,
                                   copies[0].top.allocation[slice].u_alloc.test_mode,
                                   ~copies[0].top.allocation[slice].u_alloc.rst_n};
        assign gate_enable[17 + slice] = copies[0].top.allocation[slice].u_alloc.clock_enable;

        initial begin
            gate_kind[8 + slice] = "rou_slice_feed";
            gate_path[8 + slice] = $sformatf("u_crossbar.g_slice[%0d].u_feed", slice);
            term_count[8 + slice] = 6;
            term_name[8 + slice][2] = "queue_valid";
            term_name[8 + slice][3] = "cin_credit";
            term_name[8 + slice][4] = "credit_return";
            term_name[8 + slice][5] = "output_valid";

            gate_kind[12 + slice] = "rou_release_queue";
            gate_path[12 + slice] = $sformatf("release_path[%0d].u_queue", slice);
            term_count[12 + slice] = 6;
            term_name[12 + slice][2] = "srel_valid";
            term_name[12 + slice][3] = "head_held";
            term_name[12 + slice][4] = "stored";
            term_name[12 + slice][5] = "srel_credit";

            gate_kind[17 + slice] = "rou_tag_alloc";
            gate_path[17 + slice] = $sformatf("allocation[%0d].u_alloc", slice);
            term_count[17 + slice] = 9;
            term_name[17 + slice][2] = "take";
            term_name[17 + slice][3] = "taken";
            term_name[17 + slice][4] = "free_valid";
            term_name[17 + slice][5] = "~search_valid";
            term_name[17 + slice][6] = "~spare_valid";
            term_name[17 + slice][7] = "queue_not_full";
            term_name[17 + slice][8] = "window_empty";
        end
    end

    assign term[16] = {5'd0,
                       copies[0].top.u_release_merge.release_accept,
                       |copies[0].top.u_release_merge.free_valid,
                       copies[0].top.u_release_merge.skid_used,
                       copies[0].top.u_release_merge.rel_valid,
                       copies[0].top.u_release_merge.flight_valid,
                       copies[0].top.u_release_merge.selected_valid,
                       |copies[0].top.u_release_merge.head_valid,
                       copies[0].top.u_release_merge.test_mode,
                       ~copies[0].top.u_release_merge.rst_n};
    assign gate_enable[16] = copies[0].top.u_release_merge.clock_enable;

    assign term[21] = {8'd0,
                       |copies[0].top.u_desc_banks.read_bank,
                       |copies[0].top.u_desc_banks.buffer_valid,
                       copies[0].top.u_desc_banks.read_valid,
                       copies[0].top.u_desc_banks.write_valid,
                       copies[0].top.u_desc_banks.test_mode,
                       ~copies[0].top.u_desc_banks.rst_n};
    assign gate_enable[21] = copies[0].top.u_desc_banks.clock_enable;

    assign term[22] = {4'd0,
                       copies[0].top.u_dispatch.ready ^ copies[0].top.u_dispatch.ready_quiet,
                       |copies[0].top.u_dispatch.credit_return,
                       |copies[0].top.u_dispatch.new_credit,
                       |copies[0].top.u_dispatch.new_valid,
                       copies[0].top.u_dispatch.disp_tag_valid,
                       copies[0].top.u_dispatch.write_valid,
                       copies[0].top.u_dispatch.in_valid,
                       copies[0].top.u_dispatch.disp_valid,
                       copies[0].top.u_dispatch.test_mode,
                       ~copies[0].top.u_dispatch.rst_n};
    assign gate_enable[22] = copies[0].top.u_dispatch.clock_enable;

    // The register group's arriving, counting and status terms are split into their parts
    assign term[23] = {1'b0,
                       copies[0].top.u_control.u_regs.slice_free != copies[0].top.u_control.u_regs.slice_has_free,
                       copies[0].top.u_control.u_regs.parents_held != copies[0].top.u_control.u_regs.parents_in_use,
                       |{copies[0].top.u_control.u_regs.cause_events[1], copies[0].top.u_control.u_regs.cause_events[2],
                         copies[0].top.u_control.u_regs.cause_events[3], copies[0].top.u_control.u_regs.cause_events[4],
                         copies[0].top.u_control.u_regs.cause_events[5]},
                       |copies[0].top.u_control.u_regs.error_valid,
                       copies[0].top.u_control.u_regs.release_event,
                       |copies[0].top.u_control.u_regs.completion_event,
                       copies[0].top.u_control.u_regs.dispatch_event,
                       |copies[0].top.u_control.u_regs.err_valid,
                       copies[0].top.u_control.u_regs.release_accept,
                       copies[0].top.u_control.u_regs.dispatch_accept,
                       copies[0].top.u_control.u_regs.access_write,
                       copies[0].top.u_control.u_regs.test_mode,
                       ~copies[0].top.u_control.u_regs.rst_n};
    assign gate_enable[23] = copies[0].top.u_control.u_regs.clock_enable;

    initial begin
        gate_kind[16] = "rou_release_merge";
        gate_path[16] = "u_release_merge";
        term_count[16] = 9;
        term_name[16][2] = "head_valid";
        term_name[16][3] = "selected_valid";
        term_name[16][4] = "flight_valid";
        term_name[16][5] = "rel_valid";
        term_name[16][6] = "skid_used";
        term_name[16][7] = "free_valid";
        term_name[16][8] = "release_accept";

        gate_kind[21] = "rou_desc_banks";
        gate_path[21] = "u_desc_banks";
        term_count[21] = 6;
        term_name[21][2] = "write_valid";
        term_name[21][3] = "read_valid";
        term_name[21][4] = "buffer_valid";
        term_name[21][5] = "read_bank";

        gate_kind[22] = "rou_dispatch";
        gate_path[22] = "u_dispatch";
        term_count[22] = 10;
        term_name[22][2] = "disp_valid";
        term_name[22][3] = "in_valid";
        term_name[22][4] = "write_valid";
        term_name[22][5] = "disp_tag_valid";
        term_name[22][6] = "new_valid";
        term_name[22][7] = "new_credit";
        term_name[22][8] = "credit_return";
        term_name[22][9] = "ready_moves";

        gate_kind[23] = "rou_regs";
        gate_path[23] = "u_control.u_regs";
        term_count[23] = 13;
        term_name[23][2] = "access_write";
        term_name[23][3] = "dispatch_accept";
        term_name[23][4] = "release_accept";
        term_name[23][5] = "err_valid";
        term_name[23][6] = "dispatch_event";
        term_name[23][7] = "completion_event";
        term_name[23][8] = "release_event";
        term_name[23][9] = "error_valid";
        term_name[23][10] = "cause_events";
        term_name[23][11] = "parents_moved";
        term_name[23][12] = "free_moved";

        for (int gate = 0; gate < GATES; gate++) begin
            term_name[gate][0] = "reset";
            term_name[gate][1] = "test_mode";
        end
    end

    // Terms that can never hold a gate open alone
    // - rou_release_queue.stored: a stored request always has a held head in front of it, because the
    //   head register refills from the store at the edge that empties it.
    // - rou_release_merge.skid_used: the skid only fills behind a full output register and drains into it
    //   as soon as it empties, so rel_valid is high whenever the skid holds a release.
    // - rou_release_merge.free_valid: the free pulse follows the edge at which the descriptor lands in
    //   the output register or the skid, so rel_valid is high in the same cycle.
    // - rou_dispatch.new_valid and rou_dispatch.write_valid: the create and the descriptor write leave
    //   the input register at the same edge, so each is high exactly when the other is.
    // - rou_tag_alloc.queue_not_full: the tag queue gains a parent at every edge while the window or the
    //   spare holds one, and dispatch takes only from a queue of two or more. A short queue therefore
    //   comes with the take before it (taken) or with the spare being refilled (~spare_valid, then
    //   ~search_valid, one cycle each).
    // - rou_tag_alloc.window_empty: the window empties only by a move into the tag queue, which follows
    //   a take (taken in the next cycle) or fills a short queue, and a short queue comes with the terms
    //   above. An empty window next to a valid spare is refilled at the next edge.
    string allowed_alone_never [$] = '{"rou_release_queue.stored", "rou_release_merge.skid_used",
                                       "rou_release_merge.free_valid", "rou_dispatch.new_valid",
                                       "rou_dispatch.write_valid", "rou_tag_alloc.queue_not_full",
                                       "rou_tag_alloc.window_empty"};

    // Cycle count and checks, from the first reset on
    bit      armed = 1'b0;
    longint  cycle = 0;
    int      failures = 0;
    int      mismatches = 0;
    int      term_errors = 0;
    longint  sole [GATES][TERMS];
    longint  open_cycles [GATES];
    string   phase = "start";

    initial begin
        for (int gate = 0; gate < GATES; gate++) begin
            open_cycles[gate] = 0;
            for (int index = 0; index < TERMS; index++) begin
                sole[gate][index] = 0;
            end
        end
    end

    always @(posedge core_clk) begin
        if (armed) begin
            cycle <= cycle + 1;
            for (int gate = 0; gate < GATES; gate++) begin
                if ((|term[gate]) !== gate_enable[gate]) begin
                    term_errors++;
                    if (term_errors <= REPORT_LIMIT) begin
                        $error("TERMS %s %s: the listed terms give %b but clock_enable is %b at cycle %0d (%s)",
                               gate_kind[gate], gate_path[gate], |term[gate], gate_enable[gate], cycle, phase);
                    end
                end
                if (gate_enable[gate] === 1'b1) begin
                    open_cycles[gate]++;
                    if ($onehot(term[gate])) begin
                        for (int index = 0; index < TERMS; index++) begin
                            if (term[gate][index]) begin
                                sole[gate][index]++;
                            end
                        end
                    end
                end
            end
        end
    end

    // Both copies' ports, in the middle of every cycle
    always @(negedge core_clk) begin
        if (armed && dut_outputs !== reference_outputs) begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT) begin
                $error("PORT MISMATCH at cycle %0d (%s): %s", cycle, phase, differing_ports());
            end
        end
    end

    function automatic string differing_ports();
        string text = "";
        if (copies[0].disp_ready !== copies[1].disp_ready) text = {text, " disp_ready"};
        if (copies[0].disp_tag_valid !== copies[1].disp_tag_valid) text = {text, " disp_tag_valid"};
        if (copies[0].disp_tag !== copies[1].disp_tag) text = {text, " disp_tag"};
        if (copies[0].cmp_ready !== copies[1].cmp_ready) text = {text, " cmp_ready"};
        if (copies[0].rel_valid !== copies[1].rel_valid) text = {text, " rel_valid"};
        if (copies[0].rel_data !== copies[1].rel_data) text = {text, " rel_data"};
        if (copies[0].rel_info !== copies[1].rel_info) text = {text, " rel_info"};
        if (copies[0].cfg_ack !== copies[1].cfg_ack) text = {text, " cfg_ack"};
        if (copies[0].cfg_rdata !== copies[1].cfg_rdata) text = {text, " cfg_rdata"};
        if (copies[0].scan_out !== copies[1].scan_out) text = {text, " scan_out"};
        return text;
    endfunction

    // Gates left open, with the terms that hold each one
    task automatic check_closed(input string after);
        int open = 0;
        @(negedge core_clk);
        for (int gate = 0; gate < GATES; gate++) begin
            if (gate_enable[gate] !== 1'b0) begin
                string holding = "";
                for (int index = 0; index < term_count[gate]; index++) begin
                    if (term[gate][index] !== 1'b0) begin
                        holding = {holding, " ", term_name[gate][index]};
                    end
                end
                if (holding == "") begin
                    holding = " a term missing from this bench's list";
                end
                $error("OPEN after %s: %s %s held open by%s", after, gate_kind[gate], gate_path[gate], holding);
                open++;
            end
        end
        if (open == 0) begin
            $display("closed after %s: all %0d branch gates", after, GATES);
        end
        failures += open;
    endtask

    task automatic quiet(input string after);
        phase = {"quiet after ", after};
        repeat (QUIET_CYCLES) @(posedge core_clk);
        check_closed(after);
    endtask

    // Traffic bookkeeping
    int           dispatched = 0;
    int           released = 0;
    int           unit_counts [$];
    logic [9:0]   tags [$];
    logic [63:0]  port_queue [8][$];
    bit           auto_complete = 1'b0;
    bit           random_release = 1'b0;
    int           idle_percent = 0;

    always @(posedge core_clk) begin
        if (disp_tag_valid === 1'b1) begin
            automatic int units = unit_counts.pop_front();
            tags.push_back(disp_tag);
            if (auto_complete) begin
                queue_units(disp_tag, units, units, $urandom_range(7, 0));
            end
        end
        if (rel_valid === 1'b1 && rel_ready) begin
            released++;
        end
        rel_ready <= random_release ? ($urandom_range(99, 0) < 70) : 1'b1;
    end

    // Completions, each held on its port until taken, with idle cycles between them while traffic runs
    always @(posedge core_clk) begin
        for (int port = 0; port < 8; port++) begin
            if (cmp_valid[port] && cmp_ready[port] === 1'b1) begin
                void'(port_queue[port].pop_front());
            end
            if (port_queue[port].size() > 0
                    && (cmp_valid[port] && cmp_ready[port] !== 1'b1 || $urandom_range(99, 0) >= idle_percent)) begin
                cmp_valid[port] <= 1'b1;
                cmp_data[port] <= port_queue[port][0];
            end else begin
                cmp_valid[port] <= 1'b0;
            end
        end
    end

    function automatic logic [63:0] completion_word(input logic [9:0] tag, input int unit, input int units);
        return {32'(16'hbeef * tag + unit), 14'(64 + 16 * unit), 4'(unit), 2'(units - 1), 2'(unit), tag};
    endfunction

    // The first of units_sent units of a parent goes to first_port, the others to the ports after it
    function automatic void queue_units(input logic [9:0] tag, input int units, input int units_sent,
                                        input int first_port);
        for (int unit = 0; unit < units_sent; unit++) begin
            port_queue[(first_port + 3 * unit) % 8].push_back(completion_word(tag, unit, units));
        end
    endfunction

    // A flow whose folded ordering flow falls in the slice: below 512 the fold leaves the identifier alone
    function automatic logic [143:0] dispatch_word(input int flow, input int units);
        return {2'(units - 1), 14'(flow), 64'(dispatched), 64'hd15c_0000_0000_0000 | 64'(flow)};
    endfunction

    // Dispatch, held until taken
    task automatic dispatch(input int flow, input int units);
        int waited = 0;
        @(posedge core_clk);
        disp_valid <= 1'b1;
        disp_data <= dispatch_word(flow, units);
        do begin
            @(posedge core_clk);
            waited++;
        end while (disp_ready !== 1'b1 && waited < WAIT_LIMIT);
        disp_valid <= 1'b0;
        if (disp_ready !== 1'b1) begin
            $error("dispatch of flow %0d not taken in %0d cycles (%s)", flow, WAIT_LIMIT, phase);
            failures++;
            return;
        end
        unit_counts.push_back(units);
        dispatched++;
    endtask

    // Two dispatches on consecutive edges
    task automatic dispatch_pair(input int first_flow, input int second_flow);
        int waited = 0;
        int taken = 0;
        @(posedge core_clk);
        disp_valid <= 1'b1;
        disp_data <= dispatch_word(first_flow, 1);
        while (waited < WAIT_LIMIT) begin
            @(posedge core_clk);
            waited++;
            if (disp_ready === 1'b1) begin
                unit_counts.push_back(1);
                dispatched++;
                taken++;
                if (taken == 1) begin
                    disp_data <= dispatch_word(second_flow, 1);
                end else begin
                    disp_valid <= 1'b0;
                    return;
                end
            end
        end
        disp_valid <= 1'b0;
        $error("dispatch pair of flows %0d and %0d not taken in %0d cycles (%s)", first_flow, second_flow,
               WAIT_LIMIT, phase);
        failures++;
    endtask

    task automatic wait_ports_empty();
        int waited = 0;
        while (waited < WAIT_LIMIT) begin
            int waiting = 0;
            for (int port = 0; port < 8; port++) begin
                waiting += port_queue[port].size();
            end
            if (waiting == 0 && cmp_valid == 8'd0) begin
                return;
            end
            @(posedge core_clk);
            waited++;
        end
        $error("completions still waiting after %0d cycles (%s)", WAIT_LIMIT, phase);
        failures++;
    endtask

    task automatic wait_released(input int count);
        int waited = 0;
        while (released < count && waited < WAIT_LIMIT) begin
            @(posedge core_clk);
            waited++;
        end
        if (released < count) begin
            $error("%0d of %0d parents released (%s)", released, count, phase);
            failures++;
        end
    endtask

    // Register access through the four-phase handshake
    task automatic register_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                                   output bit [31:0] read_data);
        int waited = 0;
        @(posedge cfg_clk);
        cfg_req <= 1'b1;
        cfg_write <= write;
        cfg_addr <= address;
        cfg_wdata <= data;
        do begin
            @(posedge cfg_clk);
            waited++;
        end while (cfg_ack !== 1'b1 && waited < CFG_LIMIT);
        read_data = cfg_rdata;
        cfg_req <= 1'b0;
        if (cfg_ack !== 1'b1) begin
            $error("no acknowledge for the access to %04h (%s)", address, phase);
            failures++;
            return;
        end
        waited = 0;
        do begin
            @(posedge cfg_clk);
            waited++;
        end while (cfg_ack !== 1'b0 && waited < CFG_LIMIT);
    endtask

    task automatic register_write(input bit [15:0] address, input bit [31:0] data);
        bit [31:0] ignored;
        register_access(1'b1, address, data, ignored);
    endtask

    task automatic register_expect(input bit [15:0] address, input bit [31:0] expected, input string name);
        bit [31:0] value;
        register_access(1'b0, address, 32'd0, value);
        if (value !== expected) begin
            $error("%s reads %0d, expected %0d", name, value, expected);
            failures++;
        end
    endtask

    // Both resets together at their minimum lengths, with test_mode changed while both are asserted
    task automatic both_resets(input bit mode);
        @(posedge core_clk);
        #(0.3);
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        fork
            begin
                #(CORE_RESET_CYCLES * CORE_PERIOD);
                core_rst_n = 1'b1;
            end
            begin
                #(CFG_RESET_CYCLES * CFG_PERIOD);
                cfg_rst_n = 1'b1;
            end
            begin
                #(2.0);
                test_mode = mode;
            end
        join
    endtask

    // Run
    initial begin
        int released_before;

        // Reset from an unknown state, then every group must stop
        phase = "reset";
        #(1.0);
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        @(posedge core_clk);
        armed = 1'b1;
        #(CFG_RESET_CYCLES * CFG_PERIOD);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        quiet("reset");

        // Register writes: the enable and the head timeout, each on its own
        phase = "CTRL write";
        register_write(REG_CTRL, 32'h1);
        quiet("CTRL write");
        phase = "HEAD_TIMEOUT write";
        register_write(REG_HEAD_TIMEOUT, 32'd100000);
        quiet("HEAD_TIMEOUT write");
        phase = "HEAD_TIMEOUT write of zero";
        register_write(REG_HEAD_TIMEOUT, 32'd0);
        quiet("HEAD_TIMEOUT write of zero");

        // Dispatches of one unit each, two to each slice, one at a time
        for (int index = 0; index < 8; index++) begin
            phase = $sformatf("dispatch %0d to slice %0d", index, index % 4);
            dispatch(4 * index + index % 4, 1);
            quiet(phase);
        end

        // Completions, one on each port and one at a time, each finishing its parent
        for (int port = 0; port < 8; port++) begin
            phase = $sformatf("completion on port %0d", port);
            queue_units(tags.pop_front(), 1, 1, port);
            wait_ports_empty();
            wait_released(port + 1);
            quiet(phase);
        end

        // Counter reads
        phase = "counter reads";
        register_expect(REG_DISPATCH_COUNT, 32'd8, "DISPATCH_COUNT");
        register_expect(REG_RELEASE_COUNT, 32'd8, "RELEASE_COUNT");
        quiet("counter reads");

        // A release held on the port, so that it lands in the output register and the skid
        phase = "release held";
        for (int slice = 0; slice < 4; slice++) begin
            dispatch(64 + slice, 1);
        end
        random_release = 1'b0;
        force rel_ready = 1'b0;
        repeat (20) @(posedge core_clk);
        for (int slice = 0; slice < 4; slice++) begin
            queue_units(tags.pop_front(), 1, 1, 2 * slice);
        end
        wait_ports_empty();
        repeat (40) @(posedge core_clk);
        release rel_ready;
        wait_released(12);
        quiet("release held");

        // Head timeout: a parent of two units gets one, and the short timeout releases it with an error
        phase = "head timeout";
        register_write(REG_HEAD_TIMEOUT, 32'd16);
        dispatch(128 + 1, 2);
        repeat (10) @(posedge core_clk);
        queue_units(tags.pop_front(), 2, 1, 5);
        wait_ports_empty();
        wait_released(13);
        quiet("head timeout");
        phase = "head timeout off";
        register_write(REG_HEAD_TIMEOUT, 32'd0);
        quiet("head timeout off");

        // A completion to a free parent, dropped with an error event
        phase = "completion to a free parent";
        queue_units(10'h3f0, 1, 1, 6);
        wait_ports_empty();
        quiet("completion to a free parent");
        register_expect(REG_ERR_FREE, 32'd1, "ERR_FREE");

        // Traffic in bursts over every port, with rel_ready random, and quiet periods between
        for (int burst = 0; burst < BURSTS; burst++) begin
            phase = $sformatf("traffic burst %0d", burst);
            released_before = released;
            auto_complete = 1'b1;
            random_release = burst % 2 == 1;
            idle_percent = 20 * (burst % 3);
            for (int index = 0; index < BURST_PARENTS; index++) begin
                dispatch($urandom_range(511, 0), $urandom_range(4, 1));
                if (burst >= 3) begin
                    repeat ($urandom_range(3, 0)) @(posedge core_clk);
                end
            end
            wait_released(released_before + BURST_PARENTS);
            wait_ports_empty();
            auto_complete = 1'b0;
            random_release = 1'b0;
            tags.delete();
            quiet(phase);
        end

        // A core reset at its minimum length into the stopped groups
        phase = "core reset";
        @(posedge core_clk);
        #(0.4);
        core_rst_n = 1'b0;
        #(CORE_RESET_CYCLES * CORE_PERIOD);
        core_rst_n = 1'b1;
        quiet("core reset");

        // Test mode holds every gate open, then func again
        phase = "test_mode";
        both_resets(1'b1);
        repeat (QUIET_CYCLES) @(posedge core_clk);
        phase = "back to func";
        both_resets(1'b0);
        quiet("back to func");
        phase = "CTRL write after the resets";
        register_write(REG_CTRL, 32'h1);
        quiet(phase);

        // A release read that meets a descriptor write to its bank, followed by a second write to the same
        // bank, leaves the write buffer full with nothing else moving. After the resets every allocator
        // hands out parents 0, 1, 2 and so on, so a parent of slice 2 and the next parents of slices 0
        // and 1 share a bank. The pair is sent at every offset from the completion, one of which meets
        // the read.
        for (int offset = 0; offset < 20; offset++) begin
            logic [9:0] first;
            phase = $sformatf("write buffer, offset %0d", offset);
            dispatch(4 * offset + 2, 1);
            repeat (10) @(posedge core_clk);
            first = tags.pop_front();
            released_before = released;
            queue_units(first, 1, 1, offset % 8);
            repeat (offset) @(posedge core_clk);
            dispatch_pair(4 * offset, 4 * offset + 1);
            wait_released(released_before + 1);
            repeat (10) @(posedge core_clk);
            queue_units(tags.pop_front(), 1, 1, 1);
            queue_units(tags.pop_front(), 1, 1, 2);
            wait_ports_empty();
            wait_released(released_before + 3);
            quiet(phase);
        end

        phase = "last release";
        dispatch(3, 1);
        repeat (10) @(posedge core_clk);
        queue_units(tags.pop_front(), 1, 1, 7);
        wait_ports_empty();
        wait_released(released + 1);
        quiet("last release");

        report();
        $finish;
    end

    // Table of cycles in which each term alone held its gate open, by kind of group
    task automatic report();
        string kind = "";
        int    missing = 0;
        $display("");
        $display("Cycles in which one term alone held a branch gate open, over %0d cycles", cycle);
        for (int gate = 0; gate < GATES; gate++) begin
            string line;
            if (gate_kind[gate] != kind) begin
                kind = gate_kind[gate];
                line = $sformatf("%-28s %8s", kind, "open");
                for (int index = 0; index < term_count[gate]; index++) begin
                    line = {line, $sformatf(" %15s", term_name[gate][index])};
                end
                $display("");
                $display("%s", line);
            end
            line = $sformatf("  %-26s %8d", gate_path[gate], open_cycles[gate]);
            for (int index = 0; index < term_count[gate]; index++) begin
                line = {line, $sformatf(" %15d", sole[gate][index])};
            end
            $display("%s", line);
        end
        $display("");
        for (int gate = 0; gate < GATES; gate++) begin
            for (int index = 0; index < term_count[gate]; index++) begin
                string name = {gate_kind[gate], ".", term_name[gate][index]};
                bit allowed = 1'b0;
                foreach (allowed_alone_never[entry]) begin
                    allowed |= allowed_alone_never[entry] == name;
                end
                if (allowed) begin
                    if (sole[gate][index] != 0) begin
                        $display("note: %s %s was the only reason in %0d cycles, though listed as never",
                                 gate_path[gate], term_name[gate][index], sole[gate][index]);
                    end
                end else if (sole[gate][index] == 0) begin
                    $error("TERM NEVER ALONE: %s %s never held its gate open alone", gate_path[gate],
                           term_name[gate][index]);
                    missing++;
                end
            end
        end
        $display("%0d parents dispatched, %0d released, %0d port mismatches, %0d term list errors, %0d terms never alone",
                 dispatched, released, mismatches, term_errors, missing);
        if (failures == 0 && mismatches == 0 && term_errors == 0 && missing == 0 && released == dispatched) begin
            $display("BRANCH GATES PASS");
        end else begin
            $error("BRANCH GATES FAIL");
        end
    endtask

endmodule
