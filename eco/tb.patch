Release 1.5 testbench: a zero unit length is a malformed completion (cause 6) in the reference model, units drawn with a zero length are sent again, malformed copies of both kinds in the traffic, and ERROR_HOLD with the LAST_ERROR clear in the model and the register checks

--- a/tb/rou_ref_model.sv
+++ b/tb/rou_ref_model.sv
@@ -15,6 +15,7 @@
   localparam int CAUSE_RANGE = 3;
   localparam int CAUSE_REPEAT = 4;
   localparam int CAUSE_TIMEOUT = 5;
+  // Malformed completion: bit 17 set or a unit length of zero
   localparam int CAUSE_RESERVED = 6;
   localparam int CAUSES = 7;
 
@@ -24,6 +25,9 @@
   // A slice pops its timed-out heads one at a time, so each may follow the one before by this much
   localparam int TIMEOUT_GAP = 12;
 
+  // A completion's error reaches LAST_ERROR within this many cycles of its transfer, also behind a full crossbar
+  localparam int ERROR_DELAY = 96;
+
   class rou_parent;
     int serial;
     int order_flow;
@@ -100,6 +104,17 @@
     bit last_error_any;
     longint last_error_cycle;
     int last_error_port;
+
+    // ERROR_HOLD and the valid bit of LAST_ERROR. Writes of either are ambiguous against events that reach
+    // the register around them, so the window of recent writes is kept with the latest reach of any event.
+    bit error_hold;
+    bit last_error_valid;
+    bit last_error_valid_known;
+    longint write_from;
+    longint write_to;
+    bit write_clears;
+    bit write_holds;
+    longint event_latest;
     int unreleased [SLICES];
     int dispatched_last_edge [SLICES];
     longint last_accept_cycle;
@@ -172,6 +187,14 @@
       last_error_any = 0;
       last_error_cycle = -1000;
       last_error_port = -1;
+      error_hold = 0;
+      last_error_valid = 0;
+      last_error_valid_known = 1;
+      write_from = -100000;
+      write_to = -100000;
+      write_clears = 0;
+      write_holds = 0;
+      event_latest = -100000;
       for (int slice = 0; slice < SLICES; slice++) begin
         unreleased[slice] = 0;
         dispatched_last_edge[slice] = 0;
@@ -340,18 +363,101 @@
       end
     endfunction
 
-    // Events from different ports or slices a few cycles apart may reach LAST_ERROR in either order
-    function void last_error_set(int tag, int cause, bit certain, longint cycle, int port, int spacing);
+    // Events from different ports or slices a few cycles apart may reach LAST_ERROR in either order.
+    // A completion (port 0 to 7) reaches it after its transfer, a head timeout (port -1) before its release
+    // and not before from_cycle.
+    function void last_error_set(int tag, int cause, bit certain, longint cycle, int port, int spacing,
+                                 longint from_cycle = 0);
+      longint earliest;
+      longint latest;
+      bit near_write;
       if (last_error_any && cycle - last_error_cycle < spacing && (port < 0 || port != last_error_port ||
                                                                     (tag >> 8) != (last_error_tag >> 8))) begin
         certain = 0;
       end
+      if (port >= 0) begin
+        earliest = cycle + 1;
+        latest = cycle + ERROR_DELAY;
+      end else begin
+        earliest = from_cycle;
+        latest = cycle;
+      end
+      if (latest > event_latest) begin
+        event_latest = latest;
+      end
+      near_write = earliest <= write_to && latest >= write_from;
+
+      // Held: the first event since the clear stays, unless a later one may have come first
+      if (error_hold || (near_write && write_holds)) begin
+        last_error_any = 1;
+        if (near_write || !last_error_valid_known) begin
+          last_error_known = 0;
+        end else if (!last_error_valid) begin
+          last_error_tag = tag;
+          last_error_cause = cause;
+          last_error_known = certain;
+          last_error_cycle = cycle;
+          last_error_port = port;
+        end else if (!certain) begin
+          last_error_known = 0;
+        end
+        last_error_valid = 1;
+        last_error_valid_known = 1;
+        return;
+      end
+
       last_error_any = 1;
       last_error_tag = tag;
       last_error_cause = cause;
       last_error_known = certain;
       last_error_cycle = cycle;
       last_error_port = port;
