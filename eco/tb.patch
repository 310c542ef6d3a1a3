Release 1.3 testbench: reserved status bit (cause 6), timeout flag in rel_info[19], ERR_STATUS_COUNT, and the status run

--- a/tb/rou_branch_gate_checks.sv
+++ b/tb/rou_branch_gate_checks.sv
@@ -362,7 +362,7 @@
     input logic [7:0]  completion_event,
     input logic        release_event,
     input logic [3:0]  error_valid,
-    input logic [14:0] cause_events,
+    input logic [17:0] cause_events,
     input logic [35:0] parents_held,
     input logic [3:0]  slice_free
 );
@@ -385,7 +385,7 @@
         else $error("BRANCH GATE rou_regs %m: closed while release_event is high");
     closed_error: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> error_valid == 4'd0)
         else $error("BRANCH GATE rou_regs %m: closed while error_valid is high");
-    closed_cause: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> cause_events == 15'd0)
+    closed_cause: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> cause_events == 18'd0)
         else $error("BRANCH GATE rou_regs %m: closed while cause_events is not zero");
     closed_parents: assert property (@(posedge clk) disable iff (!armed) !clock_enable |-> parents_held == parents_in_use)
         else $error("BRANCH GATE rou_regs %m: closed while parents_held would change");
@@ -529,7 +529,7 @@
     .completion_event (completion_event),
     .release_event    (release_event),
     .error_valid      (error_valid),
-    .cause_events     ({cause_events[5], cause_events[4], cause_events[3], cause_events[2], cause_events[1]}),
+    .cause_events     ({cause_events[6], cause_events[5], cause_events[4], cause_events[3], cause_events[2], cause_events[1]}),
     .parents_held     (parents_held),
     .slice_free       (slice_free)
 );
--- a/tb/rou_ref_model.sv
+++ b/tb/rou_ref_model.sv
@@ -15,6 +15,8 @@
   localparam int CAUSE_RANGE = 3;
   localparam int CAUSE_REPEAT = 4;
   localparam int CAUSE_TIMEOUT = 5;
+  localparam int CAUSE_RESERVED = 6;
+  localparam int CAUSES = 7;
 
   // Cycles from the pop of a timed-out head to its release at the port, with no stall
   localparam int TIMEOUT_SLACK = 80;
@@ -89,8 +91,8 @@
     longint dispatch_count;
     longint release_count;
     longint completion_count [PORTS];
-    int error_low [6];
-    int error_high [6];
+    int error_low [CAUSES];
+    int error_high [CAUSES];
     int error_total;
     int last_error_tag;
     int last_error_cause;
@@ -159,7 +161,7 @@
       for (int port = 0; port < PORTS; port++) begin
         completion_count[port] = 0;
       end
-      for (int cause = 0; cause < 6; cause++) begin
+      for (int cause = 0; cause < CAUSES; cause++) begin
         error_low[cause] = 0;
         error_high[cause] = 0;
       end
@@ -382,6 +384,8 @@
         cause = CAUSE_RANGE;
       end else if (parent.arrived[unit] || parent.maybe[unit]) begin
         cause = CAUSE_REPEAT;
+      end else if (word[17]) begin
+        cause = CAUSE_RESERVED;
       end
       ambiguous = freeable(parent, cycle);
       if (cause != 0) begin
@@ -390,7 +394,7 @@
         return cause;
       end
       parent.handle[unit] = word[63:32];
