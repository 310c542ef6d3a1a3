// Slice rules seen at the slice ports and at its root clock gate, bound into every slice

// Root clock gate edges, by the path of the slice that owns the gate
package rou_gate_record;
  int unsigned root_edges [string];
  int unsigned gate_cells = 0;
endpackage

// Counts the rising edges of a gate cell that is a slice's root gate
module rou_gate_edge_counter (
  input logic gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  import rou_gate_record::*;

  string slice_path;

  // Path of the slice above a root gate (u_clock_gate), or empty for a gate that synthesis added
  function automatic string root_gate_owner(string path);
    for (int index = 1; index + 13 <= path.len(); index++) begin
      if (path.substr(index, index + 12) == ".u_clock_gate") begin
        return path.substr(0, index - 1);
      end
      if (path.substr(index, index + 13) == ".\\u_clock_gate") begin
        return path.substr(0, index - 1);
      end
    end
    return "";
  endfunction

  initial begin
    gate_cells++;
    slice_path = root_gate_owner($sformatf("%m"));
    if (slice_path != "") begin
      root_edges[slice_path] = 0;
    end
  end

  always @(posedge gated_clk) begin
    if (slice_path != "") begin
      root_edges[slice_path]++;
    end
  end

endmodule

// Create queue, flow order, head timeout and root clock gate of one slice, judged from its ports
module rou_slice_assertions #(
  parameter int FLOW_BITS = 7
) (
  input logic                 core_clk,
  input logic                 core_rst_n,
  input logic                 cin_valid,
  input logic                 cin_credit,
  input logic                 new_valid,
  input logic                 new_credit,
  input logic [7:0]           new_parent,
  input logic [FLOW_BITS-1:0] new_flow,
  input logic                 srel_valid,
  input logic                 srel_credit,
  input logic [7:0]           srel_parent,
  input logic [21:0]          srel_info,
  input logic                 err_valid,
  input logic [2:0]           err_cause,
  input logic [7:0]           err_parent,
  input logic                 tmo_tick,
  input logic                 scan_en,
  input logic                 test_mode
);

  timeunit 1ns;
  timeprecision 1ps;

  import rou_gate_record::*;

  localparam int FLOWS = 1 << FLOW_BITS;
  localparam int CAUSE_TIMEOUT = 5;
  localparam int CAUSE_RESERVED = 6;

  // Edges with no transfer or credit at the ports and every created parent released, after
  // which the root gate must stay closed. The longest work left inside is M2 and M3 of the last
  // completion, two cycles behind its cin_credit, so 8 leaves a margin.
  localparam int QUIET_EDGES = 8;

  // A tick at age 3 times a head out, so it has been head for four ticks
  localparam int TIMEOUT_TICKS = 4;

  // Edges are counted from the start, and a cycle takes the number of the edge that begins it
  longint edge_number = 0;
  bit     judged = 0;

  // Creates in the create queue, as the cycle each entered it, with their parent and flow
  longint      create_entry [$];
  logic [7:0]  create_parent [$];
  int          create_flow [$];
  longint      last_append = -1;

  // Parents of each flow in release order, and the tick count when each became head
  logic [7:0]  flow_parents [FLOWS][$];
  int unsigned ticks_seen = 0;
  int unsigned ticks_before_last = 0;
  int unsigned head_ticks_from [256];
  int unsigned ticks_as_head [256];
  int          parent_flow [256];

  // Releases flagged as timed out whose timeout error has not been seen yet, with the ticks each
  // spent at the head. Completion errors can hold the error back until the parent has a new holder.
  bit          timeout_flagged [256];
  int unsigned flagged_ticks [256];
  int          flagged_waiting = 0;

  // Quiet slice
  int          parents_held = 0;
  int          quiet_edges = 0;
  bit          quiet_at_edge = 0;
  int unsigned gate_edges_last = 0;
  bit          gate_looked_up = 0;
  bit          gate_found = 0;
  string       slice_path;

  // Working values of one edge
  longint      head_since;
  longint      append_cycle;
  int          release_flow;

  initial begin
    slice_path = $sformatf("%m");
    for (int index = slice_path.len() - 1; index > 0; index--) begin
      if (slice_path[index] == ".") begin
        slice_path = slice_path.substr(0, index - 1);
        break;
      end
    end
  end

  function automatic void clear_model();
    create_entry.delete();
    create_parent.delete();
    create_flow.delete();
    last_append = -1;
    for (int flow = 0; flow < FLOWS; flow++) begin
      flow_parents[flow].delete();
    end
    for (int parent = 0; parent < 256; parent++) begin
      parent_flow[parent] = -1;
      timeout_flagged[parent] = 0;
    end
    flagged_waiting = 0;
    parents_held = 0;
  endfunction

  // A parent becomes head in the cycle before this edge's sample, so ticks from that cycle on count
  function automatic void becomes_head(logic [7:0] parent);
    head_ticks_from[parent] = ticks_before_last;
  endfunction

  always @(posedge core_clk) begin
    edge_number++;

    if (core_rst_n !== 1'b1) begin
      judged = 1;
      clear_model();
      quiet_edges = 0;
      quiet_at_edge = 0;
      ticks_before_last = ticks_seen;
    end else if (judged) begin
      // Append of the oldest create: new_credit follows the pop by one cycle
      if (new_credit === 1'b1) begin
        append_cycle = edge_number - 2;
        create_credit_waiting: assert (create_entry.size() > 0)
          else $error("slice %s returned a create credit at edge %0d with no create waiting", slice_path, edge_number);
        if (create_entry.size() > 0) begin
          head_since = create_entry[0] > last_append + 1 ? create_entry[0] : last_append + 1;

          // Appends and pops alternate on the link port, so the oldest create waits at most one cycle
          create_append_alternates: assert (append_cycle - head_since <= 1)
            else $error("slice %s appended parent %0d in cycle %0d, %0d cycles after it reached the head of the create queue",
                        slice_path, create_parent[0], append_cycle, append_cycle - head_since);
          if (flow_parents[create_flow[0]].size() == 0) begin
            becomes_head(create_parent[0]);
          end
          flow_parents[create_flow[0]].push_back(create_parent[0]);
          parent_flow[create_parent[0]] = create_flow[0];
          void'(create_entry.pop_front());
          void'(create_parent.pop_front());
          void'(create_flow.pop_front());
          last_append = append_cycle;
        end
      end

      // The oldest create still waiting, as far as the credits tell
      if (create_entry.size() > 0) begin
        head_since = create_entry[0] > last_append + 1 ? create_entry[0] : last_append + 1;
        create_append_waits: assert (edge_number - 2 - head_since <= 1)
          else $error("slice %s left parent %0d at the head of the create queue from cycle %0d to %0d without an append",
                      slice_path, create_parent[0], head_since, edge_number - 2);
      end

      // Release: the parent leaves its flow and the next one becomes head
      if (srel_valid === 1'b1) begin
        release_flow = parent_flow[srel_parent];
        release_in_flow_order: assert (release_flow >= 0 && flow_parents[release_flow].size() > 0
                                       && flow_parents[release_flow][0] == srel_parent)
          else $error("slice %s released parent %0d at edge %0d, which is not the head of a flow", slice_path, srel_parent,
                      edge_number);
        if (release_flow >= 0 && flow_parents[release_flow].size() > 0 && flow_parents[release_flow][0] == srel_parent) begin
          void'(flow_parents[release_flow].pop_front());
          if (flow_parents[release_flow].size() > 0) begin
            becomes_head(flow_parents[release_flow][0]);
          end
        end
        ticks_as_head[srel_parent] = ticks_seen - head_ticks_from[srel_parent];
        if (srel_info[19] === 1'b1) begin
          timeout_flagged[srel_parent] = 1;
          flagged_ticks[srel_parent] = ticks_as_head[srel_parent];
          flagged_waiting++;
        end
        parent_flow[srel_parent] = -1;
        parents_held--;
      end

      // A timeout names a parent that waited four ticks at the head of its flow
      if (err_valid === 1'b1 && err_cause == 3'(CAUSE_TIMEOUT)) begin
        timeout_after_four_ticks: assert (timeout_flagged[err_parent] && flagged_ticks[err_parent] >= TIMEOUT_TICKS)
          else $error("slice %s timed out parent %0d at edge %0d after %0d ticks at the head of its flow, at least %0d needed",
                      slice_path, err_parent, edge_number, timeout_flagged[err_parent] ? flagged_ticks[err_parent] : 0,
                      TIMEOUT_TICKS);

        // The release itself carries the timeout flag, at this edge or before
        timeout_error_flagged: assert (timeout_flagged[err_parent])
          else $error("slice %s timed out parent %0d at edge %0d, but its release had srel_info[19] clear", slice_path,
                      err_parent, edge_number);
        if (timeout_flagged[err_parent]) begin
          timeout_flagged[err_parent] = 0;
          flagged_waiting--;
        end
      end
      error_cause_known: assert (err_valid !== 1'b1 || (err_cause >= 3'd1 && err_cause <= 3'(CAUSE_RESERVED)))
        else $error("slice %s reported error cause %0d at edge %0d", slice_path, err_cause, edge_number);

      // Create: it enters the create queue in the cycle after the edge that samples it
      if (new_valid === 1'b1) begin
        create_entry.push_back(edge_number + 1);
        create_parent.push_back(new_parent);
        create_flow.push_back(int'(new_flow));
        parents_held++;
      end

      // Ticks, counted after the heads of this edge so that a head starts from the tick before it
      ticks_before_last = ticks_seen;
      if (tmo_tick === 1'b1) begin
        ticks_seen++;
      end

      // Quiet slice
      if (test_mode !== 1'b0 || scan_en !== 1'b0 || cin_valid !== 1'b0 || new_valid !== 1'b0 || srel_credit !== 1'b0
          || cin_credit !== 1'b0 || new_credit !== 1'b0 || srel_valid !== 1'b0 || err_valid !== 1'b0 || parents_held != 0) begin
        quiet_edges = 0;
      end else if (quiet_edges < QUIET_EDGES) begin
        quiet_edges++;
      end
      quiet_at_edge = quiet_edges >= QUIET_EDGES;

      // Every release flagged as timed out has had its timeout error once the slice is quiet
      timeout_flag_with_error: assert (!quiet_at_edge || flagged_waiting == 0)
        else begin
          $error("slice %s is quiet at edge %0d with %0d releases flagged as timed out and no timeout error", slice_path,
                 edge_number, flagged_waiting);
          flagged_waiting = 0;
        end
    end
  end

  // Gate edges are read at the falling edge, after the rising edge that the gate passed or held
  always @(negedge core_clk) begin
    if (!gate_looked_up && judged && quiet_at_edge) begin
      gate_looked_up = 1;
      gate_found = root_edges.exists(slice_path);
      root_gate_present: assert (gate_found || gate_cells == 0)
        else $error("slice %s has no root clock gate cell (u_clock_gate) to check", slice_path);
      if (!gate_found && gate_cells == 0) begin
        $display("note: slice %s: no gate cell in this view, so the quiet-slice clock check does not run", slice_path);
      end
      if (gate_found) begin
        gate_edges_last = root_edges[slice_path];
      end
    end else if (gate_found) begin
      // A quiet slice with nothing held keeps its root gate closed
      quiet_clock_stopped: assert (!quiet_at_edge || root_edges[slice_path] == gate_edges_last)
        else $error("slice %s clock ran at edge %0d after %0d quiet edges with no parent held", slice_path, edge_number,
                    QUIET_EDGES);
      gate_edges_last = root_edges[slice_path];
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R rou_gate_edge_counter u_edge_counter (
  .gated_clk (GCLK)
);

bind rou_slice rou_slice_assertions #(
  .FLOW_BITS ($bits(new_flow))
) u_slice_assertions (
  .core_clk    (core_clk),
  .core_rst_n  (core_rst_n),
  .cin_valid   (cin_valid),
  .cin_credit  (cin_credit),
  .new_valid   (new_valid),
  .new_credit  (new_credit),
  .new_parent  (new_parent),
  .new_flow    (new_flow),
  .srel_valid  (srel_valid),
  .srel_credit (srel_credit),
  .srel_parent (srel_parent),
  .srel_info   (srel_info),
  .err_valid   (err_valid),
  .err_cause   (err_cause),
  .err_parent  (err_parent),
  .tmo_tick    (tmo_tick),
  .scan_en     (scan_en),
  .test_mode   (test_mode)
);
