// Scan shift through every chain of the placed rou_top netlist
`timescale 1ns/1ps

module rou_scan_shift_tb;

    localparam int CHAINS = 36;
    localparam int SLICE_CHAINS = 8;
    localparam int SLICE_FED = 32;
    localparam int SHIFTS = 1300;
    localparam int MIN_COMPARED = 128;
    localparam real HALF_PERIOD = 5.0;

    // Shift mode with both resets asserted. cfg_clk stays low, because test_mode clocks the register side from
    // core_clk.
    logic          core_clk = 1'b0;
    logic          cfg_clk = 1'b0;
    logic          core_rst_n = 1'b0;
    logic          cfg_rst_n = 1'b0;
    logic          scan_en = 1'b1;
    logic          test_mode = 1'b1;
    logic [35:0]   scan_in = '0;
    wire  [35:0]   scan_out;

    wire           disp_ready;
    wire           disp_tag_valid;
    wire  [9:0]    disp_tag;
    wire  [7:0]    cmp_ready;
    wire           rel_valid;
    wire  [255:0]  rel_data;
    wire  [21:0]   rel_info;
    wire           cfg_ack;
    wire  [31:0]   cfg_rdata;

    always #(HALF_PERIOD) core_clk = ~core_clk;

    rou_top dut (
        .core_clk       (core_clk),
        .cfg_clk        (cfg_clk),
        .core_rst_n     (core_rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .disp_valid     (1'b0),
        .disp_ready     (disp_ready),
        .disp_data      (144'd0),
        .disp_tag_valid (disp_tag_valid),
        .disp_tag       (disp_tag),
        .cmp0_valid     (1'b0),
        .cmp1_valid     (1'b0),
        .cmp2_valid     (1'b0),
        .cmp3_valid     (1'b0),
        .cmp4_valid     (1'b0),
        .cmp5_valid     (1'b0),
        .cmp6_valid     (1'b0),
        .cmp7_valid     (1'b0),
        .cmp0_ready     (cmp_ready[0]),
        .cmp1_ready     (cmp_ready[1]),
        .cmp2_ready     (cmp_ready[2]),
        .cmp3_ready     (cmp_ready[3]),
        .cmp4_ready     (cmp_ready[4]),
        .cmp5_ready     (cmp_ready[5]),
        .cmp6_ready     (cmp_ready[6]),
        .cmp7_ready     (cmp_ready[7]),
        .cmp0_data      (64'd0),
        .cmp1_data      (64'd0),
        .cmp2_data      (64'd0),
        .cmp3_data      (64'd0),
        .cmp4_data      (64'd0),
        .cmp5_data      (64'd0),
        .cmp6_data      (64'd0),
        .cmp7_data      (64'd0),
        .rel_valid      (rel_valid),
        .rel_ready      (1'b0),
        .rel_data       (rel_data),
        .rel_info       (rel_info),
        .cfg_req        (1'b0),
        .cfg_ack        (cfg_ack),
        .cfg_write      (1'b0),
        .cfg_addr       (16'd0),
        .cfg_wdata      (32'd0),
        .cfg_rdata      (cfg_rdata),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Slice chain ends, watched only to split each length into slice and top parts
    wire [31:0] slice_out = {dut.u_slice3.scan_out, dut.u_slice2.scan_out, dut.u_slice1.scan_out,
                             dut.u_slice0.scan_out};

    // Pattern and samples
    bit   pattern [CHAINS][SHIFTS];
    logic sampled [CHAINS][SHIFTS];
    logic sampled_slice [SLICE_FED][SHIFTS];

    // Each chain gets its own pseudo-random sequence, so that a chain crossed with another is seen
    task automatic make_pattern();
        bit [31:0] state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
            for (int shift = 0; shift < SHIFTS; shift++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[chain][shift] = state[0];
            end
        end
    endtask

    // Shift
    // Inputs change and outputs are sampled at the falling edge, half a period away from the shift edge.
    initial begin
        make_pattern();
        for (int shift = 0; shift < SHIFTS; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][shift];
            end
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                sampled[chain][shift] = scan_out[chain];
            end
            for (int chain = 0; chain < SLICE_FED; chain++) begin
                sampled_slice[chain][shift] = slice_out[chain];
            end
        end
        measure();
        $finish;
    end

    // First sample that is known: every flop starts unknown, so the first pattern bit shows after exactly
    // as many shifts as the chain has stages.
    function automatic int first_known(input logic samples [SHIFTS]);
        for (int shift = 0; shift < SHIFTS; shift++) begin
            if (!$isunknown(samples[shift])) begin
                return shift;
            end
        end
        return -1;
    endfunction

    // Samples from the first known one on must repeat the pattern, inverted once per scan flop
    function automatic int mismatches(input int chain, input logic samples [SHIFTS], input int first,
                                      input bit inverted);
        int count = 0;
        for (int shift = first; shift < SHIFTS; shift++) begin
            if (samples[shift] !== (pattern[chain][shift - first] ^ inverted)) begin
                count++;
            end
        end
        return count;
    endfunction

    task automatic measure();
        int failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic samples [SHIFTS];
            int   first;
            int   length;
            int   slice_length = 0;
            int   wrong;
            bit   inverted;

            samples = sampled[chain];
            first = first_known(samples);
            if (first < 0 || SHIFTS - first < MIN_COMPARED) begin
                $error("chain %0d: scan_out[%0d] shows no pattern within %0d shifts", chain, chain, SHIFTS);
                failures++;
                continue;
            end
            length = first + 1;
            inverted = samples[first] ^ pattern[chain][0];
            wrong = mismatches(chain, samples, first, inverted);

            if (chain < SLICE_FED) begin
                logic inner [SHIFTS];
                int   inner_first;
                inner = sampled_slice[chain];
                inner_first = first_known(inner);
                slice_length = inner_first + 1;
                if (inner_first < 0
                        || mismatches(chain, inner, inner_first, inner[inner_first] ^ pattern[chain][0]) != 0) begin
                    $error("chain %0d: u_slice%0d/scan_out[%0d] does not repeat the pattern", chain,
                           chain / SLICE_CHAINS, chain % SLICE_CHAINS);
                    failures++;
                end
            end

            $display("CHAIN %0d length %0d slice %0d inverted %0d compared %0d mismatches %0d", chain, length,
                     slice_length, inverted, SHIFTS - first, wrong);
            if (wrong != 0) begin
                $error("chain %0d: %0d of %0d samples differ from the pattern", chain, wrong, SHIFTS - first);
                failures++;
            end
            if (inverted != length[0]) begin
                $error("chain %0d: %0d stages but the output is %0sinverted", chain, length, inverted ? "" : "not ");
                failures++;
            end
        end
        if (failures == 0) begin
            $display("SCAN SHIFT PASS %0d chains", CHAINS);
        end else begin
            $error("SCAN SHIFT FAIL %0d faults", failures);
        end
    endtask

endmodule
