Release 1.5 extra bench: runs malformed (zero-length units) and error_hold (ERROR_HOLD and the LAST_ERROR clear), and no zero length among the background units

--- a/tests/extra_bench/rou_extra_tb.sv
+++ b/tests/extra_bench/rou_extra_tb.sv
@@ -1,4 +1,4 @@
-// Directed cases of release 1.3 for rou_top: merge drain, repeats and head timeouts
+// Directed cases of releases 1.3 and 1.5 for rou_top: merge drain, repeats, head timeouts, malformed units and ERROR_HOLD
 `include "rou_config.vh"
 
 module rou_extra_tb;
@@ -18,6 +18,7 @@
   localparam bit [15:0] REG_LAST_ERROR = 16'h0024;
   localparam bit [15:0] REG_ERR_STATUS = 16'h0028;
   localparam bit [15:0] REG_PARENTS_IN_USE = 16'h0030;
+  localparam bit [15:0] REG_COMPLETION_COUNT = 16'h0044;
 
   localparam int CORE_RESET_CYCLES = 8;
   localparam real CFG_RESET_NS = 40.0;
@@ -223,6 +224,14 @@
     return {status[3], 3'($urandom), 26'(serial), 2'(unit), length, status, 2'(parent.count - 1), 2'(unit), 10'(parent.tag)};
   endfunction
 
+  // A zero unit length with bit 17 clear. The handle's top bit is set, so that it differs from a good copy's.
+  function automatic bit [63:0] zero_word(int serial, int unit, bit [3:0] status);
+    bit [63:0] word;
+    word = unit_word(serial, unit, status, 14'd0);
+    word[63] = 1'b1;
+    return word;
+  endfunction
+
   function automatic bit [63:0] free_word(int tag, bit [3:0] status);
     return {32'hF000_0000 | 32'(random_below(1 << 20)), 14'd100, status, 2'b01, 2'b00, 10'(tag)};
   endfunction
@@ -255,7 +264,13 @@
     rou_parent parent;
     parent = model.parents[serial];
     for (int unit = 0; unit < parent.count; unit++) begin
-      void'(send(unit_word(serial, unit, 4'(random_below(8)), 14'($urandom)), random_below(8), cycle + random_below(6)));
+      bit [13:0] length;
+      // A zero length is a malformed unit since release 1.5, so the background units never draw one
+      length = 14'($urandom);
+      if (length == 14'd0) begin
+        length = 14'd1;
+      end
+      void'(send(unit_word(serial, unit, 4'(random_below(8)), length), random_below(8), cycle + random_below(6)));
     end
   endfunction
 
@@ -335,6 +350,32 @@
     repeat (count) @(edge_done);
   endtask
 
+  // Register write pulses and error events as the core-side registers see them, numbered by falling edge.
+  // Both are sampled in the middle of the cycle, so equal numbers mean one core cycle, whose closing edge
+  // performs the write and takes the error. Sign-off's mutant runs flatten the design, so with
+  // ROU_EXTRA_PORTS_ONLY the bench sees only its ports, and a sweep's trial then accepts the outcome of any order.
+  longint probe_edge;
+  longint write_seen_at;
+  bit [15:0] write_seen_address;
+  bit [31:0] write_seen_data;
+  longint error_seen_at [$];
+  bit [3:0] error_seen_slices [$];
+
+`ifndef ROU_EXTRA_PORTS_ONLY
+  always @(negedge core_clk) begin
+    probe_edge++;
+    if (judged && dut.u_control.u_regs.access_write === 1'b1) begin
+      write_seen_at = probe_edge;
+      write_seen_address = dut.u_control.u_regs.access_address;
+      write_seen_data = dut.u_control.u_regs.access_write_data;
+    end
+    if (judged && dut.u_control.u_regs.error_valid !== 4'd0) begin
+      error_seen_at.push_back(probe_edge);
+      error_seen_slices.push_back(dut.u_control.u_regs.error_valid);
+    end
+  end
+`endif
+
   // Register port master
 
   task automatic cfg_access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] read_data);
@@ -553,7 +594,8 @@
   endtask
 
   // A bit-17 word reaches M0 while words of its own parent are in M1 to M3.
-  // A pattern is a string of steps on one port: "g2" unit 2 good, "x2" unit 2 with bit 17, "." an idle cycle.
+  // A pattern is a string of steps on one port: "g2" unit 2 good, "x2" unit 2 with bit 17, "z2" unit 2 with a
+  // zero length, "." an idle cycle.
   task automatic drain_pattern(input int slice, input int flow_index, input int count, input string pattern,
                                input int port, input string name);
     int serial;
@@ -582,6 +624,9 @@
       if (pattern[position] == "x") begin
         ids.push_back(send(unit_word(serial, unit, 4'hF, 14'h3FFF), port, at));
         reserved++;
+      end else if (pattern[position] == "z") begin
+        ids.push_back(send(zero_word(serial, unit, 4'h7), port, at));
+        reserved++;
       end else begin
         status = 3'(random_below(3));
         merged = merged | status;
@@ -1012,9 +1057,10 @@
     write_register(REG_HEAD_TIMEOUT, 32'd0);
   endtask
 
-  // A unit of the head with bit 17 around the timeout's start, alone or with a good copy right behind it
+  // A unit of the head with bit 17, or with a zero length, around the timeout's start, alone or with a good copy
+  // right behind it
   task automatic drain_trial(input int slice, input bit good_behind, input longint delay, input int offset,
-                             output int start, output int kind, output longint release_delay);
+                             output int start, output int kind, output longint release_delay, input bit zero_length = 0);
     int head;
     int tag;
     int port;
@@ -1039,7 +1085,7 @@
       at = cycle + 4;
     end
     if (delay > 0) begin
-      ids.push_back(send(unit_word(head, 1, 4'hF, 14'h3FFF), port, at));
+      ids.push_back(send(zero_length ? zero_word(head, 1, 4'h5) : unit_word(head, 1, 4'hF, 14'h3FFF), port, at));
       if (good_behind) begin
         ids.push_back(send(unit_word(head, 1, 4'h2, 14'd200), port, at + 1));
         spacing = '{1, 1};
@@ -1048,7 +1094,7 @@
     wait_release(head, 400);
     wait_ports_idle();
     step(20);
-    expect_spacing(ids, spacing, "reserved_in_timeout_drain");
+    expect_spacing(ids, spacing, zero_length ? "zero_length_in_timeout_drain" : "reserved_in_timeout_drain");
     release_delay = release_edge.exists(head) ? release_edge[head] - written : 0;
     start = ids.size() > 0 && release_edge.exists(head) ? int'(accept_edge[ids[0]] - release_edge[head]) : 0;
     timed = release_info.exists(head) && release_info[head][19];
@@ -1065,7 +1111,8 @@
     if (delay == 0) begin
       kind = 1;
       if (change[CAUSE_TIMEOUT] != 1 || !timed) begin
-        note("reserved_in_timeout_drain: calibration head did not time out");
+        note($sformatf("%s: calibration head did not time out",
+                       zero_length ? "zero_length_in_timeout_drain" : "reserved_in_timeout_drain"));
       end
     end else if (change[CAUSE_COUNT] != 0 || change[CAUSE_RANGE] != 0 || change[CAUSE_REPEAT] != 0) begin
       kind = -1;
@@ -1089,43 +1136,783 @@
       end
     end
     if (kind < 0) begin
-      note($sformatf("reserved_in_timeout_drain offset %0d, good copy %0d: counts moved by %0d %0d %0d %0d %0d %0d, LAST_ERROR %08x, rel_info[19:16] %x",
-                     offset, good_behind, change[1], change[2], change[3], change[4], change[5], change[6],
+      note($sformatf("%s offset %0d, good copy %0d: counts moved by %0d %0d %0d %0d %0d %0d, LAST_ERROR %08x, rel_info[19:16] %x",
+                     zero_length ? "zero_length_in_timeout_drain" : "reserved_in_timeout_drain", offset, good_behind,
+                     change[1], change[2], change[3], change[4], change[5], change[6],
                      last, release_info.exists(head) ? release_info[head][19:16] : 4'h0));
     end
-    expect_summary(head, kind == 2 ? {1'b0, head_status | 3'h2} : {1'b1, head_status}, "reserved_in_timeout_drain");
-    $display("  slice %0d, good copy %0d at offset %0d: bit-17 word taken %0d edges from the release, %0d after the write, kind %0d",
-             slice, good_behind, offset, start, release_delay, kind);
+    expect_summary(head, kind == 2 ? {1'b0, head_status | 3'h2} : {1'b1, head_status},
+                   zero_length ? "zero_length_in_timeout_drain" : "reserved_in_timeout_drain");
+    $display("  slice %0d, good copy %0d at offset %0d: %s word taken %0d edges from the release, %0d after the write, kind %0d",
+             slice, good_behind, offset, zero_length ? "zero-length" : "bit-17", start, release_delay, kind);
   endtask
 
-  task automatic reserved_in_timeout_drain();
+  task automatic reserved_in_timeout_drain(input bit zero_length = 0);
     longint delay;
     longint measured;
     int start;
     int kind;
     int seen [5];
-    sub_case("reserved_in_timeout_drain");
-    drain_trial(2, 0, 0, 0, start, kind, delay);
+    string name;
+    name = zero_length ? "zero_length_in_timeout_drain" : "reserved_in_timeout_drain";
+    sub_case(name);
+    drain_trial(2, 0, 0, 0, start, kind, delay, zero_length);
     $display("  head timed out %0d cycles after the write of HEAD_TIMEOUT", delay);
     for (int index = 0; index < 5; index++) begin
       seen[index] = 0;
     end
     for (int offset = -26; offset <= -4; offset++) begin
       for (int good_behind = 0; good_behind < 2; good_behind++) begin
-        drain_trial((offset + 26) % 4, good_behind, delay, offset, start, kind, measured);
+        drain_trial((offset + 26) % 4, good_behind, delay, offset, start, kind, measured, zero_length);
         if (kind >= 0) begin
           seen[kind]++;
         end
       end
     end
-    $display("  bit-17 word alone: cause 6 in %0d trials, cause 1 in %0d; with a good copy behind: merged in %0d, cause 6 then 1 in %0d, both cause 1 in %0d",
-             seen[0], seen[1], seen[2], seen[3], seen[4]);
+    $display("  %s word alone: cause 6 in %0d trials, cause 1 in %0d; with a good copy behind: merged in %0d, cause 6 then 1 in %0d, both cause 1 in %0d",
+             zero_length ? "zero-length" : "bit-17", seen[0], seen[1], seen[2], seen[3], seen[4]);
     for (int index = 0; index < 5; index++) begin
       if (seen[index] == 0) begin
-        note($sformatf("reserved_in_timeout_drain: no trial of kind %0d, so the sweep missed the timeout's start", index));
+        note($sformatf("%s: no trial of kind %0d, so the sweep missed the timeout's start", name, index));
+      end
+    end
+    write_register(REG_HEAD_TIMEOUT, 32'd0);
+  endtask
+
+  // Release 1.5: a unit length of zero is a malformed completion (cause 6), and ERROR_HOLD with the clear of
+  // LAST_ERROR's valid bit
+
+  function automatic bit [31:0] cleared_value(int cause, int tag);
+    return {1'b0, 16'h0, 3'(cause), 2'b00, 10'(tag)};
+  endfunction
+
+  // COMPLETION_COUNT_n counts every completion taken, dropped ones too, as the model does
+  task automatic expect_completion_counts(input string name);
+    for (int port = 0; port < 8; port++) begin
+      expect_register(REG_COMPLETION_COUNT + 16'(4 * port), 32'(model.completion_count[port]),
+                      $sformatf("%s: COMPLETION_COUNT_%0d", name, port));
+    end
+  endtask
+
+  function automatic void expect_held(int serial, string name);
+    if (release_edge.exists(serial)) begin
+      note($sformatf("%s: parent %0d released at edge %0d while a unit of it was dropped for a zero length", name, serial,
+                     release_edge[serial]));
+    end
+  endfunction
+
+  // Malformed words given as items were all taken at one edge
+  function automatic void expect_one_edge(int ids [$], string name);
+    foreach (ids[index]) begin
+      if (!accept_edge.exists(ids[index]) || !accept_edge.exists(ids[0])) begin
+        note($sformatf("%s: word %0d was not taken", name, index));
+      end else if (accept_edge[ids[index]] != accept_edge[ids[0]]) begin
+        note($sformatf("%s: words taken at edges %0d and %0d", name, accept_edge[ids[0]], accept_edge[ids[index]]));
+      end
+    end
+  endfunction
+
+  // Alone, the zero-length word is counted on its port and as cause 6, and its unit has not arrived
+  task automatic zero_length_alone();
+    int serial;
+    int tag;
+    int port;
+    string patterns [8];
+    int counts [8];
+    sub_case("zero_length_alone");
+    for (int slice = 0; slice < 4; slice++) begin
+      hold_parent(flow_in(slice, 40 + slice), 2, serial);
+      tag = model.parents[serial].tag;
+      port = (2 * slice + 1) % 8;
+      void'(send(zero_word(serial, 0, 4'h4), port, cycle + 1));
+      step(30);
+      expected_errors[CAUSE_RESERVED]++;
+      expect_errors("zero_length_alone", last_error_value(CAUSE_RESERVED, tag), last_error_value(CAUSE_RESERVED, tag));
+      expect_completion_counts("zero_length_alone");
+
+      // Unit 1 can't complete the parent, since unit 0 never arrived
+      void'(send(unit_word(serial, 1, 4'h2, 14'd200), port, cycle + 1));
+      step(40);
+      expect_held(serial, "zero_length_alone");
+      void'(send(unit_word(serial, 0, 4'h1, 14'd100), (port + 3) % 8, cycle + 1));
+      wait_release(serial, 300);
+      expect_summary(serial, 4'h3, "zero_length_alone");
+    end
+
+    // Zero-length and good words of one parent back to back on one port, through the merge bypass
+    patterns = '{"g0z1g1", "z0g0g1", "g0g1z2g2", "g0z1z2g1g2", "z3z2z1g0g1g2g3", "g0.z1g1", "g0..z1g1", "g1x0z0g0"};
+    counts = '{2, 2, 3, 3, 4, 2, 2, 2};
+    foreach (patterns[index]) begin
+      drain_pattern(index % 4, 8 + index, counts[index], patterns[index], (index + 5) % 8,
+                    $sformatf("zero_length_alone %s slice %0d", patterns[index], index % 4));
+    end
+    expect_completion_counts("zero_length_alone");
+  endtask
+
+  // The unit that would complete its parent has a zero length, so the parent waits for a good copy or its
+  // head timeout
+  task automatic zero_length_last_unit();
+    int serial;
+    int tag;
+    int count;
+    int port;
+    bit [2:0] merged;
+    bit [2:0] status;
+    bit [63:0] retry;
+    sub_case("zero_length_last_unit");
+    for (int trial = 0; trial < 8; trial++) begin
+      count = 1 + trial % 4;
+      port = (3 * trial + 1) % 8;
+      hold_parent(flow_in(trial % 4, 20 + trial), count, serial);
+      tag = model.parents[serial].tag;
+      merged = 0;
+      for (int unit = 0; unit < count - 1; unit++) begin
+        status = 3'(random_below(8));
+        merged = merged | status;
+        void'(send(unit_word(serial, unit, {1'b0, status}, 14'(50 + unit)), port, cycle + 1 + unit));
+      end
+      void'(send(zero_word(serial, count - 1, {1'b0, ~merged}), port, cycle + count));
+      retry = unit_word(serial, count - 1, 4'h0, 14'd900);
+      step(60);
+      expect_held(serial, "zero_length_last_unit");
+      expected_errors[CAUSE_RESERVED]++;
+      expect_errors("zero_length_last_unit", last_error_value(CAUSE_RESERVED, tag), last_error_value(CAUSE_RESERVED, tag));
+      step(40);
+      expect_held(serial, "zero_length_last_unit");
+      if (trial < 4) begin
+        void'(send(retry, (port + 1) % 8, cycle + 1));
+        wait_release(serial, 300);
+        expect_summary(serial, {1'b0, merged}, "zero_length_last_unit sent again");
+        step(20);
+        expect_errors("zero_length_last_unit sent again", last_error_value(CAUSE_RESERVED, tag),
+                      last_error_value(CAUSE_RESERVED, tag));
+        continue;
+      end
+
+      // Released by the head timeout without that unit, after which the good copy meets a free parent
+      write_register(REG_HEAD_TIMEOUT, TIMEOUT_PERIOD);
+      wait_release(serial, 400);
+      write_register(REG_HEAD_TIMEOUT, 32'd0);
+      expect_summary(serial, {1'b1, merged}, "zero_length_last_unit timed out");
+      expected_errors[CAUSE_TIMEOUT]++;
+      step(20);
+      expect_errors("zero_length_last_unit timed out", last_error_value(CAUSE_TIMEOUT, tag),
+                    last_error_value(CAUSE_TIMEOUT, tag));
+      void'(send(retry, port, cycle + 1));
+      step(30);
+      expected_errors[CAUSE_FREE]++;
+      expect_errors("zero_length_last_unit copy after the timeout", last_error_value(CAUSE_FREE, tag),
+                    last_error_value(CAUSE_FREE, tag));
+    end
+  endtask
+
+  // A zero-length copy of a unit that has arrived is a repeat, on the next edge, one or two later, or long after
+  task automatic zero_length_repeat();
+    int serial;
+    int tag;
+    int port;
+    int gap;
+    int ids [$];
+    int spacing [$];
+    sub_case("zero_length_repeat");
+    for (int trial = 0; trial < 8; trial++) begin
+      gap = trial % 4 == 3 ? 30 : trial % 4;
+      port = (trial + 2) % 8;
+      hold_parent(flow_in(trial % 4, 30 + trial), 3, serial);
+      tag = model.parents[serial].tag;
+      ids.delete();
+      ids.push_back(send(unit_word(serial, 1, 4'h1, 14'd100), port, cycle + 2));
+      ids.push_back(send(zero_word(serial, 1, 4'h4), port, cycle + 3 + gap));
+      spacing = '{1, 1 + gap};
+      wait_ports_idle();
+      step(30);
+      expect_spacing(ids, spacing, "zero_length_repeat");
+      expected_errors[CAUSE_REPEAT]++;
+      expect_errors($sformatf("zero_length_repeat gap %0d", gap), last_error_value(CAUSE_REPEAT, tag),
+                    last_error_value(CAUSE_REPEAT, tag));
+      void'(send(unit_word(serial, 0, 4'h2, 14'd200), port, cycle + 1));
+      void'(send(unit_word(serial, 2, 4'h0, 14'd300), port, cycle + 2));
+      wait_release(serial, 300);
+      expect_summary(serial, 4'h3, "zero_length_repeat");
+    end
+  endtask
+
+  // Bit 17 and a zero length on one word make one cause 6 event
+  task automatic zero_length_reserved();
+    int serial;
+    int tag;
+    int port;
+    sub_case("zero_length_reserved");
+    for (int slice = 0; slice < 4; slice++) begin
+      hold_parent(flow_in(slice, 50 + slice), 2, serial);
+      tag = model.parents[serial].tag;
+      port = (slice + 6) % 8;
+      void'(send(unit_word(serial, slice % 2, 4'hF, 14'd0), port, cycle + 1));
+      step(30);
+      expected_errors[CAUSE_RESERVED]++;
+      expect_errors("zero_length_reserved", last_error_value(CAUSE_RESERVED, tag), last_error_value(CAUSE_RESERVED, tag));
+      void'(send(unit_word(serial, 0, 4'h1, 14'd10), port, cycle + 1));
+      void'(send(unit_word(serial, 1, 4'h0, 14'd20), port, cycle + 2));
+      wait_release(serial, 300);
+      expect_summary(serial, 4'h1, "zero_length_reserved");
+    end
+    expect_completion_counts("zero_length_reserved");
+  endtask
+
+  // A zero length with cause 1, 2 or 3 is reported with that cause alone, with or without bit 17
+  task automatic zero_length_lower_causes();
+    int serial;
+    int tag;
+    int cause;
+    int count;
+    bit [63:0] word;
+    sub_case("zero_length_lower_causes");
+    for (int trial = 0; trial < 12; trial++) begin
+      cause = 1 + trial % 3;
+      serial = -1;
+      case (cause)
+        CAUSE_FREE: begin
+          tag = free_tag_in(trial % 4, -1);
+          word = free_word(tag, 4'h2);
+          word[31:18] = 14'd0;
+        end
+        CAUSE_COUNT: begin
+          count = 1 + trial % 4;
+          hold_parent(flow_in(trial % 4, 60 + trial), count, serial);
+          tag = model.parents[serial].tag;
+          word = zero_word(serial, 0, 4'h1);
+          word[13:12] = 2'(count);
+        end
+        default: begin
+          count = 1 + trial % 3;
+          hold_parent(flow_in(trial % 4, 60 + trial), count, serial);
+          tag = model.parents[serial].tag;
+          word = zero_word(serial, count, 4'h1);
+        end
+      endcase
+      if (trial >= 6) begin
+        word[17] = 1'b1;
+      end
+      void'(send(word, trial % 8, cycle + 1));
+      step(30);
+      expected_errors[cause]++;
+      expect_errors($sformatf("zero_length_lower_causes cause %0d%s", cause, trial >= 6 ? " with bit 17" : ""),
+                    last_error_value(cause, tag), last_error_value(cause, tag));
+      if (serial >= 0) begin
+        send_all_units(serial);
+        wait_release(serial, 300);
+      end
+    end
+  endtask
+
+  // Zero-length words taken at one edge from several slices, from several ports into one slice, and among a
+  // parent's own units
+  task automatic zero_length_at_one_edge();
+    int held [4];
+    int tags [4];
+    int kinds [4];
+    int group [4];
+    int group_tags [4];
+    int ids [$];
+    int lowest;
+    int serial;
+    int tag;
+    int counts [1:6];
+    bit [31:0] last;
+    bit [63:0] word;
+    bit found;
+    sub_case("zero_length_at_one_edge");
+    for (int slice = 0; slice < 4; slice++) begin
+      hold_parent(flow_in(slice, 70), 2, held[slice]);
+      tags[slice] = model.parents[held[slice]].tag;
+    end
+
+    // Kinds: 0 a zero length, 1 a zero length with bit 17, 2 no word
+    for (int trial = 0; trial < 8; trial++) begin
+      ids.delete();
+      lowest = -1;
+      for (int slice = 0; slice < 4; slice++) begin
+        kinds[slice] = trial < 2 ? trial : (slice + trial) % 3;
+        if (kinds[slice] == 2) begin
+          continue;
+        end
+        word = kinds[slice] == 0 ? zero_word(held[slice], 1, 4'h3) : unit_word(held[slice], 1, 4'hB, 14'd0);
+        ids.push_back(send(word, (2 * slice + trial) % 8, cycle + 2));
+        expected_errors[CAUSE_RESERVED]++;
+        if (lowest < 0) begin
+          lowest = slice;
+        end
+      end
+      wait_ports_idle();
+      expect_one_edge(ids, "zero_length_at_one_edge slices");
+      step(30);
+      expect_errors("zero_length_at_one_edge slices", last_error_value(CAUSE_RESERVED, tags[lowest]),
+                    last_error_value(CAUSE_RESERVED, tags[lowest]));
+    end
+    expect_completion_counts("zero_length_at_one_edge slices");
+
+    // Four ports into one slice: the slice takes one per cycle in a free order, and counts each
+    for (int slice = 0; slice < 4; slice++) begin
+      ids.delete();
+      for (int index = 0; index < 4; index++) begin
+        hold_parent(flow_in(slice, 72 + index), 2, group[index]);
+        group_tags[index] = model.parents[group[index]].tag;
+      end
+      for (int index = 0; index < 4; index++) begin
+        ids.push_back(send(zero_word(group[index], index % 2, 4'h6), 2 * index + slice % 2, cycle + 2));
+        expected_errors[CAUSE_RESERVED]++;
+      end
+      wait_ports_idle();
+      expect_one_edge(ids, "zero_length_at_one_edge ports");
+      step(30);
+      read_errors(counts, last);
+      compare_counts(counts, "zero_length_at_one_edge ports");
+      found = 0;
+      foreach (group_tags[index]) begin
+        found = found | (last == last_error_value(CAUSE_RESERVED, group_tags[index]));
+      end
+      if (!found) begin
+        note($sformatf("zero_length_at_one_edge ports: LAST_ERROR reads %08x, not a cause 6 of the four parents", last));
+      end
+      foreach (group[index]) begin
+        send_all_units(group[index]);
+      end
+      foreach (group[index]) begin
+        wait_release(group[index], 300);
+      end
+    end
+    expect_completion_counts("zero_length_at_one_edge ports");
+
+    // A zero-length copy among a parent's units at one edge. The slice's order is free, so a copy of a unit
+    // that is also in the group is cause 4 or 6, and one of a unit outside it is cause 6.
+    for (int trial = 0; trial < 8; trial++) begin
+      hold_parent(flow_in(trial % 4, 44 + trial), trial < 4 ? 2 : 3, serial);
+      tag = model.parents[serial].tag;
+      ids.delete();
+      ids.push_back(send(unit_word(serial, 0, 4'h1, 14'd11), (trial + 1) % 8, cycle + 2));
+      ids.push_back(send(unit_word(serial, 1, 4'h2, 14'd22), (trial + 2) % 8, cycle + 2));
+      ids.push_back(send(zero_word(serial, trial < 4 ? 1 : 2, 4'h4), (trial + 3) % 8, cycle + 2));
+      wait_ports_idle();
+      expect_one_edge(ids, "zero_length_at_one_edge units");
+      if (trial >= 4) begin
+        step(10);
+        void'(send(unit_word(serial, 2, 4'h0, 14'd44), (trial + 4) % 8, cycle + 1));
+      end
+      wait_release(serial, 300);
+      expect_summary(serial, 4'h3, "zero_length_at_one_edge units");
+      step(20);
+      read_errors(counts, last);
+      if (trial < 4 && counts[CAUSE_REPEAT] == expected_errors[CAUSE_REPEAT] + 1) begin
+        expected_errors[CAUSE_REPEAT]++;
+        if (last != last_error_value(CAUSE_REPEAT, tag)) begin
+          note($sformatf("zero_length_at_one_edge units: LAST_ERROR reads %08x after a repeat of tag %03x", last, tag));
+        end
+      end else begin
+        expected_errors[CAUSE_RESERVED]++;
+        if (last != last_error_value(CAUSE_RESERVED, tag)) begin
+          note($sformatf("zero_length_at_one_edge units: LAST_ERROR reads %08x after a cause 6 of tag %03x", last, tag));
+        end
       end
+      compare_counts(counts, "zero_length_at_one_edge units");
     end
+
+    for (int slice = 0; slice < 4; slice++) begin
+      send_all_units(held[slice]);
+    end
+    for (int slice = 0; slice < 4; slice++) begin
+      wait_release(held[slice], 300);
+    end
+  endtask
+
+  task automatic set_ctrl(input bit hold);
+    write_register(REG_CTRL, {30'h0, hold, 1'b1});
+  endtask
+
+  task automatic clear_last();
+    write_register(REG_LAST_ERROR, 32'h8000_0000);
+  endtask
+
+  // A completion to a free tag of a slice (cause 1), given time to land
+  task automatic free_error(input int slice, input int port, output int tag);
+    tag = free_tag_in(slice, -1);
+    void'(send(free_word(tag, 4'h1), port, cycle + 1));
+    expected_errors[CAUSE_FREE]++;
+    step(30);
+  endtask
+
+  task automatic expect_last(input bit [31:0] expected, input string name);
+    expect_register(REG_LAST_ERROR, expected, name);
+  endtask
+
+  // Errors of one cycle in two slices, lowest first in the arguments
+  task automatic two_slice_error(input int low, input int high, output int low_tag, output int high_tag);
+    int ids [$];
+    low_tag = free_tag_in(low, -1);
+    high_tag = free_tag_in(high, -1);
+    ids.push_back(send(free_word(high_tag, 4'h2), 6, cycle + 2));
+    ids.push_back(send(free_word(low_tag, 4'h2), 1, cycle + 2));
+    expected_errors[CAUSE_FREE] += 2;
+    wait_ports_idle();
+    expect_one_edge(ids, "errors of two slices");
+    step(30);
+  endtask
+
+  // A lost unit's parent, released by a head timeout (cause 5)
+  task automatic timeout_error(input int slice, output int tag);
+    int serial;
+    hold_parent(flow_in(slice, 90), 2, serial);
+    tag = model.parents[serial].tag;
+    void'(send(unit_word(serial, 0, 4'h1, 14'd10), slice, cycle + 1));
+    write_register(REG_HEAD_TIMEOUT, TIMEOUT_PERIOD);
+    wait_release(serial, 400);
     write_register(REG_HEAD_TIMEOUT, 32'd0);
+    expected_errors[CAUSE_TIMEOUT]++;
+    step(20);
+  endtask
+
+  // CTRL[1] next to the enable, read back, and the enable kept
+  task automatic hold_readback();
+    int serial;
+    longint dispatches;
+    sub_case("hold_readback");
+    expect_register(REG_CTRL, 32'h1, "CTRL after the reset and the enable");
+    write_register(REG_CTRL, 32'h3);
+    expect_register(REG_CTRL, 32'h3, "CTRL with ERROR_HOLD and the enable");
+    dispatch(flow_in(1, 5), 2, 1, serial);
+    wait_release(serial, 300);
+    write_register(REG_CTRL, 32'h2);
+    expect_register(REG_CTRL, 32'h2, "CTRL with ERROR_HOLD alone");
+    step(4);
+    if (disp_ready !== 1'b0) begin
+      note("hold_readback: disp_ready high with ERROR_HOLD set and the enable clear");
+    end
+    dispatches = model.dispatch_count;
+    dispatch(flow_in(2, 6), 1, 1, serial);
+    step(60);
+    if (model.dispatch_count != dispatches) begin
+      note("hold_readback: a dispatch was taken with ERROR_HOLD set and the enable clear");
+    end
+    write_register(REG_CTRL, 32'hFFFF_FFFF);
+    expect_register(REG_CTRL, 32'h3, "CTRL written with every bit set");
+    wait_release(serial, 300);
+    write_register(16'h0002, 32'h0);
+    expect_register(REG_CTRL, 32'h3, "CTRL after a write to misaligned address 0002");
+    write_register(REG_HEAD_TIMEOUT, 32'h0);
+    expect_register(REG_CTRL, 32'h3, "CTRL after a write of HEAD_TIMEOUT");
+    write_register(REG_CTRL, 32'hFFFF_FFFD);
+    expect_register(REG_CTRL, 32'h1, "CTRL with ERROR_HOLD cleared and the enable kept");
+    write_register(REG_CTRL, 32'h2);
+    expect_register(REG_CTRL, 32'h2, "CTRL with ERROR_HOLD set again");
+    write_register(REG_CTRL, 32'h1);
+    expect_register(REG_CTRL, 32'h1, "CTRL back to the enable alone");
+  endtask
+
+  // A write of LAST_ERROR with bit 31 set clears the valid bit and keeps the fields, with ERROR_HOLD clear or set
+  task automatic clear_write_one();
+    int tag;
+    int next_tag;
+    bit [31:0] value;
+    sub_case("clear_write_one");
+    read_register(REG_LAST_ERROR, value);
+    clear_last();
+    expect_last({1'b0, value[30:0]}, "LAST_ERROR cleared before this case's first error");
+    for (int hold = 0; hold < 2; hold++) begin
+      set_ctrl(hold);
+      clear_last();
+      free_error(hold, 2, tag);
+      expect_last(last_error_value(CAUSE_FREE, tag), $sformatf("hold %0d: LAST_ERROR after an error", hold));
+      clear_last();
+      expect_last(cleared_value(CAUSE_FREE, tag), $sformatf("hold %0d: LAST_ERROR cleared by 80000000", hold));
+      write_register(REG_LAST_ERROR, 32'hFFFF_FFFF);
+      expect_last(cleared_value(CAUSE_FREE, tag), $sformatf("hold %0d: LAST_ERROR cleared again by ffffffff", hold));
+      free_error(2 + hold, 5, next_tag);
+      expect_last(last_error_value(CAUSE_FREE, next_tag), $sformatf("hold %0d: LAST_ERROR loaded after the clear", hold));
+      write_register(REG_LAST_ERROR, 32'hFFFF_FFFF);
+      expect_last(cleared_value(CAUSE_FREE, next_tag), $sformatf("hold %0d: LAST_ERROR cleared by ffffffff", hold));
+      expect_errors("clear_write_one", cleared_value(CAUSE_FREE, next_tag), cleared_value(CAUSE_FREE, next_tag));
+    end
+    set_ctrl(0);
+  endtask
+
+  // A write of LAST_ERROR with bit 31 clear changes nothing, so with ERROR_HOLD the valid bit still holds
+  task automatic clear_write_zero();
+    int tag;
+    int other;
+    bit [31:0] patterns [3];
+    sub_case("clear_write_zero");
+    patterns = '{32'h0000_0000, 32'h7FFF_FFFF, 32'h0000_5123};
+    for (int hold = 0; hold < 2; hold++) begin
+      set_ctrl(hold);
+      clear_last();
+      free_error(1, 3, tag);
+      foreach (patterns[index]) begin
+        write_register(REG_LAST_ERROR, patterns[index]);
+        expect_last(last_error_value(CAUSE_FREE, tag), $sformatf("hold %0d: LAST_ERROR after a write of %08x", hold,
+                                                                  patterns[index]));
+      end
+      free_error(3, 6, other);
+      expect_last(last_error_value(CAUSE_FREE, hold ? tag : other),
+                  $sformatf("hold %0d: LAST_ERROR after writes with bit 31 clear and one more error", hold));
+      clear_last();
+      write_register(REG_LAST_ERROR, 32'h7FFF_FFFF);
+      expect_last(cleared_value(CAUSE_FREE, hold ? tag : other),
+                  $sformatf("hold %0d: LAST_ERROR cleared, then written with bit 31 clear", hold));
+      expect_errors("clear_write_zero", cleared_value(CAUSE_FREE, hold ? tag : other),
+                    cleared_value(CAUSE_FREE, hold ? tag : other));
+    end
+    set_ctrl(0);
+  endtask
+
+  // With ERROR_HOLD, events of every cause are counted while LAST_ERROR keeps the first since the clear
+  task automatic hold_keeps_first();
+    int first_tag;
+    int tag;
+    int low_tag;
+    int high_tag;
+    int serial;
+    int parent_tag;
+    bit [63:0] word;
+    sub_case("hold_keeps_first");
+
+    // Valid set before ERROR_HOLD is, so the error from then is kept
+    set_ctrl(0);
+    free_error(2, 1, first_tag);
+    set_ctrl(1);
+    hold_parent(flow_in(0, 80), 3, serial);
+    parent_tag = model.parents[serial].tag;
+    word = unit_word(serial, 0, 4'h1, 14'd10);
+    word[13:12] = 2'b01;
+    void'(send(word, 0, cycle + 1));
+    void'(send(unit_word(serial, 3, 4'h1, 14'd10), 1, cycle + 1));
+    void'(send(unit_word(serial, 0, 4'h1, 14'd10), 2, cycle + 1));
+    void'(send(unit_word(serial, 0, 4'h2, 14'd10), 2, cycle + 2));
+    void'(send(zero_word(serial, 1, 4'h2), 3, cycle + 4));
+    void'(send(unit_word(serial, 1, 4'hA, 14'd10), 4, cycle + 5));
+    expected_errors[CAUSE_COUNT]++;
+    expected_errors[CAUSE_RANGE]++;
+    expected_errors[CAUSE_REPEAT]++;
+    expected_errors[CAUSE_RESERVED] += 2;
+    wait_ports_idle();
+    step(30);
+    expect_errors("hold_keeps_first, causes 2, 3, 4 and 6", last_error_value(CAUSE_FREE, first_tag),
+                  last_error_value(CAUSE_FREE, first_tag));
+    void'(send(unit_word(serial, 1, 4'h0, 14'd20), 5, cycle + 1));
+    void'(send(unit_word(serial, 2, 4'h0, 14'd30), 5, cycle + 2));
+    wait_release(serial, 300);
+    expect_summary(serial, 4'h1, "hold_keeps_first");
+    two_slice_error(0, 3, low_tag, high_tag);
+    timeout_error(1, tag);
+    expect_errors("hold_keeps_first, causes 1 and 5", last_error_value(CAUSE_FREE, first_tag),
+                  last_error_value(CAUSE_FREE, first_tag));
+
+    // Cleared: the first event loads, here the lower slice of two in one cycle, and stays
+    clear_last();
+    expect_last(cleared_value(CAUSE_FREE, first_tag), "hold_keeps_first: LAST_ERROR cleared");
+    two_slice_error(1, 3, low_tag, high_tag);
+    expect_last(last_error_value(CAUSE_FREE, low_tag), "hold_keeps_first: LAST_ERROR after two slices in one cycle");
+    free_error(0, 7, tag);
+    timeout_error(2, tag);
+    expect_errors("hold_keeps_first after the clear", last_error_value(CAUSE_FREE, low_tag),
+                  last_error_value(CAUSE_FREE, low_tag));
+
+    // The head timeout is held like any other, and loads like any other after a clear
+    clear_last();
+    timeout_error(3, tag);
+    free_error(0, 4, first_tag);
+    expect_errors("hold_keeps_first, a timeout first", last_error_value(CAUSE_TIMEOUT, tag),
+                  last_error_value(CAUSE_TIMEOUT, tag));
+    set_ctrl(0);
+  endtask
+
+  // One trial of a sweep: an error sent delay cycles after a cfg_clk edge and a register write raised at the next
+  // one, which the core performs a few cycles later. Gives the error's core cycle less the write's, as the
+  // registers' ports show them.
+  task automatic write_beside_error(input bit [15:0] address, input bit [31:0] data, input int delay, input int tag,
+                                    output int order, output longint distance);
+    order = -2;
+    distance = 0;
+    error_seen_at.delete();
+    error_seen_slices.delete();
+    write_seen_at = -1;
+    @(posedge cfg_clk);
+    fork
+      write_register(address, data);
+      begin
+        step(delay);
+        void'(send(free_word(tag, 4'h3), 2, cycle + 1));
+      end
+    join
+    step(30);
+    expected_errors[CAUSE_FREE]++;
+`ifdef ROU_EXTRA_PORTS_ONLY
+    order = -1;
+`else
+    if (write_seen_at < 0 || write_seen_address != address || write_seen_data != data) begin
+      note($sformatf("no write of %08x to %04x seen at the registers", data, address));
+    end else if (error_seen_at.size() != 1) begin
+      note($sformatf("%0d error events seen at the registers, one sent", error_seen_at.size()));
+    end else begin
+      distance = error_seen_at[0] - write_seen_at;
+      order = distance < 0 ? 0 : distance == 0 ? 1 : 2;
+    end
+`endif
+  endtask
+
+  // LAST_ERROR must read one of two values, as a trial whose order is not probed may give either; returns it
+  task automatic expect_last_either(input bit [31:0] first, input bit [31:0] second, input string name,
+                                    output bit [31:0] value);
+    read_register(REG_LAST_ERROR, value);
+    if (value !== first && value !== second) begin
+      note($sformatf("%s reads %08x, expected %08x or %08x", name, value, first, second));
+    end
+  endtask
+
+  // An error event in the core cycle of a clear sets valid and loads that error, with ERROR_HOLD clear or set.
+  // The clear's core cycle follows cfg_clk, which is asynchronous, so each trial starts at a cfg_clk edge and
+  // sends the error one cycle later than the trial before. Each trial is judged by the order that the probes
+  // found, and the sweep must find the same cycle.
+  task automatic error_in_clear_cycle();
+    int counts [1:6];
+    bit [31:0] last;
+    int previous_tag;
+    int tag;
+    int order;
+    longint distance;
+    int found [3];
+    bit [31:0] expected;
+    string orders [3];
+    sub_case("error_in_clear_cycle");
+    orders = '{"before", "in", "after"};
+    for (int hold = 0; hold < 2; hold++) begin
+      set_ctrl(hold);
+      found = '{0, 0, 0};
+      for (int round = 0; round < 3; round++) begin
+        for (int delay = 4; delay < 20; delay++) begin
+          // With ERROR_HOLD the earlier error is kept, unless the clear comes first
+          clear_last();
+          free_error(0, 1, previous_tag);
+          tag = free_tag_in(1, -1);
+          write_beside_error(REG_LAST_ERROR, 32'h8000_0000, delay, tag, order, distance);
+          if (order == -1) begin
+            expect_last_either(cleared_value(CAUSE_FREE, hold ? previous_tag : tag), last_error_value(CAUSE_FREE, tag),
+                               $sformatf("error_in_clear_cycle hold %0d: order not probed", hold), expected);
+            continue;
+          end
+          if (order < 0) begin
+            continue;
+          end
+          found[order]++;
+          expected = order == 0 ? cleared_value(CAUSE_FREE, hold ? previous_tag : tag) : last_error_value(CAUSE_FREE, tag);
+          expect_last(expected, $sformatf("error_in_clear_cycle hold %0d: error %s the clear's cycle (%0d)", hold,
+                                          orders[order], distance));
+        end
+      end
+      $display("  hold %0d: error before the clear's cycle in %0d trials, in it in %0d, after it in %0d", hold, found[0],
+               found[1], found[2]);
+`ifdef ROU_EXTRA_PORTS_ONLY
+      $display("  hold %0d: the order of each trial was not probed (ports only)", hold);
+`else
+      for (int index = 0; index < 3; index++) begin
+        if (found[index] == 0) begin
+          note($sformatf("error_in_clear_cycle hold %0d: no trial with the error %s the clear's cycle", hold,
+                         orders[index]));
+        end
+      end
+`endif
+    end
+    set_ctrl(0);
+    read_errors(counts, last);
+    compare_counts(counts, "error_in_clear_cycle");
+  endtask
+
+  // A write of ERROR_HOLD takes effect at the edge that performs it, so an error in that cycle is judged with the
+  // old value. Swept as above, from 0 to 1 and from 1 to 0, with the valid bit set by an earlier error.
+  task automatic hold_written_with_error();
+    int previous_tag;
+    int tag;
+    int next_tag;
+    int order;
+    longint distance;
+    int found [3];
+    bit old_hold;
+    bit judged_hold;
+    bit [31:0] expected;
+    string orders [3];
+    sub_case("hold_written_with_error");
+    orders = '{"before", "in", "after"};
+    for (int direction = 0; direction < 2; direction++) begin
+      old_hold = direction;
+      found = '{0, 0, 0};
+      for (int round = 0; round < 3; round++) begin
+        for (int delay = 4; delay < 20; delay++) begin
+          set_ctrl(old_hold);
+          clear_last();
+          free_error(0, 1, previous_tag);
+          tag = free_tag_in(1, -1);
+          write_beside_error(REG_CTRL, {30'h0, !old_hold, 1'b1}, delay, tag, order, distance);
+          if (order == -1) begin
+            expect_last_either(last_error_value(CAUSE_FREE, previous_tag), last_error_value(CAUSE_FREE, tag),
+                               $sformatf("hold_written_with_error %0d to %0d: order not probed", old_hold, !old_hold),
+                               expected);
+          end else if (order < 0) begin
+            continue;
+          end else begin
+            found[order]++;
+            judged_hold = order == 2 ? !old_hold : old_hold;
+            expected = judged_hold ? last_error_value(CAUSE_FREE, previous_tag) : last_error_value(CAUSE_FREE, tag);
+            expect_last(expected, $sformatf("hold_written_with_error %0d to %0d: error %s the write's cycle (%0d)",
+                                            old_hold, !old_hold, orders[order], distance));
+          end
+
+          // The next error meets the new value
+          free_error(2, 3, next_tag);
+          expect_last(old_hold ? last_error_value(CAUSE_FREE, next_tag) : expected,
+                      $sformatf("hold_written_with_error %0d to %0d: the error after", old_hold, !old_hold));
+        end
+      end
+      $display("  ERROR_HOLD %0d to %0d: error before the write's cycle in %0d trials, in it in %0d, after it in %0d",
+               old_hold, !old_hold, found[0], found[1], found[2]);
+`ifdef ROU_EXTRA_PORTS_ONLY
+      $display("  ERROR_HOLD %0d to %0d: the order of each trial was not probed (ports only)", old_hold, !old_hold);
+`else
+      for (int index = 0; index < 3; index++) begin
+        if (found[index] == 0) begin
+          note($sformatf("hold_written_with_error %0d to %0d: no trial with the error %s the write's cycle", old_hold,
+                         !old_hold, orders[index]));
+        end
+      end
+`endif
+    end
+    set_ctrl(0);
+  endtask
+
+  // With ERROR_HOLD clear, LAST_ERROR takes every event as in release 1.4, also right after the hold is dropped
+  task automatic hold_off_as_before();
+    int first_tag;
+    int tag;
+    int low_tag;
+    int high_tag;
+    sub_case("hold_off_as_before");
+    set_ctrl(1);
+    clear_last();
+    free_error(0, 0, first_tag);
+    free_error(1, 1, tag);
+    expect_last(last_error_value(CAUSE_FREE, first_tag), "hold_off_as_before: held first");
+    set_ctrl(0);
+    expect_last(last_error_value(CAUSE_FREE, first_tag), "hold_off_as_before: ERROR_HOLD cleared");
+    for (int slice = 0; slice < 4; slice++) begin
+      free_error(slice, 7 - slice, tag);
+      expect_last(last_error_value(CAUSE_FREE, tag), $sformatf("hold_off_as_before: error in slice %0d", slice));
+    end
+    two_slice_error(0, 2, low_tag, high_tag);
+    expect_last(last_error_value(CAUSE_FREE, low_tag), "hold_off_as_before: two slices in one cycle");
+    timeout_error(2, tag);
+    expect_last(last_error_value(CAUSE_TIMEOUT, tag), "hold_off_as_before: head timeout");
+    clear_last();
+    expect_last(cleared_value(CAUSE_TIMEOUT, tag), "hold_off_as_before: cleared");
+    free_error(3, 2, tag);
+    free_error(1, 4, tag);
+    expect_errors("hold_off_as_before", last_error_value(CAUSE_FREE, tag), last_error_value(CAUSE_FREE, tag));
   endtask
 
   // Closing checks: nothing held, every counter as counted
@@ -1168,6 +1955,26 @@
       reserved_in_timeout_drain();
       known = 1;
     end
+    if (test_name == "malformed" || test_name == "all") begin
+      zero_length_alone();
+      zero_length_last_unit();
+      zero_length_repeat();
+      zero_length_reserved();
+      zero_length_lower_causes();
+      reserved_in_timeout_drain(1);
+      zero_length_at_one_edge();
+      known = 1;
+    end
+    if (test_name == "error_hold" || test_name == "all") begin
+      hold_readback();
+      clear_write_one();
+      clear_write_zero();
+      hold_keeps_first();
+      error_in_clear_cycle();
+      hold_written_with_error();
+      hold_off_as_before();
+      known = 1;
+    end
     if (!known) begin
       note($sformatf("unknown test %s", test_name));
     end
@@ -1220,6 +2027,8 @@
     hold_tag = -1;
     held_on_tag = -1;
     last_ack_cycle = 0;
+    probe_edge = 0;
+    write_seen_at = -1;
     for (int cause = 1; cause <= 6; cause++) begin
       expected_errors[cause] = 0;
     end