+      last_error_valid = 1;
+      last_error_valid_known = !(near_write && write_clears);
+    endfunction
+
+    // An error event whose place among the others is not known, which ERROR_HOLD may have kept out
+    function void last_error_unsure();
+      last_error_known = 0;
+    endfunction
+
+    // Writes performed at a core edge from cycle from to cycle to. Writes close together share one window.
+    function void write_window(longint from, longint to, bit clears, bit holds);
+      if (write_to >= from - ERROR_DELAY - TIMEOUT_SLACK) begin
+        write_clears = write_clears | clears;
+        write_holds = write_holds | holds;
+      end else begin
+        write_from = from;
+        write_clears = clears;
+        write_holds = holds;
+      end
+      write_to = to;
+    endfunction
+
+    // LAST_ERROR written with bit 31 set: the valid bit clears and the fields stay
+    function void last_error_cleared(longint from, longint to);
+      write_window(from, to, 1, 0);
+      if (event_latest >= from) begin
+        last_error_valid_known = 0;
+        if (error_hold || write_holds) begin
+          last_error_known = 0;
+        end
+      end else begin
+        last_error_valid = 0;
+        last_error_valid_known = 1;
+      end
+    endfunction
+
+    // CTRL written; only a change of ERROR_HOLD matters here
+    function void error_hold_written(bit hold, longint from, longint to);
+      if (hold == error_hold) begin
+        return;
+      end
+      write_window(from, to, 0, 1);
+      if (event_latest >= from) begin
+        last_error_known = 0;
+      end
+      error_hold = hold;
     endfunction
 
     // Completion accepted at a port at edge cycle, giving the predicted cause (0 for a good unit)
@@ -384,7 +490,7 @@
         cause = CAUSE_RANGE;
       end else if (parent.arrived[unit] || parent.maybe[unit]) begin
         cause = CAUSE_REPEAT;
