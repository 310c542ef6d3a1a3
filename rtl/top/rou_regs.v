// Core-domain registers and event counters behind the register port.
// Events are registered on arrival and counted one cycle later, and error events are
// counted by cause with up to four in a cycle. LAST_ERROR takes the lowest slice of a cycle,
// unless ERROR_HOLD keeps the first error since its valid bit was cleared.
`default_nettype none

module rou_regs #(
    parameter FLOWS_PER_SLICE = 64
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        access_write,
    input  wire [15:0] access_address,
    input  wire [31:0] access_write_data,
    output reg  [31:0] access_read_data,
    output wire        ctrl_enable,
    output wire [31:0] head_timeout,
    output wire        timeout_written,
    input  wire        dispatch_accept,
    input  wire [7:0]  cmp_accept,
    input  wire        release_accept,
    input  wire [3:0]  err_valid,
    input  wire [11:0] err_cause,
    input  wire [31:0] err_parent,
    input  wire [35:0] parents_in_use,
    input  wire [3:0]  slice_has_free
);

    // Addresses
    localparam [15:0] ADDRESS_CTRL = 16'h0000;
    localparam [15:0] ADDRESS_HEAD_TIMEOUT = 16'h0004;
    localparam [15:0] ADDRESS_STATUS = 16'h0008;
    localparam [15:0] ADDRESS_CONFIG = 16'h000C;
    localparam [15:0] ADDRESS_ERROR_BASE = 16'h0010;
    localparam [15:0] ADDRESS_LAST_ERROR = 16'h0024;
    localparam [15:0] ADDRESS_ERROR_STATUS = 16'h0028;
    localparam [15:0] ADDRESS_PARENTS_BASE = 16'h0030;
    localparam [15:0] ADDRESS_DISPATCH_COUNT = 16'h0040;
    localparam [15:0] ADDRESS_COMPLETION_BASE = 16'h0044;
    localparam [15:0] ADDRESS_RELEASE_COUNT = 16'h0064;

    // Branch gate of the registers and counters
    wire gated_clk;
    wire clock_enable;

    rou_clock_gate u_branch_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Writable registers
    reg        enable;
    reg        error_hold;
    reg [31:0] timeout_period;
    wire       write_ctrl;
    wire       write_timeout;
    wire       clear_last;

    assign write_ctrl = access_write & (access_address == ADDRESS_CTRL);
    assign write_timeout = access_write & (access_address == ADDRESS_HEAD_TIMEOUT);
    assign clear_last = access_write & (access_address == ADDRESS_LAST_ERROR) & access_write_data[31];

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
            error_hold <= 1'b0;
            timeout_period <= 32'd0;
        end else begin
            if (write_ctrl) begin
                enable <= access_write_data[0];
                error_hold <= access_write_data[1];
            end
            if (write_timeout) begin
                timeout_period <= access_write_data;
            end
        end
    end

    assign ctrl_enable = enable;
    assign head_timeout = timeout_period;
    assign timeout_written = write_timeout;

    // Event inputs
    reg        dispatch_event;
    reg [7:0]  completion_event;
    reg        release_event;
    reg [3:0]  error_valid;
    reg [11:0] error_cause;
    reg [31:0] error_parent;
    reg [35:0] parents_held;
    reg [3:0]  slice_free;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            dispatch_event <= 1'b0;
            release_event <= 1'b0;
            error_valid <= 4'd0;
            parents_held <= 36'd0;
            slice_free <= 4'd0;
        end else begin
            dispatch_event <= dispatch_accept;
            release_event <= release_accept;
            error_valid <= err_valid;
            parents_held <= parents_in_use;
            slice_free <= slice_has_free;
        end
    end

    // Completions come straight from the ports, so they are taken on the ungated clock and counted
    // from this register
    always @(posedge clk) begin
        if (!rst_n) begin
            completion_event <= 8'd0;
        end else begin
            completion_event <= cmp_accept;
        end
    end

    always @(posedge gated_clk) begin
        error_cause <= err_cause;
        error_parent <= err_parent;
    end

    // Event counters
    reg [31:0] dispatch_count;
    reg [31:0] release_count;
    reg [31:0] completion_count [0:7];

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            dispatch_count <= 32'd0;
            release_count <= 32'd0;
        end else begin
            dispatch_count <= dispatch_count + {31'd0, dispatch_event};
            release_count <= release_count + {31'd0, release_event};
        end
    end

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_completion
            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    completion_count[port] <= 32'd0;
                end else begin
                    completion_count[port] <= completion_count[port] + {31'd0, completion_event[port]};
                end
            end
        end
    endgenerate

    // Error counts by cause, each summed over the four slices
    reg [2:0]  cause_events [1:6];
    reg [31:0] error_count [1:6];

    genvar cause;
    generate
        for (cause = 1; cause <= 6; cause = cause + 1) begin : g_cause
            reg [2:0] events;
            integer   slice;

            always @(*) begin
                events = 3'd0;
                for (slice = 0; slice < 4; slice = slice + 1) begin
                    events = events + {2'd0, error_valid[slice] & (error_cause[3*slice +: 3] == cause)};
                end
            end

            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    cause_events[cause] <= 3'd0;
                    error_count[cause] <= 32'd0;
                end else begin
                    cause_events[cause] <= events;
                    error_count[cause] <= error_count[cause] + {29'd0, cause_events[cause]};
                end
            end
        end
    endgenerate

    // Last error, lowest slice first. The valid bit reads as an error taken since reset and not
    // cleared since, so a clear changes only last_cleared. A clear in the cycle of an error loses
    // to the error.
    reg        last_valid;
    reg        last_cleared;
    reg [2:0]  last_cause;
    reg [9:0]  last_tag;
    reg [1:0]  first_slice;
    wire       any_error;
    wire       valid_bit;
    wire       held;
    wire       load_last;

    assign any_error = |error_valid;
    assign valid_bit = last_valid & ~last_cleared;
    assign held = error_hold & valid_bit & ~clear_last;
    assign load_last = any_error & ~held;

    always @(*) begin
        casez (error_valid)
            4'b???1: first_slice = 2'd0;
            4'b??10: first_slice = 2'd1;
            4'b?100: first_slice = 2'd2;
            default: first_slice = 2'd3;
        endcase
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            last_valid <= 1'b0;
            last_cause <= 3'd0;
            last_tag <= 10'd0;
        end else if (load_last) begin
            last_valid <= 1'b1;
            last_cause <= error_cause[3*first_slice +: 3];
            last_tag <= {first_slice, error_parent[8*first_slice +: 8]};
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            last_cleared <= 1'b0;
        end else if (load_last) begin
            last_cleared <= 1'b0;
        end else if (clear_last) begin
            last_cleared <= 1'b1;
        end
    end

    // Clock enable: a write, an event arriving or being counted, or a copied status that differs.
    // The error cause and parent copies follow their slices only while an error is reported, which
    // is the only time they are read.
    wire counting = dispatch_event | (|completion_event) | release_event | (|error_valid) |
                    (|cause_events[1]) | (|cause_events[2]) | (|cause_events[3]) | (|cause_events[4]) |
                    (|cause_events[5]) | (|cause_events[6]);
    wire arriving = dispatch_accept | release_accept | (|err_valid);
    wire status_moved = (parents_held != parents_in_use) | (slice_free != slice_has_free);

    assign clock_enable = ~rst_n | test_mode | access_write | arriving | counting | status_moved;

    // Read data, zero for an unmapped address
    localparam [7:0] FLOWS = FLOWS_PER_SLICE;

    always @(*) begin
        access_read_data = 32'd0;
        case (access_address)
            ADDRESS_CTRL: access_read_data = {30'd0, error_hold, enable};
            ADDRESS_HEAD_TIMEOUT: access_read_data = timeout_period;
            ADDRESS_STATUS: access_read_data = {27'd0, slice_free, 1'b1};
            ADDRESS_CONFIG: access_read_data = {12'd0, 4'd4, 8'd0, FLOWS};
            ADDRESS_ERROR_BASE: access_read_data = error_count[1];
            ADDRESS_ERROR_BASE + 16'h0004: access_read_data = error_count[2];
            ADDRESS_ERROR_BASE + 16'h0008: access_read_data = error_count[3];
            ADDRESS_ERROR_BASE + 16'h000C: access_read_data = error_count[4];
            ADDRESS_ERROR_BASE + 16'h0010: access_read_data = error_count[5];
            ADDRESS_LAST_ERROR: access_read_data = {valid_bit, 16'd0, last_cause, 2'd0, last_tag};
            ADDRESS_ERROR_STATUS: access_read_data = error_count[6];
            ADDRESS_PARENTS_BASE: access_read_data = {23'd0, parents_held[8:0]};
            ADDRESS_PARENTS_BASE + 16'h0004: access_read_data = {23'd0, parents_held[17:9]};
            ADDRESS_PARENTS_BASE + 16'h0008: access_read_data = {23'd0, parents_held[26:18]};
            ADDRESS_PARENTS_BASE + 16'h000C: access_read_data = {23'd0, parents_held[35:27]};
            ADDRESS_DISPATCH_COUNT: access_read_data = dispatch_count;
            ADDRESS_COMPLETION_BASE: access_read_data = completion_count[0];
            ADDRESS_COMPLETION_BASE + 16'h0004: access_read_data = completion_count[1];
            ADDRESS_COMPLETION_BASE + 16'h0008: access_read_data = completion_count[2];
            ADDRESS_COMPLETION_BASE + 16'h000C: access_read_data = completion_count[3];
            ADDRESS_COMPLETION_BASE + 16'h0010: access_read_data = completion_count[4];
            ADDRESS_COMPLETION_BASE + 16'h0014: access_read_data = completion_count[5];
            ADDRESS_COMPLETION_BASE + 16'h0018: access_read_data = completion_count[6];
            ADDRESS_COMPLETION_BASE + 16'h001C: access_read_data = completion_count[7];
            ADDRESS_RELEASE_COUNT: access_read_data = release_count;
            default: access_read_data = 32'd0;
        endcase
    end

endmodule

`default_nettype wire
