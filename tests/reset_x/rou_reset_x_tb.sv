// Four-state check of rou_top's control outputs from an unknown start state, through reset, idle and traffic
`timescale 1ns/100fs

module rou_reset_x_tb;

    localparam real CORE_PERIOD = 1.111;
    localparam real CFG_PERIOD = 10.0;
    localparam int CORE_RESET_CYCLES = 8;
    localparam int CFG_RESET_CYCLES = 4;
    localparam int IDLE_CYCLES = 300;
    localparam int PARENTS = 48;
    localparam int FLOW_IDS = 10;
    localparam int TRAFFIC_LIMIT = 3000;
    localparam int TAIL_CYCLES = 100;
    localparam int CFG_LIMIT = 200;
    localparam int REPORT_LIMIT = 20;
    localparam bit [15:0] REG_CTRL = 16'h0000;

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

    wire           disp_ready;
    wire           disp_tag_valid;
    wire  [9:0]    disp_tag;
    wire  [7:0]    cmp_ready;
    wire           rel_valid;
    wire  [255:0]  rel_data;
    wire  [21:0]   rel_info;
    wire           cfg_ack;
    wire  [31:0]   cfg_rdata;
    wire  [35:0]   scan_out;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

    initial begin
        for (int port = 0; port < 8; port++) begin
            cmp_data[port] = '0;
        end
    end

    rou_top dut (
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
        .test_mode      (1'b0),
        .scan_in        (36'd0),
        .scan_out       (scan_out)
    );

    // Control outputs
    wire [11:0] control = {cfg_ack, rel_valid, cmp_ready, disp_tag_valid, disp_ready};

    function automatic string control_name(input int bit_index);
        case (bit_index)
            0: return "disp_ready";
            1: return "disp_tag_valid";
            10: return "rel_valid";
            11: return "cfg_ack";
            default: return $sformatf("cmp%0d_ready", bit_index - 2);
        endcase
    endfunction

    // Sampled at every falling edge of core_clk from the second rising edge of the reset on. Every output must
    // be low while core_rst_n is, and cfg_ack also while cfg_rst_n is. cfg_ack is sampled on core_clk too, more
    // often than its own clock needs.
    bit      watching = 1'b0;
    string   phase = "start";
    int      unknown_count = 0;
    int      high_in_reset = 0;
    longint  checked_cycles = 0;

    always @(negedge core_clk) begin
        if (watching) begin
            checked_cycles++;
            for (int bit_index = 0; bit_index < 12; bit_index++) begin
                if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
                    unknown_count++;
                    if (unknown_count <= REPORT_LIMIT) begin
                        $error("%s is %b at %0.3f ns (%s)", control_name(bit_index), control[bit_index], $realtime,
                               phase);
                    end
                end else if (control[bit_index] === 1'b1
                             && (core_rst_n === 1'b0 || (bit_index == 11 && cfg_rst_n === 1'b0))) begin
                    high_in_reset++;
                    if (high_in_reset <= REPORT_LIMIT) begin
                        $error("%s is high at %0.3f ns, during the reset", control_name(bit_index), $realtime);
                    end
                end
            end
        end
    end

    // Traffic state
    int            dispatch_sent = 0;
    int            dispatch_taken = 0;
    int            tags_returned = 0;
    int            completions_sent = 0;
    int            completions_due = 0;
    int            releases = 0;
    bit            traffic_on = 1'b0;
    logic [63:0]   port_queue [8][$];

    // Parent i is flow i % FLOW_IDS with (i % 4) + 1 units, so that flows hold several parents and all four
    // slices get some.
    function automatic logic [143:0] dispatch_word(input int index);
        logic [1:0]  count_less_one = 2'(index % 4);
        logic [13:0] flow = 14'(index % FLOW_IDS);
        return {count_less_one, flow, 64'(index), 64'hd15c_0000_0000_0000 | 64'(index)};
    endfunction

    // Dispatch, holding valid and data until taken
    always @(posedge core_clk) begin
        if (disp_valid && disp_ready === 1'b1) begin
            dispatch_taken++;
            disp_valid <= 1'b0;
        end
        if (traffic_on && dispatch_sent < PARENTS && !(disp_valid && disp_ready !== 1'b1)) begin
            disp_valid <= 1'b1;
            disp_data <= dispatch_word(dispatch_sent);
            dispatch_sent++;
        end
    end

    // Tags in order of dispatch, each turned into its units' completions, spread over the ports
    always @(posedge core_clk) begin
        if (disp_tag_valid === 1'b1) begin
            automatic logic [1:0] count_less_one = 2'(tags_returned % 4);
            for (int unit = 0; unit <= count_less_one; unit++) begin
                automatic int port = (tags_returned + 3 * unit) % 8;
                port_queue[port].push_back({32'(tags_returned * 16 + unit), 14'(64 + unit), 4'(unit),
                                            count_less_one, 2'(unit), disp_tag});
                completions_due++;
            end
            tags_returned++;
        end
    end

    // Completions, each held on its port until taken
    always @(posedge core_clk) begin
        for (int port = 0; port < 8; port++) begin
            if (cmp_valid[port] && cmp_ready[port] === 1'b1) begin
                completions_sent++;
                void'(port_queue[port].pop_front());
            end
            if (port_queue[port].size() > 0) begin
                cmp_valid[port] <= 1'b1;
                cmp_data[port] <= port_queue[port][0];
            end else begin
                cmp_valid[port] <= 1'b0;
            end
        end
    end

    always @(posedge core_clk) begin
        if (rel_valid === 1'b1 && rel_ready) begin
            releases++;
        end
    end

    // Register write through the four-phase handshake
    task automatic cfg_write_register(input bit [15:0] address, input bit [31:0] data);
        int waited = 0;
        @(posedge cfg_clk);
        cfg_req <= 1'b1;
        cfg_write <= 1'b1;
        cfg_addr <= address;
        cfg_wdata <= data;
        do begin
            @(posedge cfg_clk);
            waited++;
        end while (cfg_ack !== 1'b1 && waited < CFG_LIMIT);
        cfg_req <= 1'b0;
        if (cfg_ack !== 1'b1) begin
            $error("no acknowledge for the write of %04h", address);
            return;
        end
        waited = 0;
        do begin
            @(posedge cfg_clk);
            waited++;
        end while (cfg_ack !== 1'b0 && waited < CFG_LIMIT);
        if (cfg_ack !== 1'b0) begin
            $error("cfg_ack stays high after the write of %04h", address);
        end
    endtask

    // The run means nothing unless the simulator really starts registers and memories unknown
    task automatic check_start_state();
        int known = 0;
        known += !$isunknown(dut.u_release_merge.rel_valid);
        known += !$isunknown(dut.u_dispatch.disp_tag_valid);
        known += !$isunknown(dut.u_crossbar.g_port[0].u_port.ready_reg);
        known += !$isunknown(dut.u_desc_banks.u_sram0.u_macro.mem[0]);
        if (known != 0) begin
            $error("%0d of 4 sampled registers and memory words are known before reset", known);
        end
    endtask

    int failures = 0;

    initial begin
        #(0.1);
        check_start_state();

        // Both resets at their minimum lengths, asserted together
        #(1.2);
        phase = "reset";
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
                repeat (2) @(posedge core_clk);
                watching = 1'b1;
            end
        join

        // Idle
        phase = "idle";
        repeat (IDLE_CYCLES) @(posedge core_clk);

        // A burst of dispatches and completions
        phase = "traffic";
        cfg_write_register(REG_CTRL, 32'h1);
        traffic_on = 1'b1;
        for (int cycle = 0; cycle < TRAFFIC_LIMIT && releases < PARENTS; cycle++) begin
            @(posedge core_clk);
        end
        phase = "after traffic";
        repeat (TAIL_CYCLES) @(posedge core_clk);

        if (dispatch_taken != PARENTS || tags_returned != PARENTS || completions_sent != completions_due
                || releases != PARENTS) begin
            $error("traffic did not finish: %0d of %0d dispatched, %0d tags, %0d of %0d completions, %0d releases",
                   dispatch_taken, PARENTS, tags_returned, completions_sent, completions_due, releases);
            failures++;
        end
        $display("checked %0d cycles, %0d parents dispatched and released, %0d completions", checked_cycles, releases,
                 completions_sent);
        $display("%0d unknown samples, %0d high in reset", unknown_count, high_in_reset);
        if (unknown_count == 0 && high_in_reset == 0 && failures == 0) begin
            $display("RESET X PASS");
        end else begin
            $error("RESET X FAIL");
        end
        $finish;
    end

endmodule
