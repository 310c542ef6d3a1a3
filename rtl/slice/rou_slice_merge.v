`default_nettype none

// Merge pipeline. M0 is the intake register: it looks up the parent's state and
// reads the parent's merge word from copy A. M1 picks the newest copy of the word
// (M2, M3, the initial word of a fresh parent, or the SRAM), checks the completion
// and merges it. M2 writes the word back to both copies and the handle to the unit
// results, and M3 holds the row written at the edge that a read may share.
module rou_slice_merge (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        m0_valid,
    input  wire [61:0] m0_data,
    input  wire        m0_allocated,
    input  wire        m0_fresh,
    input  wire [1:0]  m0_count,
    input  wire        m0_timing_out,

    output wire        read_enable,
    output wire [6:0]  read_row,
    input  wire [63:0] read_data,

    output wire        write_enable,
    output wire [6:0]  write_row,
    output wire [63:0] write_data,
    output wire [63:0] write_mask,

    output wire [7:0]  result_parent,
    output wire [1:0]  result_unit,
    output wire [31:0] result_handle,

    output wire        done_event,
    output wire [7:0]  done_parent,

    output reg         error_valid,
    output reg  [2:0]  error_cause,
    output wire [7:0]  error_parent,

    output reg         m1_valid,
    output reg         m3_write,
    output reg  [6:0]  m3_row_index,
    output reg  [63:0] m3_row
);

    // Completion fields. Bit 3 of the status is reserved, so M1 keeps the malformed
    // flag there: the reserved bit set or a unit length of zero.
    wire [7:0]  m0_parent = m0_data[7:0];
    wire        m0_malformed = m0_data[15] | (m0_data[29:16] == 14'd0);

    // M1 registers
    reg  [7:0]  m1_parent;
    reg         m1_upper;
    reg  [1:0]  m1_unit;
    reg  [1:0]  m1_count;
    reg  [3:0]  m1_status;
    reg  [13:0] m1_length;
    reg  [31:0] m1_handle;
    reg         m1_allocated;
    reg         m1_fresh;
    reg  [1:0]  m1_parent_count;
    reg         m1_timing_out;
    reg         m1_parent_hit2;
    reg         m1_row_hit2;
    reg         m1_parent_hit3;
    reg         m1_row_hit3;

    // M2 registers
    reg         m2_write;
    reg         m2_done;
    reg  [7:0]  m2_parent;
    reg  [1:0]  m2_unit;
    reg  [31:0] m2_handle;
    reg  [63:0] m2_row;

    // M0: state lookup, copy A read, bypass matches
    assign read_enable = m0_valid;
    assign read_row = m0_parent[7:1];

    always @(posedge clk) begin
        if (!reset_n) begin
            m1_valid <= 1'b0;
        end else begin
            m1_valid <= m0_valid;
        end
    end

    // The entry now in M1 reaches M2 when this one reaches M1, so its match is
    // qualified there by its own write enable. The entry now in M2 has already
    // decided, and M3 will hold it.
    always @(posedge clk) begin
        m1_parent <= m0_parent;
        m1_upper <= m0_parent[0];
        m1_unit <= m0_data[9:8];
        m1_count <= m0_data[11:10];
        m1_status <= {m0_malformed, m0_data[14:12]};
        m1_length <= m0_data[29:16];
        m1_handle <= m0_data[61:30];
        m1_allocated <= m0_allocated;
        m1_fresh <= m0_fresh;
        m1_parent_count <= m0_count;
        m1_timing_out <= m0_timing_out;
        m1_parent_hit2 <= m0_parent == m1_parent;
        m1_row_hit2 <= m0_parent[7:1] == m1_parent[7:1];
        m1_parent_hit3 <= m2_write & (m0_parent == m2_parent);
        m1_row_hit3 <= m2_write & (m0_parent[7:1] == m2_parent[7:1]);
    end

    // M1: source of the merge word. Whether the entry in M2 writes is known only at
    // the start of this cycle, so its word is merged on its own and chosen last. The
    // other selects come from M0, which keeps every adder input a register or the SRAM.
    wire        from_m2 = m1_row_hit2 & m2_write;
    wire        m2_initial = m1_fresh & ~m1_parent_hit2 & ~m1_parent_hit3;
    wire        m3_initial = m1_fresh & ~m1_parent_hit3;
    wire        use_sram = ~m3_initial & ~m1_row_hit3;

    wire [2:0]  initial_remaining = {1'b0, m1_parent_count} + 3'd1;
    wire [31:0] initial_word = {19'd0, 4'd0, 4'd0, m1_parent_count, initial_remaining};

    wire [31:0] m2_half = m1_upper ? m2_row[63:32] : m2_row[31:0];
    wire [31:0] m2_other = m1_upper ? m2_row[31:0] : m2_row[63:32];
    wire [31:0] m3_half = m1_upper ? m3_row[63:32] : m3_row[31:0];
    wire [31:0] m3_other = m1_upper ? m3_row[31:0] : m3_row[63:32];
    wire [31:0] m2_word = m2_initial ? initial_word : m2_half;
    wire [31:0] m3_word = m3_initial ? initial_word : m3_half;

    wire [31:0] sram_half = m1_upper ? read_data[63:32] : read_data[31:0];
    wire [31:0] sram_other = m1_upper ? read_data[31:0] : read_data[63:32];

    // Merge one unit into a word: {repeated, last unit, new word}
    function [33:0] merge_unit;
        input [31:0] word;
        input [1:0]  unit;
        input [3:0]  status;
        input [13:0] length;
        reg   [3:0]  unit_bit;
        begin
            unit_bit = 4'b0001 << unit;
            merge_unit[33] = |(word[8:5] & unit_bit);
            merge_unit[32] = word[2:0] == 3'd1;
            merge_unit[31:29] = 3'd0;
            merge_unit[28:13] = word[28:13] + {2'b00, length};
            merge_unit[12:9] = word[12:9] | status;
            merge_unit[8:5] = word[8:5] | unit_bit;
            merge_unit[4:3] = word[4:3];
            merge_unit[2:0] = word[2:0] - 3'd1;
        end
    endfunction

    // Sources merged in parallel, so that only the SRAM one follows the read
    wire [33:0] m2_merged = merge_unit(m2_word, m1_unit, m1_status, m1_length);
    wire [33:0] m3_merged = merge_unit(m3_word, m1_unit, m1_status, m1_length);
    wire [33:0] sram_merged = merge_unit(sram_half, m1_unit, m1_status, m1_length);
    wire [33:0] older_merged = use_sram ? sram_merged : m3_merged;
    wire [33:0] merged = from_m2 ? m2_merged : older_merged;
    wire [31:0] older_other = m1_row_hit3 ? m3_other : sram_other;
    wire [31:0] other_half = from_m2 ? m2_other : older_other;

    // M1: checks, lowest cause first. A malformed unit (cause 6) ranks below a repeated unit
    wire        cause_free = ~m1_allocated | m1_timing_out;
    wire        cause_count = m1_count != m1_parent_count;
    wire        cause_range = m1_unit > m1_parent_count;
    wire        cause_malformed = m1_status[3];
    wire        early_error = cause_free | cause_count | cause_range;
    wire [2:0]  early_cause = cause_free ? 3'd1 : cause_count ? 3'd2 : 3'd3;
    wire        late_error = merged[33] | cause_malformed;
    wire [2:0]  late_cause = merged[33] ? 3'd4 : 3'd6;
    wire        accepted = m1_valid & ~early_error & ~late_error;

    always @(posedge clk) begin
        if (!reset_n) begin
            m2_write <= 1'b0;
            m2_done <= 1'b0;
            error_valid <= 1'b0;
        end else begin
            m2_write <= accepted;
            m2_done <= accepted & merged[32];
            error_valid <= m1_valid & (early_error | late_error);
        end
    end

    always @(posedge clk) begin
        m2_parent <= m1_parent;
        m2_unit <= m1_unit;
        m2_handle <= m1_handle;
        m2_row <= m1_upper ? {merged[31:0], other_half} : {other_half, merged[31:0]};
        error_cause <= early_error ? early_cause : late_cause;
    end

    // M2: write back both copies and the handle
    assign write_enable = m2_write;
    assign write_row = m2_parent[7:1];
    assign write_data = m2_row;
    assign write_mask = m2_parent[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    assign result_parent = m2_parent;
    assign result_unit = m2_unit;
    assign result_handle = m2_handle;

    assign done_event = m2_done;
    assign done_parent = m2_parent;
    assign error_parent = m2_parent;

    // M3: row written at this edge
    always @(posedge clk) begin
        if (!reset_n) begin
            m3_write <= 1'b0;
        end else begin
            m3_write <= m2_write;
        end
    end

    always @(posedge clk) begin
        m3_row_index <= m2_parent[7:1];
        m3_row <= m2_row;
    end

endmodule