-      end else if (word[17]) begin
+      end else if (word[17] || word[31:18] == 14'd0) begin
         cause = CAUSE_RESERVED;
       end
       ambiguous = freeable(parent, cycle);
@@ -496,11 +602,11 @@
       // Error events that this outcome settles
       if (timed) begin
         error_expect(CAUSE_TIMEOUT, 1, 0);
-        last_error_set(parent.tag, CAUSE_TIMEOUT, 1, cycle, -1, 80);
+        last_error_set(parent.tag, CAUSE_TIMEOUT, 1, cycle, -1, 80, parent.head_low + 3 * longint'(timeout_period));
         for (int unit = 0; unit < 4; unit++) begin
           if (parent.maybe[unit] && !included[unit]) begin
             error_expect(CAUSE_FREE, 1, 0);
-            last_error_known = 0;
+            last_error_unsure();
           end
         end
       end
--- a/tb/rou_tb.sv
+++ b/tb/rou_tb.sv
@@ -67,6 +67,7 @@
     logic [63:0] word;
     int port;
     int serial;
+    bit again;
   } completion_item_t;
 
   // Ports
@@ -272,6 +273,9 @@
   longint request_count;
   longint ack_count;
   int status_errors_at [ERROR_SETTLE];
+  longint request_cycle;
+  bit error_hold_set;
+  int zero_length_resends;
 
   rou_port_assertions u_assertions (
     .core_clk       (core_clk),
@@ -417,12 +421,15 @@
     return status_word(parent, unit, {1'b1, 3'($urandom)});
   endfunction
 
-  function automatic void add_item(bit [63:0] word, longint not_before, int port, int serial);
+  // A unit whose drawn length is zero is dropped as malformed, and is sent again with a length unless the
+  // word was made malformed on purpose (again clear)
+  function automatic void add_item(bit [63:0] word, longint not_before, int port, int serial, bit again = 1);
     completion_item_t item;
     item.not_before = not_before;
     item.word = word;
     item.port = port;
     item.serial = serial;
+    item.again = again;
     pool[word[9:8]].push_back(item);
   endfunction
 
@@ -509,7 +516,10 @@
         if (random_below(2) == 0) begin
           word[17] = 1'b1;
         end
-        add_item(word, start, port, serial);
+        if (word[62]) begin
+          word[31:18] = 14'd0;
+        end
+        add_item(word, start, port, serial, 0);
         add_item(unit_word(parent, order[parent.count - 1]), start, port, serial);
       end
       PLAN_SAME_CYCLE: begin
@@ -528,9 +538,17 @@
         for (int position = 0; position < parent.count; position++) begin
           start = cycle + random_below(delay_max + 1);
           if (reserved_percent > 0 && random_below(100) < reserved_percent) begin
-            // The unit sent again with bit 17 clear, on the same port so that it stays behind
+            // The unit sent again well formed, on the same port so that it stays behind. Two random handle
+            // bits of the malformed copy choose bit 17 (half), a zero length, or both.
             port = random_below(8);
-            add_item(reserved_word(parent, order[position]), start, port, serial);
+            word = reserved_word(parent, order[position]);
+            if (word[61:60] == 2'b00) begin
+              word[17] = 1'b0;
+            end
+            if (!word[61]) begin
+              word[31:18] = 14'd0;
+            end
+            add_item(word, start, port, serial, 0);
             add_item(unit_word(parent, order[position]), start, port, serial);
           end else begin
             add_item(unit_word(parent, order[position]), start, -1, serial);
@@ -790,6 +808,12 @@
     for (int port = 0; port < 8; port++) begin
       if (presenting[port] && cmp_ready[port] === 1'b1) begin
         cause = model.completion(port, presented[port].word, cycle);
+        if (cause == CAUSE_RESERVED && presented[port].again && !presented[port].word[17]
+            && presented[port].word[31:18] == 14'd0) begin
+          add_item({presented[port].word[63:32], 14'd64, presented[port].word[17:0]}, cycle + 1, port,
+                   presented[port].serial);
+          zero_length_resends++;
+        end
         unit_edge[presented[port].serial] = cycle;
         accept_edges[presented[port].serial].push_back(cycle);
         accept_ports[presented[port].serial].push_back(port);
@@ -854,6 +878,7 @@
         item.word = {4'hC, 26'(serial), 2'b00, 14'($urandom), 4'h0, 2'(parent.count - 1), 2'b00, disp_tag};
         item.port = port;
         item.serial = serial;
+        item.again = 1;
         presented[port] = item;
         presenting[port] = 1;
         presented_edge[serial] = cycle;
@@ -899,6 +924,7 @@
     end
     cfg_abort = 0;
     cfg_phase = 1;
+    request_cycle = cycle;
     request_count = counter_value(address, 0);
     cfg_req <= 1'b1;
     cfg_write <= write;
@@ -960,6 +986,15 @@
       head_timeout_value = int'(data[30:0]);
     end
     cfg_access(1, address, data, unused, acked, ack_time);
+
+    // ERROR_HOLD and the LAST_ERROR clear. A write the master did not see acknowledged may or may not
+    // have been performed.
+    if (address == REG_CTRL) begin
+      model.error_hold_written(data[1], request_cycle, acked ? last_ack_cycle : cycle + ERROR_SETTLE);
+    end
+    if (address == REG_LAST_ERROR && data[31]) begin
+      model.last_error_cleared(request_cycle, acked ? last_ack_cycle : cycle + ERROR_SETTLE);
+    end
     if (address == REG_CTRL && !data[0] && acked) begin
       enable_off_known = 1;
       enable_off_from = last_ack_cycle;
@@ -1175,12 +1210,16 @@
       if (value != 0) begin
         note($sformatf("%s reads %08x with no error made", name, value));
       end
-    end else if (model.last_error_known) begin
-      if (value != {1'b1, 16'h0, 3'(model.last_error_cause), 2'b00, 10'(model.last_error_tag)}) begin
+    end else begin
+      if (model.last_error_known && value[30:0] != {16'h0, 3'(model.last_error_cause), 2'b00, 10'(model.last_error_tag)}) begin
         note($sformatf("%s reads %08x, expected cause %0d tag %03x", name, value, model.last_error_cause, model.last_error_tag));
       end
-    end else if (value[31] != 1'b1) begin
-      note($sformatf("%s reads %08x, expected its valid bit", name, value));
+      if (model.last_error_valid_known && value[31] != model.last_error_valid) begin
+        note($sformatf("%s reads %08x, expected valid bit %0d", name, value, model.last_error_valid));
+      end
+      if (value[30:15] != 0 || value[11:10] != 0) begin
+        note($sformatf("%s reads %08x with reserved bits set", name, value));
+      end
     end
   endtask
 
@@ -1192,6 +1231,13 @@
     $display("  %0d dispatches, %0d releases, errors by cause 1 to 6: %0d %0d %0d %0d %0d %0d (at most), %0d core resets",
              model.dispatch_count, model.release_count, model.error_high[1], model.error_high[2], model.error_high[3],
              model.error_high[4], model.error_high[5], model.error_high[6], core_resets);
+    $display("  %0d units drawn with a zero length, dropped and sent again", zero_length_resends);
+    if (!model.last_error_known) begin
+      $display("  LAST_ERROR checked without its fields, which the order of events left open");
+    end
+    if (!model.last_error_valid_known) begin
+      $display("  LAST_ERROR checked without its valid bit, which a clear among events left open");
+    end
   endtask
 
   // Directed stimulus
@@ -2461,7 +2507,7 @@
     expect_register(REG_LAST_ERROR, 32'h0, "LAST_ERROR before any error");
     expect_register(REG_STATUS, 32'h0000_001F, "STATUS when idle");
     cfg_write_register(REG_CTRL, 32'hFFFF_FFFF);
-    expect_register(REG_CTRL, 32'h1, "CTRL reserved bits");
+    expect_register(REG_CTRL, 32'h3, "CTRL reserved bits");
     cfg_write_register(REG_HEAD_TIMEOUT, 32'hFFFF_FFFF);
     expect_register(REG_HEAD_TIMEOUT, 32'hFFFF_FFFF, "HEAD_TIMEOUT holds 32 bits");
     cfg_write_register(REG_HEAD_TIMEOUT, 32'h0);
@@ -2483,7 +2529,7 @@
     end
     expect_register(16'h000F, 32'h0, "misaligned address 000F reads 0");
     cfg_write_register(16'h0002, 32'h0);
-    expect_register(REG_CTRL, 32'h1, "CTRL unchanged by a write to misaligned address 0002");
+    expect_register(REG_CTRL, 32'h3, "CTRL unchanged by a write to misaligned address 0002");
     cfg_write_register(REG_CTRL, 32'h0);
     expect_register(REG_CTRL, 32'h0, "CTRL cleared");
     wait_cycles(4);
@@ -2551,7 +2597,7 @@
     end
     cfg_write_register(REG_HEAD_TIMEOUT, 32'h0);
     cfg_write_register(REG_CTRL, 32'hFFFF_FFFF);
-    expect_register(REG_CTRL, 32'h1, "CTRL in test mode");
+    expect_register(REG_CTRL, 32'h3, "CTRL in test mode");
     expect_register(REG_CONFIG, {12'h000, 4'd4, 8'h00, 8'(FLOWS_PER_SLICE)}, "CONFIG in test mode");
 
     // Back to func through both resets
@@ -2565,6 +2611,7 @@
     join
     wait_live();
     expect_register(REG_HEAD_TIMEOUT, 32'h0, "HEAD_TIMEOUT after leaving test mode");
+    expect_register(REG_CTRL, 32'h0, "CTRL, ERROR_HOLD included, after leaving test mode");
     enable_dispatch();
   endtask
 
@@ -2573,6 +2620,9 @@
 
   task automatic random_registers();
     int choice;
+    int hold_turns;
+    hold_turns = 0;
+    error_hold_set = 0;
     while (!random_done) begin
       choice = random_below(7);
       case (choice)
@@ -2580,11 +2630,21 @@
         1: expect_counter_live(REG_RELEASE_COUNT, "RELEASE_COUNT");
         2: expect_counter_live(REG_COMPLETION_COUNT + 16'(4 * random_below(8)), "COMPLETION_COUNT");
         3: begin
-          cfg_write_register(REG_CTRL, 32'h0);
+          cfg_write_register(REG_CTRL, {30'h0, error_hold_set, 1'b0});
           wait_cycles(100 + random_below(300));
-          cfg_write_register(REG_CTRL, 32'h1);
+          cfg_write_register(REG_CTRL, {30'h0, error_hold_set, 1'b1});
         end
         4: expect_counter_live(REG_ERR_STATUS, "ERR_STATUS_COUNT");
+        6: begin
+          // ERROR_HOLD turned over every other time, and LAST_ERROR cleared in between
+          hold_turns++;
+          if (hold_turns % 2 == 1) begin
+            error_hold_set = !error_hold_set;
+            cfg_write_register(REG_CTRL, {30'h0, error_hold_set, 1'b1});
+          end else begin
+            cfg_write_register(REG_LAST_ERROR, 32'h8000_0000);
+          end
+        end
         default: expect_register(REG_CONFIG, {12'h000, 4'd4, 8'h00, 8'(FLOWS_PER_SLICE)}, "CONFIG");
       endcase
       wait_cycles(50 + random_below(200));
@@ -3409,7 +3469,8 @@
     status_count_live();
     reset_with_reserved();
 
-    // Bit 17 and other errors beside traffic, with live reads
+    // Malformed words and other errors beside traffic, with live reads, ERROR_HOLD set for a while and
+    // LAST_ERROR cleared under it
     sub_case("reserved_traffic");
     dispatch_percent = 40;
     error_percent = 5;
@@ -3418,7 +3479,14 @@
     for (int read = 0; read < 12; read++) begin
       wait_cycles(40 + random_below(80));
       expect_counter_live(REG_ERR_STATUS, "ERR_STATUS_COUNT beside traffic");
+      if (read == 4) begin
+        cfg_write_register(REG_CTRL, 32'h3);
+      end
+      if (read == 8) begin
+        cfg_write_register(REG_LAST_ERROR, 32'h8000_0000);
+      end
     end
+    cfg_write_register(REG_CTRL, 32'h1);
     finish_checks(3000);
   endtask
 
@@ -3567,6 +3635,9 @@
       port_accept_edge[port] = -1;
     end
     last_ack_cycle = 0;
+    request_cycle = 0;
+    error_hold_set = 0;
+    zero_length_resends = 0;
     head_timeout_value = 0;
     enable_off_known = 1;
     enable_off_from = 0;
