// Idle cycles of the crossbar's slices and dispatch stalls, counted over the testbench's completion window
//
// A port's head is the oldest word at the port that has not entered its store (head registers and body)
// and cannot enter at this edge: the input register when the store refuses it, else the word at the pins
// while the registered cmpN_ready is low. The monitor only reports and checks nothing.
module rou_crossbar_stats (
  input logic core_clk,
  input logic disp_valid,
  input logic disp_ready,
  input logic rel_valid,
  input logic rel_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  // Port and slice state at each edge
  logic [7:0] input_blocked;
  logic [1:0] input_slice [8];
  logic [7:0] pins_held;
  logic [1:0] pins_slice [8];
  logic [7:0] input_leaving;
  logic [3:0] store_holds [8];
  logic [3:0] slice_sends;
  logic [3:0] slice_credit;
  logic [3:0] dispatch_parent_ok;
  logic [3:0] dispatch_credit_ok;

  genvar port;
  genvar slice;
  generate
    for (port = 0; port < 8; port++) begin : g_port
      assign input_blocked[port] = u_crossbar.g_port[port].u_port.input_valid
                                   & ~u_crossbar.g_port[port].u_port.push_taken;
      assign input_slice[port] = u_crossbar.g_port[port].u_port.input_slice;
      assign input_leaving[port] = u_crossbar.g_port[port].u_port.input_valid
                                   & u_crossbar.g_port[port].u_port.push_taken;
      assign pins_held[port] = u_crossbar.cmp_valid[port] & ~u_crossbar.cmp_ready[port];
      assign pins_slice[port] = u_crossbar.cmp_data[64 * port + 8 +: 2];

      // Slices with a word in this port's heads or body
      for (slice = 0; slice < 4; slice++) begin : g_holds
        logic [3:0] body_match;
        for (genvar entry = 0; entry < 4; entry++) begin : g_entry
          assign body_match[entry] = u_crossbar.g_port[port].u_port.u_voq.body_valid[entry]
                                     & (u_crossbar.g_port[port].u_port.u_voq.body_slice[entry] == slice);
        end
        assign store_holds[port][slice] = u_crossbar.g_port[port].u_port.u_voq.head_full[slice] | (|body_match);
      end
    end

    for (slice = 0; slice < 4; slice++) begin : g_slice
      assign slice_sends[slice] = |u_crossbar.slice_queue_pop[8 * slice +: 8];
      assign slice_credit[slice] = u_crossbar.g_slice[slice].u_feed.credit_left;
      assign dispatch_parent_ok[slice] = u_dispatch.credits[slice].parent_ok;
      assign dispatch_credit_ok[slice] = u_dispatch.credits[slice].credit_ok;
    end
  endgenerate

  // Counters, cleared when a window opens
  longint window_cycles;
  longint sends [4];
  longint idle_at_head [4];
  longint idle_at_input [4];
  longint idle_at_pins [4];
  longint idle_behind_head [4];
  longint idle_in_store [4];
  longint idle_no_credit [4];
  longint idle_none [4];
  longint port_blocked [8];
  longint port_ready_lag [8];
  longint dispatch_taken;
  longint dispatch_held;
  longint dispatch_short_parents [4];
  longint dispatch_short_credits [4];
  longint releases;
  logic   measuring;

  initial measuring = 1'b0;

  always @(posedge core_clk) begin
    logic at_input;
    logic at_pins;
    logic behind;
    logic in_store;

    if (rou_tb.measure_completions && !measuring) begin
      window_cycles = 0;
      dispatch_taken = 0;
      dispatch_held = 0;
      releases = 0;
      for (int s = 0; s < 4; s++) begin
        sends[s] = 0;
        idle_at_head[s] = 0;
        idle_at_input[s] = 0;
        idle_at_pins[s] = 0;
        idle_behind_head[s] = 0;
        idle_in_store[s] = 0;
        idle_no_credit[s] = 0;
        idle_none[s] = 0;
        dispatch_short_parents[s] = 0;
        dispatch_short_credits[s] = 0;
      end
      for (int p = 0; p < 8; p++) begin
        port_blocked[p] = 0;
        port_ready_lag[p] = 0;
      end
    end

    if (rou_tb.measure_completions) begin
      window_cycles++;

      // Idle slices, by where their next completion is
      for (int s = 0; s < 4; s++) begin
        if (slice_sends[s]) begin
          sends[s]++;
          continue;
        end
        at_input = 1'b0;
        at_pins = 1'b0;
        behind = 1'b0;
        in_store = 1'b0;
        for (int p = 0; p < 8; p++) begin
          if (input_blocked[p]) begin
            at_input |= (input_slice[p] == 2'(s));
            behind |= pins_held[p] & (pins_slice[p] == 2'(s));
          end else begin
            at_pins |= pins_held[p] & (pins_slice[p] == 2'(s));
          end
          in_store |= store_holds[p][s] | (input_leaving[p] & (input_slice[p] == 2'(s)));
        end
        if (at_input || at_pins) begin
          idle_at_head[s]++;
          idle_at_input[s] += at_input;
          idle_at_pins[s] += at_pins & ~at_input;
        end else if (behind) begin
          idle_behind_head[s]++;
        end else if (!slice_credit[s]) begin
          idle_no_credit[s]++;
        end else if (in_store) begin
          idle_in_store[s]++;
        end else begin
          idle_none[s]++;
        end
      end

      // Ports refusing a word
      for (int p = 0; p < 8; p++) begin
        port_blocked[p] += input_blocked[p];
        port_ready_lag[p] += pins_held[p] & ~input_blocked[p];
      end

      // Dispatch and release
      if (disp_valid && disp_ready) begin
        dispatch_taken++;
      end
      if (disp_valid && !disp_ready) begin
        dispatch_held++;
      end
      for (int s = 0; s < 4; s++) begin
        dispatch_short_parents[s] += !dispatch_parent_ok[s];
        dispatch_short_credits[s] += !dispatch_credit_ok[s];
      end
      if (rel_valid && rel_ready) begin
        releases++;
      end
    end

    if (!rou_tb.measure_completions && measuring) begin
      $display("FIGURE xbar_window_cycles %0d", window_cycles);
      for (int s = 0; s < 4; s++) begin
        $display("FIGURE xbar_sends_slice%0d %0d", s, sends[s]);
        $display("FIGURE xbar_idle_at_head_slice%0d %0d", s, idle_at_head[s]);
        $display("FIGURE xbar_idle_no_head_slice%0d %0d", s,
                 idle_behind_head[s] + idle_no_credit[s] + idle_in_store[s] + idle_none[s]);
        $display("  slice %0d idle at a head: %0d in an input register, %0d at the pins with ready low", s,
                 idle_at_input[s], idle_at_pins[s]);
        $display("  slice %0d idle, none at a head: %0d behind a blocked head, %0d without credit, %0d on the way in the store, %0d at no port",
                 s, idle_behind_head[s], idle_no_credit[s], idle_in_store[s], idle_none[s]);
      end
      for (int p = 0; p < 8; p++) begin
        $display("  port %0d: input register refused in %0d cycles, pins held by ready alone in %0d", p,
                 port_blocked[p], port_ready_lag[p]);
      end
      $display("FIGURE xbar_dispatch_taken %0d", dispatch_taken);
      $display("FIGURE xbar_dispatch_held %0d", dispatch_held);
      for (int s = 0; s < 4; s++) begin
        $display("  slice %0d holds dispatch back: parents short in %0d cycles, create credits short in %0d", s,
                 dispatch_short_parents[s], dispatch_short_credits[s]);
      end
      $display("FIGURE xbar_releases %0d", releases);
    end

    measuring <= rou_tb.measure_completions;
  end

endmodule

bind rou_top rou_crossbar_stats u_crossbar_stats (
  .core_clk   (core_clk),
  .disp_valid (disp_valid),
  .disp_ready (disp_ready),
  .rel_valid  (rel_valid),
  .rel_ready  (rel_ready)
);
