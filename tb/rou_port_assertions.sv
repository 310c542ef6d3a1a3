// Handshake rules of the rou_top ports
module rou_port_assertions (
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       judged,
    input  logic       disp_valid,
    input  logic       disp_ready,
    input  logic       disp_tag_valid,
    input  logic [7:0] cmp_ready,
    input  logic       rel_valid,
    input  logic       rel_ready,
    input  logic [255:0] rel_data,
    input  logic [21:0]  rel_info,
    input  logic       cfg_clk,
    input  logic       cfg_rst_n,
    input  logic       test_mode,
    input  logic       cfg_judged,
    input  logic       cfg_req,
    input  logic       cfg_ack,
    output int         failures
);

  timeunit 1ns;
  timeprecision 1ps;

  initial failures = 0;

  // Release held with stable data until taken
  property release_held;
    @(posedge core_clk) disable iff (!judged || !core_rst_n)
      (rel_valid && !rel_ready) |=> (rel_valid && $stable(rel_data) && $stable(rel_info));
  endproperty

  release_held_check: assert property (release_held)
    else begin
      failures++;
      $display("ASSERTION release_held: rel_valid dropped or rel_data changed before rel_ready at %0t", $realtime);
    end

  // Tag valid exactly at the third edge after each accepted dispatch, and only then
  property tag_after_accept;
    @(posedge core_clk) disable iff (!judged || !core_rst_n)
      $past(disp_valid && disp_ready, 3) |-> disp_tag_valid;
  endproperty

  tag_after_accept_check: assert property (tag_after_accept)
    else begin
      failures++;
      $display("ASSERTION tag_after_accept: no disp_tag_valid three edges after an accepted dispatch at %0t", $realtime);
    end

  property tag_only_after_accept;
    @(posedge core_clk) disable iff (!judged || !core_rst_n)
      disp_tag_valid |-> $past(disp_valid && disp_ready, 3);
  endproperty

  tag_only_after_accept_check: assert property (tag_only_after_accept)
    else begin
      failures++;
      $display("ASSERTION tag_only_after_accept: disp_tag_valid with no dispatch accepted three edges before at %0t", $realtime);
    end

  // No transfer taken while the core reset pin is low
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      no_accept_in_reset: assert (disp_ready === 1'b0 && cmp_ready === 8'h00)
        else begin
          failures++;
          $display("ASSERTION no_accept_in_reset: ready high during core reset at %0t", $realtime);
        end
    end
  end

  // Register handshake crossing time, in edges of the register port's own clock
  logic port_clock;
  int request_edges;

  assign port_clock = test_mode ? core_clk : cfg_clk;

  initial request_edges = 0;

  always @(posedge port_clock) begin
    request_edges = (cfg_req === 1'b1) ? request_edges + 1 : 0;
  end

  // The edge that first samples the request counts as 1, so two edges after it gives 3
  always @(posedge cfg_ack) begin
    if (cfg_judged && cfg_rst_n === 1'b1 && core_rst_n === 1'b1) begin
      ack_after_request: assert (request_edges >= 3)
        else begin
          failures++;
          $display("ASSERTION ack_after_request: cfg_ack rose %0d edges after cfg_req was first sampled high at %0t",
                   request_edges - 1, $realtime);
        end
    end
  end

endmodule
