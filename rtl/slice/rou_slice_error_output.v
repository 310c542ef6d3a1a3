`default_nettype none

// Error events, one a cycle. A timeout error that meets a completion error waits
// in a one-entry buffer, and the timeout engine starts no pop while it is full.
module rou_slice_error_output (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       completion_error,
    input  wire [2:0] completion_cause,
    input  wire [7:0] completion_parent,
    input  wire       timeout_error,
    input  wire [7:0] timeout_parent,
    output wire       buffer_free,
    output wire       buffer_full,
    output reg        err_valid,
    output reg  [2:0] err_cause,
    output reg  [7:0] err_parent
);

    reg       held_valid;
    reg [7:0] held_parent;

    assign buffer_free = ~held_valid;
    assign buffer_full = held_valid;

    always @(posedge clk) begin
        if (!reset_n) begin
            err_valid <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            err_valid <= completion_error | held_valid | timeout_error;
            if (completion_error) begin
                held_valid <= held_valid | timeout_error;
            end else begin
                held_valid <= held_valid & timeout_error;
            end
        end
    end

    always @(posedge clk) begin
        if (completion_error) begin
            err_cause <= completion_cause;
            err_parent <= completion_parent;
        end else begin
            err_cause <= 3'd5;
            err_parent <= held_valid ? held_parent : timeout_parent;
        end
        if (timeout_error & (completion_error | held_valid)) begin
            held_parent <= timeout_parent;
        end
    end

endmodule
