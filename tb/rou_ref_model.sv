// Reference model of the reorder unit as seen at the ports of rou_top
package rou_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLICES = 4;
  localparam int PORTS = 8;
  localparam int PARENTS_PER_SLICE = 256;
  localparam int TAG_DELAY = 3;
  localparam int MAX_FLOWS = 512;

  localparam int CAUSE_FREE = 1;
  localparam int CAUSE_COUNT = 2;
  localparam int CAUSE_RANGE = 3;
  localparam int CAUSE_REPEAT = 4;
  localparam int CAUSE_TIMEOUT = 5;

  // Cycles from the pop of a timed-out head to its release at the port, with no stall
  localparam int TIMEOUT_SLACK = 80;

  class rou_parent;
    int serial;
    int order_flow;
    int slice;
    int count;
    bit [13:0] flow_id;
    bit [127:0] descriptor;
    longint accept_cycle;
    int tag;
    bit [3:0] arrived;
    bit [3:0] maybe;
    bit [31:0] handle [4];
    bit [3:0] unit_status [4];
    int unit_length [4];
    longint done_cycle;
    longint head_low;
    longint head_high;
    bit head_known;
    bit released;
    bit timed_out;
    longint release_cycle;

    function new(int serial_number);
      serial = serial_number;
      tag = -1;
      arrived = 0;
      maybe = 0;
      done_cycle = -1;
      head_known = 0;
      released = 0;
      timed_out = 0;
      release_cycle = -1;
      for (int unit = 0; unit < 4; unit++) begin
        handle[unit] = 0;
        unit_status[unit] = 0;
        unit_length[unit] = 0;
      end
    endfunction

    function bit [3:0] full_mask();
      return 4'((1 << count) - 1);
    endfunction

    function bit complete();
      return arrived == full_mask();
    endfunction
  endclass

  class rou_ref_model;
    int flows_per_slice;
    int order_bits;
    int mismatches;
    int printed;
    int printed_kind [string];
    string context_name;

    rou_parent parents [int];
    int tag_owner [int];
    int flow_list [MAX_FLOWS][$];
    int tag_wait_serial [$];
    longint tag_wait_due [$];

    // Expected register-visible state
    longint dispatch_count;
    longint release_count;
    longint completion_count [PORTS];
    int error_low [6];
    int error_high [6];
    int error_total;
    int last_error_tag;
    int last_error_cause;
    bit last_error_known;
    bit last_error_any;
    longint last_error_cycle;
    int last_error_port;
    int unreleased [SLICES];
    int dispatched_last_edge [SLICES];
    longint last_accept_cycle;

    // Head timeout as written, kept conservative over its changes
    bit timeout_on;
    int timeout_period;
    int timeout_period_max;
    longint last_stall_cycle;

    function new(int flows);
      flows_per_slice = flows;
      order_bits = $clog2(flows) + 2;
      mismatches = 0;
      printed = 0;
      context_name = "";
      reset_state();
    endfunction

    // Every mismatch counts, and each kind of message is printed a few times
    function void note(string text);
      string kind;
      mismatches++;
      kind = "";
      for (int index = 0; index < text.len(); index++) begin
        if (text[index] < "0" || text[index] > "9") begin
          kind = {kind, string'(text[index])};
        end
      end
      if (!printed_kind.exists(kind)) begin
        printed_kind[kind] = 0;
      end
      printed_kind[kind]++;
      if (printed_kind[kind] <= 4 && printed < 200) begin
        $display("MISMATCH [%s] %s", context_name, text);
        printed++;
      end
    endfunction

    // Core reset: the block forgets every parent and clears its counters
    function void reset_state();
      parents.delete();
      tag_owner.delete();
      for (int flow = 0; flow < MAX_FLOWS; flow++) begin
        flow_list[flow].delete();
      end
      tag_wait_serial.delete();
      tag_wait_due.delete();
      dispatch_count = 0;
      release_count = 0;
      for (int port = 0; port < PORTS; port++) begin
        completion_count[port] = 0;
      end
      for (int cause = 0; cause < 6; cause++) begin
        error_low[cause] = 0;
        error_high[cause] = 0;
      end
      error_total = 0;
      last_error_tag = 0;
      last_error_cause = 0;
      last_error_known = 1;
      last_error_any = 0;
      last_error_cycle = -1000;
      last_error_port = -1;
      for (int slice = 0; slice < SLICES; slice++) begin
        unreleased[slice] = 0;
        dispatched_last_edge[slice] = 0;
      end
      last_accept_cycle = -1;
      timeout_on = 0;
      timeout_period = 0;
      timeout_period_max = 0;
      last_stall_cycle = -1;
    endfunction

    // Flow fold by XOR of the identifier's chunks of the ordering-flow width
    function int fold(bit [13:0] flow_id);
      int result;
      int mask;
      result = 0;
      mask = (1 << order_bits) - 1;
      for (int position = 0; position < 14; position += order_bits) begin
        result = result ^ ((int'(flow_id) >> position) & mask);
      end
      return result;
    endfunction

    function bit [13:0] flow_id_for(int order_flow, bit [13:0] noise);
      int folded;
      folded = fold(noise);
      return noise ^ 14'(folded ^ order_flow);
    endfunction

    function int order_flows();
      return SLICES * flows_per_slice;
    endfunction

    function void set_timeout(int period);
      if (period != 0) begin
        if (!timeout_on || period < timeout_period) begin
          timeout_period = period;
        end
        timeout_on = 1;
        if (period > timeout_period_max) begin
          timeout_period_max = period;
        end
      end
    endfunction

    function void start_edge();
      for (int slice = 0; slice < SLICES; slice++) begin
        dispatched_last_edge[slice] = 0;
      end
    endfunction

    // Dispatch accepted at edge cycle
    function void dispatch(bit [143:0] word, longint cycle);
      rou_parent parent;
      int serial;
      serial = int'(word[31:0]);
      if (parents.exists(serial)) begin
        note($sformatf("descriptor serial %0d dispatched twice", serial));
        return;
      end
      parent = new(serial);
      parent.descriptor = word[127:0];
      parent.flow_id = word[141:128];
      parent.count = int'(word[143:142]) + 1;
      parent.order_flow = fold(parent.flow_id);
      parent.slice = parent.order_flow & 3;
      parent.accept_cycle = cycle;
      parent.head_low = cycle;
      parent.head_high = cycle;
      parent.head_known = flow_list[parent.order_flow].size() == 0;
      parents[serial] = parent;
      flow_list[parent.order_flow].push_back(serial);
      tag_wait_serial.push_back(serial);
      tag_wait_due.push_back(cycle + TAG_DELAY);
      unreleased[parent.slice]++;
      dispatched_last_edge[parent.slice]++;
      dispatch_count++;
      last_accept_cycle = cycle;
    endfunction

    // Timeout is possible for a parent once three tick periods have passed since it could first be head
    function bit timeout_possible(rou_parent parent, longint cycle);
      return timeout_on && (cycle >= parent.head_low + 3 * longint'(timeout_period));
    endfunction

    // A parent the block may already have freed: it and every parent ahead of it can have been popped
    function bit freeable(rou_parent parent, longint cycle);
      int flow;
      rou_parent ahead;
      flow = parent.order_flow;
      for (int index = 0; index < flow_list[flow].size(); index++) begin
        ahead = parents[flow_list[flow][index]];
        if (!ahead.complete() && !timeout_possible(ahead, cycle)) begin
          return 0;
        end
        if (ahead.serial == parent.serial) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Tag output sampled at edge cycle
    function int tag_step(bit tag_valid, bit [9:0] tag, longint cycle);
      int serial;
      rou_parent parent;
      rou_parent owner;
      while (tag_wait_due.size() > 0 && tag_wait_due[0] < cycle) begin
        note($sformatf("no tag for dispatch %0d accepted at edge %0d", tag_wait_serial[0], tag_wait_due[0] - TAG_DELAY));
        void'(tag_wait_due.pop_front());
        void'(tag_wait_serial.pop_front());
      end
      if (!tag_valid) begin
        return -1;
      end
      if (tag_wait_due.size() == 0 || tag_wait_due[0] != cycle) begin
        note($sformatf("tag %03x returned at edge %0d with no dispatch accepted three edges before", tag, cycle));
        return -1;
      end
      serial = tag_wait_serial.pop_front();
      void'(tag_wait_due.pop_front());
      parent = parents[serial];
      if (int'(tag[9:8]) != parent.slice) begin
        note($sformatf("tag %03x for ordering flow %0d names slice %0d, expected %0d", tag, parent.order_flow, tag[9:8], parent.slice));
      end
      if (tag_owner.exists(int'(tag))) begin
        owner = parents[tag_owner[int'(tag)]];
        if (!owner.released && !freeable(owner, cycle)) begin
          note($sformatf("tag %03x handed out at edge %0d while parent %0d still holds it", tag, cycle, owner.serial));
        end
      end
      tag_owner[int'(tag)] = serial;
      parent.tag = int'(tag);
      return serial;
    endfunction

    function void error_expect(int cause, bit certain, int other);
      error_total++;
      error_high[cause]++;
      if (certain) begin
        error_low[cause]++;
      end else begin
        error_high[other]++;
      end
    endfunction

    // Events from different ports or slices a few cycles apart may reach LAST_ERROR in either order
    function void last_error_set(int tag, int cause, bit certain, longint cycle, int port, int spacing);
      if (last_error_any && cycle - last_error_cycle < spacing && (port < 0 || port != last_error_port ||
                                                                    (tag >> 8) != (last_error_tag >> 8))) begin
        certain = 0;
      end
      last_error_any = 1;
      last_error_tag = tag;
      last_error_cause = cause;
      last_error_known = certain;
      last_error_cycle = cycle;
      last_error_port = port;
    endfunction

    // Completion accepted at a port at edge cycle, giving the predicted cause (0 for a good unit)
    function int completion(int port, bit [63:0] word, longint cycle);
      int tag;
      int unit;
      int count;
      int cause;
      bit ambiguous;
      rou_parent parent;
      completion_count[port]++;
      tag = int'(word[9:0]);
      unit = int'(word[11:10]);
      count = int'(word[13:12]) + 1;
      if (!tag_owner.exists(tag)) begin
        error_expect(CAUSE_FREE, 1, 0);
        last_error_set(tag, CAUSE_FREE, 1, cycle, port, 24);
        return CAUSE_FREE;
      end
      parent = parents[tag_owner[tag]];
      if (parent.released) begin
        error_expect(CAUSE_FREE, 1, 0);
        last_error_set(tag, CAUSE_FREE, 1, cycle, port, 24);
        return CAUSE_FREE;
      end
      cause = 0;
      if (count != parent.count) begin
        cause = CAUSE_COUNT;
      end else if (unit >= parent.count) begin
        cause = CAUSE_RANGE;
      end else if (parent.arrived[unit] || parent.maybe[unit]) begin
        cause = CAUSE_REPEAT;
      end
      ambiguous = freeable(parent, cycle);
      if (cause != 0) begin
        error_expect(cause, !ambiguous, CAUSE_FREE);
        last_error_set(tag, cause, !ambiguous, cycle, port, 24);
        return cause;
      end
      parent.handle[unit] = word[63:32];
      parent.unit_status[unit] = word[17:14];
      parent.unit_length[unit] = int'(word[31:18]);
      if (timeout_possible(parent, cycle)) begin
        // The head may be timing out already, and then this unit is dropped as to a free parent
        parent.maybe[unit] = 1;
      end else begin
        parent.arrived[unit] = 1;
        if (parent.complete()) begin
          parent.done_cycle = cycle;
        end
      end
      return 0;
    endfunction

    // Release taken from the port at edge cycle
    function void release_seen(bit [255:0] data, bit [21:0] info, longint cycle);
      int serial;
      int flow;
      int next_serial;
      bit timed;
      bit [3:0] status;
      int length;
      bit [3:0] included;
      bit [31:0] seen_handle;
      rou_parent parent;
      rou_parent next;
      release_count++;
      serial = int'(data[31:0]);
      if (!parents.exists(serial)) begin
        note($sformatf("release at edge %0d with unknown descriptor %032x", cycle, data[127:0]));
        return;
      end
      parent = parents[serial];
      if (parent.released) begin
        note($sformatf("parent %0d (tag %03x) released twice, again at edge %0d", serial, parent.tag, cycle));
        return;
      end
      if (data[127:0] != parent.descriptor) begin
        note($sformatf("parent %0d released with descriptor %032x, expected %032x", serial, data[127:0], parent.descriptor));
      end
      if (parent.tag < 0) begin
        note($sformatf("parent %0d released at edge %0d before its tag was returned", serial, cycle));
      end
      flow = parent.order_flow;
      if (flow_list[flow].size() == 0 || flow_list[flow][0] != serial) begin
        note($sformatf("parent %0d of flow %0d released out of order at edge %0d (head is %0d)", serial, flow, cycle,
                       flow_list[flow].size() ? flow_list[flow][0] : -1));
      end

      // Which units the release carries
      included = parent.arrived;
      for (int unit = 0; unit < 4; unit++) begin
        seen_handle = data[128 + 32 * unit +: 32];
        if (parent.maybe[unit] && seen_handle == parent.handle[unit] && seen_handle != 0) begin
          included[unit] = 1;
        end
      end
      timed = included != parent.full_mask();
      if (timed && !timeout_possible(parent, cycle)) begin
        note($sformatf("parent %0d (tag %03x) released at edge %0d with units %b of %0d", serial, parent.tag, cycle, parent.arrived,
                       parent.count));
      end
      if (timed && parent.head_known && last_stall_cycle < parent.head_high && cycle > parent.head_high + 4 * longint'(timeout_period_max) + TIMEOUT_SLACK) begin
        note($sformatf("parent %0d timed out late, at edge %0d, head since edge %0d, period %0d", serial, cycle, parent.head_high,
                       timeout_period_max));
      end

      // Expected content
      status = 0;
      length = 0;
      for (int unit = 0; unit < 4; unit++) begin
        seen_handle = data[128 + 32 * unit +: 32];
        if (included[unit]) begin
          status = status | parent.unit_status[unit];
          length = length + parent.unit_length[unit];
          if (seen_handle != parent.handle[unit]) begin
            note($sformatf("parent %0d unit %0d handle %08x, expected %08x", serial, unit, seen_handle, parent.handle[unit]));
          end
        end else if (seen_handle != 0) begin
          note($sformatf("parent %0d unit %0d handle %08x, expected zero", serial, unit, seen_handle));
        end
      end
      if (timed) begin
        status = 4'hF;
      end
      if (info[21:20] != 2'(parent.count - 1)) begin
        note($sformatf("parent %0d count-1 %0d, expected %0d", serial, info[21:20], parent.count - 1));
      end
      if (info[19:16] != status) begin
        note($sformatf("parent %0d status %x, expected %x%s", serial, info[19:16], status, timed ? " (timed out)" : ""));
      end
      if (int'(info[15:0]) != (length & 16'hFFFF)) begin
        note($sformatf("parent %0d length %0d, expected %0d", serial, info[15:0], length));
      end

      // Error events that this outcome settles
      if (timed) begin
        error_expect(CAUSE_TIMEOUT, 1, 0);
        last_error_set(parent.tag, CAUSE_TIMEOUT, 1, cycle, -1, 80);
        for (int unit = 0; unit < 4; unit++) begin
          if (parent.maybe[unit] && !included[unit]) begin
            error_expect(CAUSE_FREE, 1, 0);
            last_error_known = 0;
          end
        end
      end
      parent.arrived = included;
      parent.maybe = 0;
      if (!timed && parent.done_cycle < 0) begin
        parent.done_cycle = parent.head_low;
      end
      parent.timed_out = timed;
      parent.released = 1;
      parent.release_cycle = cycle;
      unreleased[parent.slice]--;

      // Remove from the flow and give the next parent its head bounds
      for (int index = 0; index < flow_list[flow].size(); index++) begin
        if (flow_list[flow][index] == serial) begin
          flow_list[flow].delete(index);
          break;
        end
      end
      if (flow_list[flow].size() > 0) begin
        next_serial = flow_list[flow][0];
        next = parents[next_serial];
        if (parent.timed_out) begin
          if (parent.head_low + 3 * longint'(timeout_period) > next.head_low) begin
            next.head_low = parent.head_low + 3 * longint'(timeout_period);
          end
        end else if (parent.done_cycle > next.head_low) begin
          next.head_low = parent.done_cycle;
        end
        next.head_high = cycle > next.accept_cycle ? cycle : next.accept_cycle;
        next.head_known = 1;
      end
      if (parent.tag >= 0 && tag_owner.exists(parent.tag) && tag_owner[parent.tag] == serial) begin
        tag_owner.delete(parent.tag);
      end
    endfunction

    // Parents of a slice that the block can't have freed, leaving out this edge's dispatches
    function int in_use_low(int slice, longint cycle);
      int held;
      rou_parent parent;
      held = 0;
      if (unreleased[slice] - dispatched_last_edge[slice] < PARENTS_PER_SLICE - 1) begin
        return unreleased[slice] - dispatched_last_edge[slice];
      end
      foreach (parents[serial]) begin
        parent = parents[serial];
        if (parent.slice == slice && !parent.released && !freeable(parent, cycle)) begin
          held++;
        end
      end
      return held - dispatched_last_edge[slice];
    endfunction

    // At least one parent is complete with every parent ahead of it complete, and not yet released
    function bit release_waiting();
      rou_parent parent;
      for (int flow = 0; flow < order_flows(); flow++) begin
        if (flow_list[flow].size() > 0) begin
          parent = parents[flow_list[flow][0]];
          if (parent.complete()) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        total += unreleased[slice];
      end
      return total;
    endfunction

    function void end_check();
      if (outstanding() != 0) begin
        note($sformatf("%0d parents never released", outstanding()));
        foreach (parents[serial]) begin
          if (!parents[serial].released && printed < 50) begin
            $display("  unreleased parent %0d tag %03x flow %0d units %b of %0d", serial, parents[serial].tag,
                     parents[serial].order_flow, parents[serial].arrived, parents[serial].count);
          end
        end
      end
      if (tag_wait_serial.size() != 0) begin
        note($sformatf("%0d dispatches still waiting for a tag", tag_wait_serial.size()));
      end
    endfunction
  endclass

endpackage