-      parent.unit_status[unit] = word[17:14];
+      parent.unit_status[unit] = {1'b0, word[16:14]};
       parent.unit_length[unit] = int'(word[31:18]);
       if (timeout_possible(parent, cycle)) begin
         // The head may be timing out already, and then this unit is dropped as to a free parent
@@ -478,9 +482,7 @@
           note($sformatf("parent %0d unit %0d handle %08x, expected zero", serial, unit, seen_handle));
         end
       end
-      if (timed) begin
-        status = 4'hF;
-      end
+      status[3] = timed;
       if (info[21:20] != 2'(parent.count - 1)) begin
         note($sformatf("parent %0d count-1 %0d, expected %0d", serial, info[21:20], parent.count - 1));
       end
--- a/tb/rou_slice_assertions.sv
+++ b/tb/rou_slice_assertions.sv
@@ -62,6 +62,7 @@
   input logic                 srel_valid,
   input logic                 srel_credit,
   input logic [7:0]           srel_parent,
+  input logic [21:0]          srel_info,
   input logic                 err_valid,
   input logic [2:0]           err_cause,
   input logic [7:0]           err_parent,
@@ -77,6 +78,7 @@
 
   localparam int FLOWS = 1 << FLOW_BITS;
   localparam int CAUSE_TIMEOUT = 5;
+  localparam int CAUSE_RESERVED = 6;
 
   // Edges with no transfer or credit at the ports and every created parent released, after
   // which the root gate must stay closed. The longest work left inside is M2 and M3 of the last
@@ -105,6 +107,10 @@
   bit          released_known [256];
   int          parent_flow [256];
 
+  // Releases flagged as timed out whose timeout error has not been seen yet
+  bit          timeout_flagged [256];
+  int          flagged_waiting = 0;
+
   // Quiet slice
   int          parents_held = 0;
   int          quiet_edges = 0;
@@ -140,7 +146,9 @@
     for (int parent = 0; parent < 256; parent++) begin
       released_known[parent] = 0;
       parent_flow[parent] = -1;
+      timeout_flagged[parent] = 0;
     end
+    flagged_waiting = 0;
     parents_held = 0;
   endfunction
 
@@ -207,6 +215,10 @@
         end
         ticks_as_head[srel_parent] = ticks_seen - head_ticks_from[srel_parent];
         released_known[srel_parent] = 1;
+        if (srel_info[19] === 1'b1) begin
+          timeout_flagged[srel_parent] = 1;
+          flagged_waiting++;
+        end
         parent_flow[srel_parent] = -1;
         parents_held--;
       end
@@ -217,7 +229,18 @@
           else $error("slice %s timed out parent %0d at edge %0d after %0d ticks at the head of its flow, at least %0d needed",
                       slice_path, err_parent, edge_number, released_known[err_parent] ? ticks_as_head[err_parent] : 0,
                       TIMEOUT_TICKS);
+
+        // The release itself carries the timeout flag, at this edge or before
+        timeout_error_flagged: assert (timeout_flagged[err_parent])
+          else $error("slice %s timed out parent %0d at edge %0d, but its release had srel_info[19] clear", slice_path,
+                      err_parent, edge_number);
+        if (timeout_flagged[err_parent]) begin
+          timeout_flagged[err_parent] = 0;
+          flagged_waiting--;
+        end
       end
+      error_cause_known: assert (err_valid !== 1'b1 || (err_cause >= 3'd1 && err_cause <= 3'(CAUSE_RESERVED)))
+        else $error("slice %s reported error cause %0d at edge %0d", slice_path, err_cause, edge_number);
 
       // Create: it enters the create queue in the cycle after the edge that samples it
       if (new_valid === 1'b1) begin
@@ -241,6 +264,14 @@
         quiet_edges++;
       end
       quiet_at_edge = quiet_edges >= QUIET_EDGES;
+
+      // Every release flagged as timed out has had its timeout error once the slice is quiet
+      timeout_flag_with_error: assert (!quiet_at_edge || flagged_waiting == 0)
+        else begin
+          $error("slice %s is quiet at edge %0d with %0d releases flagged as timed out and no timeout error", slice_path,
+                 edge_number, flagged_waiting);
+          flagged_waiting = 0;
+        end
     end
   end
 
@@ -286,6 +317,7 @@
   .srel_valid  (srel_valid),
   .srel_credit (srel_credit),
   .srel_parent (srel_parent),
+  .srel_info   (srel_info),
   .err_valid   (err_valid),
   .err_cause   (err_cause),
   .err_parent  (err_parent),
--- a/tb/rou_tb.sv
+++ b/tb/rou_tb.sv
@@ -16,7 +16,9 @@
   localparam bit [15:0] REG_STATUS = 16'h0008;
   localparam bit [15:0] REG_CONFIG = 16'h000C;
   localparam bit [15:0] REG_ERR_FREE = 16'h0010;
+  localparam bit [15:0] REG_ERR_REPEAT = 16'h001C;
   localparam bit [15:0] REG_LAST_ERROR = 16'h0024;
+  localparam bit [15:0] REG_ERR_STATUS = 16'h0028;
   localparam bit [15:0] REG_PARENTS_IN_USE = 16'h0030;
   localparam bit [15:0] REG_DISPATCH_COUNT = 16'h0040;
   localparam bit [15:0] REG_COMPLETION_COUNT = 16'h0044;
@@ -40,6 +42,7 @@
   localparam int PLAN_SAME_CYCLE = 7;
   localparam int PLAN_TAG_CYCLE = 8;
   localparam int PLAN_ONE_PORT = 9;
+  localparam int PLAN_RESERVED_LAST = 10;
 
   localparam int REL_ALWAYS = 0;
   localparam int REL_RANDOM = 1;
@@ -55,6 +58,10 @@
   localparam real CFG_RESET_NS = 40.0;
   localparam longint WATCHDOG_CYCLES = 150000;
 
+  // A cause 6 taken at a port reaches ERR_STATUS_COUNT within this many cycles, also behind
+  // a full crossbar, so a live read must include every one taken this long before cfg_req rose
+  localparam int ERROR_SETTLE = 96;
+
   typedef struct packed {
     longint not_before;
     logic [63:0] word;
@@ -200,6 +207,7 @@
   int delay_max;
   int default_plan;
   int error_percent;
+  int reserved_percent;
   bit completions_paused;
   bit [7:0] port_enable;
   bit port_affinity;
@@ -230,6 +238,7 @@
   longint unit_edge [int];
   longint release_edge [int];
   longint release_valid_edge [int];
+  bit [21:0] release_info [int];
   longint presented_edge [int];
   longint accept_edges [int][$];
   int accept_ports [int][$];
@@ -262,6 +271,7 @@
   bit cfg_at_once;
   longint request_count;
   longint ack_count;
+  int status_errors_at [ERROR_SETTLE];
 
   rou_port_assertions u_assertions (
     .core_clk       (core_clk),
@@ -364,10 +374,13 @@
     int choice;
     if (error_percent > 0 && random_below(100) < error_percent) begin
       // Lose units only while a short head timeout will recover them
-      choice = random_below(head_timeout_value != 0 && head_timeout_value < 1000 ? 4 : 3);
+      choice = random_below(head_timeout_value != 0 && head_timeout_value < 1000 ? 5 : 3);
       if (choice == 3) begin
         return PLAN_LOSE_LAST;
       end
+      if (choice == 4) begin
+        return PLAN_RESERVED_LAST;
+      end
       if (choice == 0) begin
         return count > 1 ? PLAN_REPEAT : PLAN_BAD_COUNT;
       end
@@ -379,16 +392,31 @@
     return default_plan;
   endfunction
 
+  function automatic bit [63:0] status_word(rou_parent parent, int unit, bit [3:0] status);
+    bit [31:0] handle;
+    bit [13:0] length;
+    handle = {4'($urandom), 26'(parent.serial), 2'(unit)};
+    length = 14'($urandom);
+    return {handle, length, status, 2'(parent.count - 1), 2'(unit), 10'(parent.tag)};
+  endfunction
+
+  // A status drawn on the reserved bit is sent as 0, so that the draws, and with them the traffic, stay those
+  // of release 1.2
   function automatic bit [63:0] unit_word(rou_parent parent, int unit);
     bit [31:0] handle;
     bit [13:0] length;
     bit [3:0] status;
     handle = {4'($urandom), 26'(parent.serial), 2'(unit)};
     length = 14'($urandom);
-    status = (random_below(4) == 0) ? 4'(1 << random_below(4)) : 4'h0;
+    status = (random_below(4) == 0) ? 4'(1 << random_below(4)) & 4'h7 : 4'h0;
     return {handle, length, status, 2'(parent.count - 1), 2'(unit), 10'(parent.tag)};
   endfunction
 
+  // Bit 17 set, with any status below it
+  function automatic bit [63:0] reserved_word(rou_parent parent, int unit);
+    return status_word(parent, unit, {1'b1, 3'($urandom)});
+  endfunction
+
   function automatic void add_item(bit [63:0] word, longint not_before, int port, int serial);
     completion_item_t item;
     item.not_before = not_before;
@@ -453,6 +481,14 @@
         end
         lost_word[serial] = unit_word(parent, parent.count - 1);
       end
+      PLAN_RESERVED_LAST: begin
+        port = random_below(8);
+        for (int unit = 0; unit < parent.count - 1; unit++) begin
+          add_item(unit_word(parent, unit), cycle + random_below(delay_max + 1), -1, serial);
+        end
+        add_item(reserved_word(parent, parent.count - 1), cycle + random_below(delay_max + 1), port, serial);
+        lost_word[serial] = unit_word(parent, parent.count - 1);
+      end
       PLAN_REPEAT, PLAN_BAD_COUNT, PLAN_RANGE: begin
         // One port keeps the injected word ahead of the parent's last unit
         port = random_below(8);
@@ -470,6 +506,9 @@
           word[13:12] = 2'(parent.count - 1 + 1 + random_below(3));
           word[63] = ~word[63];
         end
+        if (random_below(2) == 0) begin
+          word[17] = 1'b1;
+        end
         add_item(word, start, port, serial);
         add_item(unit_word(parent, order[parent.count - 1]), start, port, serial);
       end
@@ -487,7 +526,15 @@
       end
       default: begin
         for (int position = 0; position < parent.count; position++) begin
-          add_item(unit_word(parent, order[position]), cycle + random_below(delay_max + 1), -1, serial);
+          start = cycle + random_below(delay_max + 1);
+          if (reserved_percent > 0 && random_below(100) < reserved_percent) begin
+            // The unit sent again with bit 17 clear, on the same port so that it stays behind
+            port = random_below(8);
+            add_item(reserved_word(parent, order[position]), start, port, serial);
+            add_item(unit_word(parent, order[position]), start, port, serial);
+          end else begin
+            add_item(unit_word(parent, order[position]), start, -1, serial);
+          end
         end
       end
     endcase
@@ -602,6 +649,9 @@
     enable_off_known = 1;
     enable_off_from = cycle;
     head_timeout_value = 0;
+    for (int index = 0; index < ERROR_SETTLE; index++) begin
+      status_errors_at[index] = 0;
+    end
     core_resets++;
   endfunction
 
@@ -625,6 +675,7 @@
     end
     model.release_seen(rel_data, rel_info, cycle);
     release_edge[serial] = cycle;
+    release_info[serial] = rel_info;
     release_valid_edge[serial] = rel_valid_since;
     releases_total++;
   endfunction
@@ -777,6 +828,7 @@
       take_release();
       rel_valid_before = 0;
     end
+    status_errors_at[cycle % ERROR_SETTLE] = model.error_low[CAUSE_RESERVED];
 
     drive_inputs();
     cycle++;
@@ -847,7 +899,7 @@
     end
     cfg_abort = 0;
     cfg_phase = 1;
-    request_count = counter_value(address);
+    request_count = counter_value(address, 0);
     cfg_req <= 1'b1;
     cfg_write <= write;
     cfg_addr <= address;
@@ -863,7 +915,7 @@
         read_data = cfg_rdata;
         ack_time = $realtime;
         last_ack_cycle = cycle;
-        ack_count = counter_value(address);
+        ack_count = counter_value(address, 1);
         if ($isunknown(cfg_rdata) && !write) begin
           note($sformatf("cfg_rdata unknown for address %04x", address));
         end
@@ -941,8 +993,11 @@
     end
   endtask
 
-  // Expected value of a counter register from the model
-  function automatic longint counter_value(bit [15:0] address);
+  // Expected value of a counter register from the model, as a bound at the request or at the acknowledge
+  function automatic longint counter_value(bit [15:0] address, bit at_ack);
+    if (address == REG_ERR_STATUS) begin
+      return at_ack ? model.error_high[CAUSE_RESERVED] : status_errors_at[cycle % ERROR_SETTLE];
+    end
     if (address == REG_DISPATCH_COUNT) begin
       return model.dispatch_count;
     end
@@ -1025,6 +1080,7 @@
     delay_max = 8;
     default_plan = PLAN_NORMAL;
     error_percent = 0;
+    reserved_percent = 0;
     completions_paused = 0;
     port_enable = 8'hFF;
     port_affinity = 0;
@@ -1067,6 +1123,10 @@
     wait_cycles(20);
   endtask
 
+  function automatic bit [15:0] error_address(int cause);
+    return cause == CAUSE_RESERVED ? REG_ERR_STATUS : REG_ERR_FREE + 16'(4 * (cause - 1));
+  endfunction
+
   task automatic check_counters();
     bit [31:0] value;
     bit acked;
@@ -1080,8 +1140,8 @@
     end
     expect_register(REG_RELEASE_COUNT, 32'(model.release_count), "RELEASE_COUNT");
     sum = 0;
-    for (int cause = 1; cause <= 5; cause++) begin
-      cfg_read_register(REG_ERR_FREE + 16'(4 * (cause - 1)), value, acked);
+    for (int cause = 1; cause <= CAUSE_RESERVED; cause++) begin
+      cfg_read_register(error_address(cause), value, acked);
       sum += int'(value);
       if (acked && (int'(value) < model.error_low[cause] || int'(value) > model.error_high[cause])) begin
         note($sformatf("error counter of cause %0d reads %0d, expected %0d to %0d", cause, value, model.error_low[cause],
@@ -1098,7 +1158,7 @@
   task automatic expect_error_count(input int cause, input string name);
     bit [31:0] value;
     bit acked;
-    cfg_read_register(REG_ERR_FREE + 16'(4 * (cause - 1)), value, acked);
+    cfg_read_register(error_address(cause), value, acked);
     if (acked && (int'(value) < model.error_low[cause] || int'(value) > model.error_high[cause])) begin
       note($sformatf("%s reads %0d, expected %0d to %0d", name, value, model.error_low[cause], model.error_high[cause]));
     end
@@ -1129,9 +1189,9 @@
     drain(limit);
     model.end_check();
     check_counters();
-    $display("  %0d dispatches, %0d releases, errors by cause 1 to 5: %0d %0d %0d %0d %0d (at most), %0d core resets",
+    $display("  %0d dispatches, %0d releases, errors by cause 1 to 6: %0d %0d %0d %0d %0d %0d (at most), %0d core resets",
              model.dispatch_count, model.release_count, model.error_high[1], model.error_high[2], model.error_high[3],
-             model.error_high[4], model.error_high[5], core_resets);
+             model.error_high[4], model.error_high[5], model.error_high[6], core_resets);
   endtask
 
   // Directed stimulus
@@ -1535,6 +1595,7 @@
       expect_register(REG_DISPATCH_COUNT, 32'h0, "DISPATCH_COUNT after a core reset");
       expect_register(REG_RELEASE_COUNT, 32'h0, "RELEASE_COUNT after a core reset");
       expect_register(REG_LAST_ERROR, 32'h0, "LAST_ERROR after a core reset");
+      expect_register(REG_ERR_STATUS, 32'h0, "ERR_STATUS_COUNT after a core reset");
       cfg_write_register(REG_HEAD_TIMEOUT, 32'h0);
       enable_dispatch();
     end
@@ -1674,6 +1735,7 @@
     traffic_defaults();
     dispatch_percent = 50;
     delay_max = 12;
+    reserved_percent = 10;
     rel_mode = REL_RANDOM;
     rel_percent = 80;
     gen_on = 1;
@@ -2409,7 +2471,7 @@
     expect_register(REG_DISPATCH_COUNT, 32'(model.dispatch_count), "DISPATCH_COUNT after a write");
     cfg_write_register(REG_PARENTS_IN_USE + 16'h4, 32'hFFFF_FFFF);
     expect_register(REG_PARENTS_IN_USE + 16'h4, 32'h0, "PARENTS_IN_USE_1 after a write");
-    unmapped[0] = 16'h0028;
+    unmapped[0] = 16'h006C;
     unmapped[1] = 16'h002C;
     unmapped[2] = 16'h0068;
     unmapped[3] = 16'h0100;
@@ -2512,7 +2574,7 @@
   task automatic random_registers();
     int choice;
     while (!random_done) begin
-      choice = random_below(6);
+      choice = random_below(7);
       case (choice)
         0: expect_counter_live(REG_DISPATCH_COUNT, "DISPATCH_COUNT");
         1: expect_counter_live(REG_RELEASE_COUNT, "RELEASE_COUNT");
@@ -2522,6 +2584,7 @@
           wait_cycles(100 + random_below(300));
           cfg_write_register(REG_CTRL, 32'h1);
         end
+        4: expect_counter_live(REG_ERR_STATUS, "ERR_STATUS_COUNT");
         default: expect_register(REG_CONFIG, {12'h000, 4'd4, 8'h00, 8'(FLOWS_PER_SLICE)}, "CONFIG");
       endcase
       wait_cycles(50 + random_below(200));
@@ -2646,6 +2709,7 @@
     traffic_defaults();
     delay_max = 2;
     error_percent = 10;
+    reserved_percent = 5;
     gen_on = 1;
     wait_cycles(100);
     foreach (addresses[index]) begin
@@ -2895,6 +2959,469 @@
     finish_checks(3000);
   endtask
 
+  // Reserved status bit and the release summary
+
+  task automatic hold_parent(input int order_flow, input int count, output int serial);
+    queue_dispatch(order_flow, count, PLAN_HOLD, cycle, serial);
+    wait_tag(serial, 100);
+  endtask
+
+  function automatic int free_tag_in(int slice);
+    int tag;
+    tag = (slice << 8) | random_below(256);
+    while (model.tag_owner.exists(tag)) begin
+      tag = (slice << 8) | random_below(256);
+    end
+    return tag;
+  endfunction
+
+  task automatic expect_summary(input int serial, input bit timed, input bit [2:0] status, input string name);
+    if (release_info.exists(serial) && release_info[serial][19:16] != {timed, status}) begin
+      note($sformatf("%s: parent %0d released with rel_info[19:16] %x, expected %x", name, serial, release_info[serial][19:16],
+                     {timed, status}));
+    end
+  endtask
+
+  task automatic expect_last_error_of(input int cause, input int tag, input string name);
+    expect_register(REG_LAST_ERROR, {1'b1, 16'h0, 3'(cause), 2'b00, 10'(tag)}, name);
+  endtask
+
+  task automatic status_register_map();
+    sub_case("status_register_map");
+    expect_register(REG_ERR_STATUS, 32'h0, "ERR_STATUS_COUNT after reset");
+    cfg_write_register(REG_ERR_STATUS, 32'hFFFF_FFFF);
+    expect_register(REG_ERR_STATUS, 32'h0, "ERR_STATUS_COUNT after a write");
+    expect_register(16'h002A, 32'h0, "misaligned address 002A reads 0");
+  endtask
+
+  // Cause 6 alone leaves the merge word and the handles as they were
+  task automatic reserved_alone();
+    int serial;
+    int port;
+    rou_parent parent;
+    bit [63:0] word;
+    sub_case("reserved_alone");
+    for (int slice = 0; slice < 4; slice++) begin
+      hold_parent(flow_in(slice, 40 + slice), 2, serial);
+      parent = model.parents[serial];
+      port = (2 * slice + 1) % 8;
+      add_item(status_word(parent, 0, 4'hF), cycle + 1, port, serial);
+      wait_cycles(40);
+      expect_error_count(CAUSE_RESERVED, "ERR_STATUS_COUNT after a completion with bit 17");
+      expect_last_error_of(CAUSE_RESERVED, parent.tag, "LAST_ERROR after a completion with bit 17");
+      add_item(status_word(parent, 0, 4'h0), cycle, port, serial);
+      add_item(status_word(parent, 1, 4'h0), cycle + 4, port, serial);
+      wait_release(serial, 200);
+      expect_summary(serial, 0, 3'h0, "status of a dropped completion");
+    end
+
+    // Dropped and good words of one parent back to back on one port, through the merge bypass
+    for (int slice = 0; slice < 4; slice++) begin
+      hold_parent(flow_in(slice, 44 + slice), 3, serial);
+      parent = model.parents[serial];
+      port = slice;
+      add_item(status_word(parent, 0, 4'h1), cycle + 1, port, serial);
+      for (int unit = 1; unit < 3; unit++) begin
+        add_item(status_word(parent, unit, 4'hE), cycle + 1, port, serial);
+        add_item(status_word(parent, unit, 4'h0), cycle + 1, port, serial);
+      end
+      wait_release(serial, 200);
+      expect_summary(serial, 0, 3'h1, "status after dropped words back to back");
+    end
+    wait_cycles(30);
+    expect_error_count(CAUSE_RESERVED, "ERR_STATUS_COUNT after dropped words back to back");
+
+    cfg_write_register(REG_ERR_STATUS, 32'h0);
+    expect_error_count(CAUSE_RESERVED, "ERR_STATUS_COUNT after a write of 0");
+  endtask
+
+  // Bit 17 on a completion that also meets cause 1, 2, 3 or 4 counts under the lower cause alone
+  task automatic reserved_with_lower_causes();
+    int serial;
+    int slice;
+    int cause;
+    int count;
+    int tag;
+    bit [31:0] status_before;
+    bit [31:0] status_after;
+    bit acked;
+    rou_parent parent;
+    bit [63:0] word;
+    sub_case("reserved_with_lower_causes");
+    for (int trial = 0; trial < 16; trial++) begin
+      cause = 1 + trial % 4;
+      slice = (trial % 4 + trial / 4) % 4;
+      serial = -1;
+      cfg_read_register(REG_ERR_STATUS, status_before, acked);
+      case (cause)
+        CAUSE_FREE: begin
+          tag = free_tag_in(slice);
+          word = {32'hA600_0000 | 32'(trial), 14'd20, 4'h8 | 4'(trial), 2'(trial), 2'(trial / 4), 10'(tag)};
+        end
+        CAUSE_COUNT: begin
+          count = 1 + random_below(4);
+          hold_parent(flow_in(slice, 24 + trial), count, serial);
+          parent = model.parents[serial];
+          word = reserved_word(parent, random_below(count));
+          word[13:12] = 2'(count + random_below(3));
+        end
+        CAUSE_RANGE: begin
+          count = 1 + random_below(3);
+          hold_parent(flow_in(slice, 24 + trial), count, serial);
+          parent = model.parents[serial];
+          word = reserved_word(parent, count + random_below(4 - count));
+        end
+        default: begin
+          count = 2 + random_below(3);
+          hold_parent(flow_in(slice, 24 + trial), count, serial);
+          parent = model.parents[serial];
+          add_item(status_word(parent, 0, 4'h2), cycle, trial % 8, serial);
+          wait_cycles(30);
+          word = reserved_word(parent, 0);
+        end
+      endcase
+      if (serial >= 0) begin
+        tag = model.parents[serial].tag;
+      end
+      add_item(word, cycle + 1, trial % 8, serial);
+      wait_cycles(40);
+      expect_error_count(cause, $sformatf("error counter of cause %0d after a completion with it and bit 17", cause));
+      expect_error_count(CAUSE_RESERVED, $sformatf("ERR_STATUS_COUNT after cause %0d with bit 17", cause));
+      cfg_read_register(REG_ERR_STATUS, status_after, acked);
+      if (acked && status_after != status_before) begin
+        note($sformatf("ERR_STATUS_COUNT went from %0d to %0d over a completion of cause %0d with bit 17", status_before,
+                       status_after, cause));
+      end
+      expect_last_error_of(cause, tag, $sformatf("LAST_ERROR after cause %0d with bit 17", cause));
+      if (serial >= 0) begin
+        send_all_units(serial, cycle);
+        wait_release(serial, 200);
+        expect_summary(serial, 0, model.parents[serial].unit_status[0][2:0] | model.parents[serial].unit_status[1][2:0]
+                       | model.parents[serial].unit_status[2][2:0] | model.parents[serial].unit_status[3][2:0],
+                       "status after a dropped completion");
+      end
+    end
+  endtask
+
+  // Cause 6 in several slices in one cycle, alone and beside other causes
+  task automatic reserved_same_cycle();
+    int held [4];
+    int ports [8];
+    int kinds [4];
+    int tags [4];
+    int lowest;
+    int used;
+    rou_parent parent;
+    bit [63:0] word;
+    sub_case("reserved_same_cycle");
+    for (int slice = 0; slice < 4; slice++) begin
+      hold_parent(flow_in(slice, 50), 2, held[slice]);
+      parent = model.parents[held[slice]];
+      add_item(status_word(parent, 0, 4'h4), cycle, slice, held[slice]);
+    end
+    wait_cycles(40);
+    for (int trial = 0; trial < 12; trial++) begin
+      for (int port = 0; port < 8; port++) begin
+        ports[port] = port;
+      end
+      for (int position = 7; position > 0; position--) begin
+        int other;
+        int swap;
+        other = random_below(position + 1);
+        swap = ports[position];
+        ports[position] = ports[other];
+        ports[other] = swap;
+      end
+
+      // Kinds: 0 cause 6, 1 a repeat with bit 17 (cause 4), 2 a free parent (cause 1), 3 a wrong count (cause 2),
+      // 4 no completion
+      for (int slice = 0; slice < 4; slice++) begin
+        if (trial < 3) begin
+          kinds[slice] = 0;
+        end else if (trial < 9) begin
+          kinds[slice] = (trial + slice) % 4;
+        end else begin
+          kinds[slice] = (slice + trial) % 3 == 0 ? 4 : (slice + trial) % 2 == 0 ? 0 : 3;
+        end
+      end
+      lowest = -1;
+      used = 0;
+      for (int slice = 0; slice < 4; slice++) begin
+        parent = model.parents[held[slice]];
+        tags[slice] = parent.tag;
+        case (kinds[slice])
+          0: word = reserved_word(parent, 1);
+          1: begin
+            word = reserved_word(parent, 0);
+            word[63] = ~word[63];
+          end
+          2: begin
+            tags[slice] = free_tag_in(slice);
+            word = {32'hA700_0000 | 32'(trial), 14'd30, 4'h3, 2'b01, 2'b00, 10'(tags[slice])};
+          end
+          3: begin
+            word = status_word(parent, 1, 4'h0);
+            word[13:12] = 2'b10;
+          end
+          default: continue;
+        endcase
+        add_item(word, cycle + 2, ports[used], kinds[slice] == 2 ? 0 : held[slice]);
+        used++;
+        if (lowest < 0) begin
+          lowest = slice;
+        end
+      end
+      wait_cycles(60);
+      for (int index = 1; index < used; index++) begin
+        if (port_accept_edge[ports[index]] != port_accept_edge[ports[0]]) begin
+          note($sformatf("completions for errors in one cycle taken at edges %0d and %0d", port_accept_edge[ports[0]],
+                         port_accept_edge[ports[index]]));
+        end
+      end
+      expect_last_error_of(kinds[lowest] == 0 ? CAUSE_RESERVED : kinds[lowest] == 1 ? CAUSE_REPEAT :
+                           kinds[lowest] == 2 ? CAUSE_FREE : CAUSE_COUNT, tags[lowest], "LAST_ERROR after errors in one cycle");
+      expect_error_count(CAUSE_RESERVED, "ERR_STATUS_COUNT after errors in one cycle");
+      expect_error_count(CAUSE_REPEAT, "ERR_REPEAT_COUNT after errors in one cycle");
+      expect_error_count(CAUSE_FREE, "ERR_FREE_COUNT after errors in one cycle");
+      expect_error_count(CAUSE_COUNT, "ERR_COUNT_COUNT after errors in one cycle");
+    end
+    for (int slice = 0; slice < 4; slice++) begin
+      send_all_units(held[slice], cycle);
+    end
+    for (int slice = 0; slice < 4; slice++) begin
+      wait_release(held[slice], 200);
+      expect_summary(held[slice], 0, model.parents[held[slice]].unit_status[0][2:0] | model.parents[held[slice]].unit_status[1][2:0],
+                     "status after errors in one cycle");
+    end
+  endtask
+
+  // The last unit a parent needs comes with bit 17, so the parent waits for its head timeout
+  task automatic reserved_last_unit();
+    int serial;
+    int count;
+    int port;
+    bit [2:0] merged;
+    bit [3:0] status;
+    rou_parent parent;
+    bit [63:0] retry;
+    sub_case("reserved_last_unit");
+    cfg_write_register(REG_HEAD_TIMEOUT, 32'd40);
+    for (int trial = 0; trial < 12; trial++) begin
+      count = 1 + trial % 4;
+      port = (trial * 3) % 8;
+      hold_parent(flow_in(trial % 4, 36 + trial % 8), count, serial);
+      parent = model.parents[serial];
+      merged = 0;
+      for (int unit = 0; unit < count - 1; unit++) begin
+        status = 4'(random_below(8));
+        merged = merged | status[2:0];
+        add_item(status_word(parent, unit, status), cycle + unit, port, serial);
+      end
+      add_item(status_word(parent, count - 1, {1'b1, ~merged}), cycle + count, port, serial);
+      retry = status_word(parent, count - 1, 4'h0);
+      if (trial >= 8) begin
+        // Sent again with bit 17 clear before the timeout can start
+        add_item(retry, cycle + count + 10, port, serial);
+      end
+      wait_release(serial, 800);
+      if (trial >= 8) begin
+        expect_summary(serial, 0, merged, "parent whose last unit came again without bit 17");
+        continue;
+      end
+      if (release_edge.exists(serial) && !model.parents[serial].timed_out) begin
+        note($sformatf("parent %0d whose last unit had bit 17 was released without a timeout", serial));
+      end
+      expect_summary(serial, 1, merged, "parent timed out after its last unit had bit 17");
+      wait_cycles(30);
+      expect_error_count(CAUSE_RESERVED, "ERR_STATUS_COUNT after a last unit with bit 17");
+      expect_error_count(CAUSE_TIMEOUT, "ERR_TIMEOUT_COUNT after a last unit with bit 17");
+      expect_last_error_of(CAUSE_TIMEOUT, parent.tag, "LAST_ERROR after a last unit with bit 17");
+
+      // The retry now meets a free parent
+      add_item(retry, cycle, port, serial);
+      wait_cycles(40);
+      expect_error_count(CAUSE_FREE, "ERR_FREE_COUNT after a unit sent again after the timeout");
+    end
+    cfg_write_register(REG_HEAD_TIMEOUT, 32'd0);
+  endtask
+
+  // Timed-out parents whose arrived units all had status 0, or that received none
+  task automatic timeout_status_zero();
+    int parents [$];
+    int serial;
+    int index;
+    rou_parent parent;
+    sub_case("timeout_status_zero");
+    cfg_write_register(REG_HEAD_TIMEOUT, 32'd40);
+    index = 0;
+    for (int count = 1; count <= 4; count++) begin
+      for (int arrived = 0; arrived < count; arrived++) begin
+        hold_parent(flow_in(index % 4, 52 + index / 4), count, serial);
+        parent = model.parents[serial];
+        for (int unit = 0; unit < arrived; unit++) begin
+          add_item(status_word(parent, unit, 4'h0), cycle + unit, -1, serial);
+        end
+        parents.push_back(serial);
+        index++;
+      end
+    end
+    foreach (parents[position]) begin
+      wait_release(parents[position], 800);
+      expect_summary(parents[position], 1, 3'h0, "timed-out parent with status 0");
+    end
+    cfg_write_register(REG_HEAD_TIMEOUT, 32'd0);
+    wait_cycles(30);
+    expect_error_count(CAUSE_TIMEOUT, "ERR_TIMEOUT_COUNT after timeouts with status 0");
+  endtask
+
+  // Complete parents whose units OR to 7
+  task automatic complete_status_seven();
+    bit [3:0] patterns [7][4];
+    int counts [7];
+    int serial;
+    int parents [$];
+    rou_parent parent;
+    sub_case("complete_status_seven");
+    counts = '{1, 2, 2, 3, 4, 4, 3};
+    patterns = '{'{4'h7, 4'h0, 4'h0, 4'h0}, '{4'h3, 4'h4, 4'h0, 4'h0}, '{4'h5, 4'h2, 4'h0, 4'h0}, '{4'h1, 4'h2, 4'h4, 4'h0},
+                 '{4'h1, 4'h2, 4'h4, 4'h0}, '{4'h0, 4'h0, 4'h7, 4'h0}, '{4'h6, 4'h1, 4'h0, 4'h0}};
+    for (int trial = 0; trial < 14; trial++) begin
+      hold_parent(flow_in(trial % 4, 20 + trial), counts[trial % 7], serial);
+      parent = model.parents[serial];
+      for (int unit = 0; unit < parent.count; unit++) begin
+        // Second round: every unit at one edge on its own port
+        add_item(status_word(parent, unit, patterns[trial % 7][unit]), trial < 7 ? cycle + random_below(6) : cycle + 1,
+                 trial < 7 ? -1 : (trial + unit) % 8, serial);
+      end
+      parents.push_back(serial);
+    end
+    foreach (parents[position]) begin
+      wait_release(parents[position], 400);
+      expect_summary(parents[position], 0, 3'h7, "complete parent whose units OR to 7");
+    end
+  endtask
+
+  // ERR_STATUS_COUNT read while four slices count a cause 6 in every cycle
+  task automatic status_count_live();
+    int held [4];
+    longint stop_at;
+    bit [31:0] value;
+    bit [31:0] previous;
+    bit acked;
+    int reads;
+    sub_case("status_count_live");
+    for (int slice = 0; slice < 4; slice++) begin
+      hold_parent(flow_in(slice, 58), 2, held[slice]);
+    end
+    for (int step = 0; step < 600; step++) begin
+      for (int slice = 0; slice < 4; slice++) begin
+        add_item(reserved_word(model.parents[held[slice]], step % 2), cycle + 2 + step, 2 * slice, held[slice]);
+      end
+    end
+    stop_at = cycle + 560;
+    previous = 0;
+    reads = 0;
+    wait_cycles(40);
+    while (cycle < stop_at) begin
+      cfg_read_register(REG_ERR_STATUS, value, acked);
+      if (!acked) begin
+        continue;
+      end
+      reads++;
+      if (longint'(value) < request_count || longint'(value) > ack_count) begin
+        note($sformatf("ERR_STATUS_COUNT reads %0d while it counts, expected %0d to %0d", value, request_count, ack_count));
+      end
+      if (value <= previous) begin
+        note($sformatf("ERR_STATUS_COUNT reads %0d after %0d while four slices count", value, previous));
+      end
+      previous = value;
+    end
+    $display("  %0d reads of ERR_STATUS_COUNT while it counted, the last %0d", reads, previous);
+    while (!bench_idle()) begin
+      @(posedge core_clk);
+    end
+    wait_cycles(40);
+    expect_error_count(CAUSE_RESERVED, "ERR_STATUS_COUNT after four slices counted");
+    for (int slice = 0; slice < 4; slice++) begin
+      send_all_units(held[slice], cycle);
+    end
+    for (int slice = 0; slice < 4; slice++) begin
+      wait_release(held[slice], 200);
+    end
+  endtask
+
+  // A core reset while cause 6 events stream from every slice
+  task automatic reset_with_reserved();
+    int held [4];
+    rou_parent parent;
+    sub_case("reset_with_reserved");
+    for (int trial = 0; trial < 6; trial++) begin
+      for (int slice = 0; slice < 4; slice++) begin
+        hold_parent(flow_in(slice, 60 + trial % 4), 2, held[slice]);
+      end
+      for (int step = 0; step < 200; step++) begin
+        for (int slice = 0; slice < 4; slice++) begin
+          add_item(reserved_word(model.parents[held[slice]], 1), cycle + 2 + step, (2 * slice + trial) % 8, held[slice]);
+        end
+      end
+      wait_cycles(30 + 5 * trial);
+      #(0.2 * period_ns * (1 + trial % 4));
+      model.context_name = $sformatf("reset_with_reserved %0d", trial);
+      core_reset_pulse(CORE_RESET_CYCLES);
+      expect_register(REG_ERR_STATUS, 32'h0, "ERR_STATUS_COUNT after a core reset among cause 6 events");
+      expect_register(REG_LAST_ERROR, 32'h0, "LAST_ERROR after a core reset among cause 6 events");
+      wait_cycles(60);
+      expect_register(REG_ERR_STATUS, 32'h0, "ERR_STATUS_COUNT 60 cycles after a core reset");
+      expect_register(REG_ERR_REPEAT, 32'h0, "ERR_REPEAT_COUNT after a core reset");
+
+      // Counting starts again from zero
+      enable_dispatch();
+      for (int slice = 0; slice < 4; slice++) begin
+        hold_parent(flow_in(slice, 60 + trial % 4), 2, held[slice]);
+        parent = model.parents[held[slice]];
+        for (int repeat_index = 0; repeat_index <= trial; repeat_index++) begin
+          add_item(reserved_word(parent, repeat_index % 2), cycle + 1, slice, held[slice]);
+        end
+      end
+      wait_cycles(60);
+      expect_error_count(CAUSE_RESERVED, "ERR_STATUS_COUNT counting again after a core reset");
+      for (int slice = 0; slice < 4; slice++) begin
+        send_all_units(held[slice], cycle);
+      end
+      for (int slice = 0; slice < 4; slice++) begin
+        wait_release(held[slice], 200);
+      end
+    end
+  endtask
+
+  task automatic test_status();
+    power_on(0);
+    enable_dispatch();
+    traffic_defaults();
+
+    status_register_map();
+    reserved_alone();
+    reserved_with_lower_causes();
+    reserved_same_cycle();
+    reserved_last_unit();
+    timeout_status_zero();
+    complete_status_seven();
+    status_count_live();
+    reset_with_reserved();
+
+    // Bit 17 and other errors beside traffic, with live reads
+    sub_case("reserved_traffic");
+    dispatch_percent = 40;
+    error_percent = 5;
+    reserved_percent = 5;
+    gen_on = 1;
+    for (int read = 0; read < 12; read++) begin
+      wait_cycles(40 + random_below(80));
+      expect_counter_live(REG_ERR_STATUS, "ERR_STATUS_COUNT beside traffic");
+    end
+    finish_checks(3000);
+  endtask
+
   // Random traffic with settings that change every few hundred cycles
   task automatic test_random();
     power_on(seed % 2 == 0);
@@ -2933,13 +3460,14 @@
       count_fixed = random_below(5);
       delay_max = random_below(24);
       error_percent = random_below(3) == 0 ? random_below(10) : 0;
+      reserved_percent = random_below(3) == 0 ? 0 : 1 + random_below(3);
       rel_mode = random_below(3);
       rel_percent = 10 + random_below(90);
       if (random_below(4) == 0) begin
         default_plan = PLAN_SAME_CYCLE;
       end
-      $display("  phase %0d: dispatch %0d%%, flows %0d, count %0d, delay %0d, errors %0d%%, release mode %0d", phase,
-               dispatch_percent, flow_mode, count_fixed, delay_max, error_percent, rel_mode);
+      $display("  phase %0d: dispatch %0d%%, flows %0d, count %0d, delay %0d, errors %0d%%, reserved bit %0d%%, release mode %0d",
+               phase, dispatch_percent, flow_mode, count_fixed, delay_max, error_percent, reserved_percent, rel_mode);
       wait_cycles(400);
     end
   endtask
@@ -2968,6 +3496,7 @@
       "stalls": test_stalls();
       "directed": test_directed();
       "random": test_random();
+      "status": test_status();
       default: note($sformatf("unknown test %s", test_name));
     endcase
   endtask
