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
  // Malformed completion: bit 17 set or a unit length of zero
  localparam int CAUSE_RESERVED = 6;
  localparam int CAUSES = 7;

  // Cycles from the pop of a timed-out head to its release at the port, with no stall
  localparam int TIMEOUT_SLACK = 80;

  // A slice pops its timed-out heads one at a time, so each may follow the one before by this much
  localparam int TIMEOUT_GAP = 12;

  // A completion's error reaches LAST_ERROR within this many cycles of its transfer, also behind a full crossbar
  localparam int ERROR_DELAY = 96;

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
    int freed_holder [int];
    int flow_list [MAX_FLOWS][$];
    int tag_wait_serial [$];
    longint tag_wait_due [$];

    // Expected register-visible state
    longint dispatch_count;
    longint release_count;
    longint completion_count [PORTS];
    int error_low [CAUSES];
    int error_high [CAUSES];
    int error_total;
    int last_error_tag;
    int last_error_cause;
    bit last_error_known;
    bit last_error_any;
    longint last_error_cycle;
    int last_error_port;

    // ERROR_HOLD and the valid bit of LAST_ERROR. Writes of either are ambiguous against events that reach
    // the register around them, so the window of recent writes is kept with the latest reach of any event.
    bit error_hold;
    bit last_error_valid;
    bit last_error_valid_known;
    longint write_from;
    longint write_to;
    bit write_clears;
    bit write_holds;
    longint event_latest;
    int unreleased [SLICES];
    int dispatched_last_edge [SLICES];
    longint last_accept_cycle;

    // Head timeout as written, kept conservative over its changes
    bit timeout_on;
    int timeout_period;
    int timeout_period_max;
    longint timeout_restart_cycle;
    longint last_timeout_release [SLICES];
    longint last_stall_cycle;

    // Tags handed out again, before or after the release that freed them was taken
    int early_reuses;
    int late_reuses;
    longint least_reuse_gap;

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
      freed_holder.delete();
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
      for (int cause = 0; cause < CAUSES; cause++) begin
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
      error_hold = 0;
      last_error_valid = 0;
      last_error_valid_known = 1;
      write_from = -100000;
      write_to = -100000;
      write_clears = 0;
      write_holds = 0;
      event_latest = -100000;
      for (int slice = 0; slice < SLICES; slice++) begin
        unreleased[slice] = 0;
        dispatched_last_edge[slice] = 0;
      end
      last_accept_cycle = -1;
      timeout_on = 0;
      timeout_period = 0;
      timeout_period_max = 0;
      timeout_restart_cycle = -1;
      for (int slice = 0; slice < SLICES; slice++) begin
        last_timeout_release[slice] = -1000;
      end
      last_stall_cycle = -1;
      early_reuses = 0;
      late_reuses = 0;
      least_reuse_gap = -1;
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

    // A write of HEAD_TIMEOUT restarts the tick, which puts off every timeout that has not expired
    function void timeout_restarted(longint cycle);
      timeout_restart_cycle = cycle;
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
        if (!owner.released) begin
          early_reuses++;
        end
      end else if (freed_holder.exists(int'(tag))) begin
        owner = parents[freed_holder[int'(tag)]];
        freed_holder.delete(int'(tag));
        late_reuses++;
        if (least_reuse_gap < 0 || cycle - owner.release_cycle < least_reuse_gap) begin
          least_reuse_gap = cycle - owner.release_cycle;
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

    // Events from different ports or slices a few cycles apart may reach LAST_ERROR in either order.
    // A completion (port 0 to 7) reaches it after its transfer, a head timeout (port -1) before its release
    // and not before from_cycle.
    function void last_error_set(int tag, int cause, bit certain, longint cycle, int port, int spacing,
                                 longint from_cycle = 0);
      longint earliest;
      longint latest;
      bit near_write;
      if (last_error_any && cycle - last_error_cycle < spacing && (port < 0 || port != last_error_port ||
                                                                    (tag >> 8) != (last_error_tag >> 8))) begin
        certain = 0;
      end
      if (port >= 0) begin
        earliest = cycle + 1;
        latest = cycle + ERROR_DELAY;
      end else begin
        earliest = from_cycle;
        latest = cycle;
      end
      if (latest > event_latest) begin
        event_latest = latest;
      end
      near_write = earliest <= write_to && latest >= write_from;

      // Held: the first event since the clear stays, unless a later one may have come first
      if (error_hold || (near_write && write_holds)) begin
        last_error_any = 1;
        if (near_write || !last_error_valid_known) begin
          last_error_known = 0;
        end else if (!last_error_valid) begin
          last_error_tag = tag;
          last_error_cause = cause;
          last_error_known = certain;
          last_error_cycle = cycle;
          last_error_port = port;
        end else if (!certain) begin
          last_error_known = 0;
        end
        last_error_valid = 1;
        last_error_valid_known = 1;
        return;
      end

      last_error_any = 1;
      last_error_tag = tag;
      last_error_cause = cause;
      last_error_known = certain;
      last_error_cycle = cycle;
      last_error_port = port;
      last_error_valid = 1;
      last_error_valid_known = !(near_write && write_clears);
    endfunction

    // An error event whose place among the others is not known, which ERROR_HOLD may have kept out
    function void last_error_unsure();
      last_error_known = 0;
    endfunction

    // Writes performed at a core edge from cycle from to cycle to. Writes close together share one window.
    function void write_window(longint from, longint to, bit clears, bit holds);
      if (write_to >= from - ERROR_DELAY - TIMEOUT_SLACK) begin
        write_clears = write_clears | clears;
        write_holds = write_holds | holds;
      end else begin
        write_from = from;
        write_clears = clears;
        write_holds = holds;
      end
      write_to = to;
    endfunction

    // LAST_ERROR written with bit 31 set: the valid bit clears and the fields stay
    function void last_error_cleared(longint from, longint to);
      write_window(from, to, 1, 0);
      if (event_latest >= from) begin
        last_error_valid_known = 0;
        if (error_hold || write_holds) begin
          last_error_known = 0;
        end
      end else begin
        last_error_valid = 0;
        last_error_valid_known = 1;
      end
    endfunction

    // CTRL written; only a change of ERROR_HOLD matters here
    function void error_hold_written(bit hold, longint from, longint to);
      if (hold == error_hold) begin
        return;
      end
      write_window(from, to, 0, 1);
      if (event_latest >= from) begin
        last_error_known = 0;
      end
      error_hold = hold;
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
      end else if (word[17] || word[31:18] == 14'd0) begin
        cause = CAUSE_RESERVED;
      end
      ambiguous = freeable(parent, cycle);
      if (cause != 0) begin
        error_expect(cause, !ambiguous, CAUSE_FREE);
        last_error_set(tag, cause, !ambiguous, cycle, port, 24);
        return cause;
      end
      parent.handle[unit] = word[63:32];
      parent.unit_status[unit] = {1'b0, word[16:14]};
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
      longint head_from;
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
      head_from = parent.head_high > timeout_restart_cycle ? parent.head_high : timeout_restart_cycle;
      if (timed && parent.head_known && last_stall_cycle < parent.head_high && cycle > head_from + 4 * longint'(timeout_period_max) + TIMEOUT_SLACK
          && cycle > last_timeout_release[parent.slice] + TIMEOUT_GAP) begin
        note($sformatf("parent %0d timed out late, at edge %0d, head since edge %0d, period %0d", serial, cycle, head_from,
                       timeout_period_max));
      end
      if (timed) begin
        last_timeout_release[parent.slice] = cycle;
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
      status[3] = timed;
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
        last_error_set(parent.tag, CAUSE_TIMEOUT, 1, cycle, -1, 80, parent.head_low + 3 * longint'(timeout_period));
        for (int unit = 0; unit < 4; unit++) begin
          if (parent.maybe[unit] && !included[unit]) begin
            error_expect(CAUSE_FREE, 1, 0);
            last_error_unsure();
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
        freed_holder[parent.tag] = serial;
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
