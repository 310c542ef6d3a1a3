Release 1.3: reserved completion status bit 17 (error cause 6), timeout flag in rel_info[19], ERR_STATUS_COUNT at 0x0028

--- a/rtl/slice/rou_slice_merge.v
+++ b/rtl/slice/rou_slice_merge.v
@@ -153,13 +153,16 @@
     wire [31:0] older_other = m1_row_hit3 ? m3_other : sram_other;
     wire [31:0] other_half = from_m2 ? m2_other : older_other;
 
-    // M1: checks, lowest cause first
+    // M1: checks, lowest cause first. The reserved status bit (cause 6) ranks below a repeated unit
     wire        cause_free = ~m1_allocated | m1_timing_out;
     wire        cause_count = m1_count != m1_parent_count;
     wire        cause_range = m1_unit > m1_parent_count;
+    wire        cause_reserved = m1_status[3];
     wire        early_error = cause_free | cause_count | cause_range;
     wire [2:0]  early_cause = cause_free ? 3'd1 : cause_count ? 3'd2 : 3'd3;
-    wire        accepted = m1_valid & ~early_error & ~merged[33];
+    wire        late_error = merged[33] | cause_reserved;
+    wire [2:0]  late_cause = merged[33] ? 3'd4 : 3'd6;
+    wire        accepted = m1_valid & ~early_error & ~late_error;
 
     always @(posedge clk) begin
         if (!reset_n) begin
@@ -169,7 +172,7 @@
         end else begin
             m2_write <= accepted;
             m2_done <= accepted & merged[32];
-            error_valid <= m1_valid & (early_error | merged[33]);
+            error_valid <= m1_valid & (early_error | late_error);
         end
     end
 
@@ -178,7 +181,7 @@
         m2_unit <= m1_unit;
         m2_handle <= m1_handle;
         m2_row <= m1_upper ? {merged[31:0], other_half} : {other_half, merged[31:0]};
-        error_cause <= early_error ? early_cause : 3'd4;
+        error_cause <= early_error ? early_cause : late_cause;
     end
 
     // M2: write back both copies and the handle
--- a/rtl/slice/rou_slice_release.v
+++ b/rtl/slice/rou_slice_release.v
@@ -28,8 +28,9 @@
     wire [2:0]  initial_remaining = {1'b0, r1_count} + 3'd1;
     wire [31:0] word = r1_fresh ? {27'd0, r1_count, initial_remaining} : stored_word;
 
+    // Units with the reserved status bit are dropped, so bit 3 of the merged status is free to mark a timeout
     wire        complete = word[2:0] == 3'd0;
-    wire [3:0]  status = complete ? word[12:9] : 4'hf;
+    wire [3:0]  status = {~complete, word[11:9]};
 
     wire [127:0] arrived_handles = handle_data & {{32{word[8]}}, {32{word[7]}}, {32{word[6]}}, {32{word[5]}}};
 
--- a/rtl/top/rou_regs.v
+++ b/rtl/top/rou_regs.v
@@ -34,6 +34,7 @@
     localparam [15:0] ADDRESS_CONFIG = 16'h000C;
     localparam [15:0] ADDRESS_ERROR_BASE = 16'h0010;
     localparam [15:0] ADDRESS_LAST_ERROR = 16'h0024;
+    localparam [15:0] ADDRESS_ERROR_STATUS = 16'h0028;
     localparam [15:0] ADDRESS_PARENTS_BASE = 16'h0030;
     localparam [15:0] ADDRESS_DISPATCH_COUNT = 16'h0040;
     localparam [15:0] ADDRESS_COMPLETION_BASE = 16'h0044;
@@ -147,12 +148,12 @@
     endgenerate
 
     // Error counts by cause, each summed over the four slices
-    reg [2:0]  cause_events [1:5];
-    reg [31:0] error_count [1:5];
+    reg [2:0]  cause_events [1:6];
+    reg [31:0] error_count [1:6];
 
     genvar cause;
     generate
-        for (cause = 1; cause <= 5; cause = cause + 1) begin : g_cause
+        for (cause = 1; cause <= 6; cause = cause + 1) begin : g_cause
             reg [2:0] events;
             integer   slice;
 
@@ -210,7 +211,7 @@
     // is the only time they are read.
     wire counting = dispatch_event | (|completion_event) | release_event | (|error_valid) |
                     (|cause_events[1]) | (|cause_events[2]) | (|cause_events[3]) | (|cause_events[4]) |
-                    (|cause_events[5]);
+                    (|cause_events[5]) | (|cause_events[6]);
     wire arriving = dispatch_accept | release_accept | (|err_valid);
     wire status_moved = (parents_held != parents_in_use) | (slice_free != slice_has_free);
 
@@ -232,6 +233,7 @@
             ADDRESS_ERROR_BASE + 16'h000C: access_read_data = error_count[4];
             ADDRESS_ERROR_BASE + 16'h0010: access_read_data = error_count[5];
             ADDRESS_LAST_ERROR: access_read_data = {last_valid, 16'd0, last_cause, 2'd0, last_tag};
+            ADDRESS_ERROR_STATUS: access_read_data = error_count[6];
             ADDRESS_PARENTS_BASE: access_read_data = {23'd0, parents_held[8:0]};
             ADDRESS_PARENTS_BASE + 16'h0004: access_read_data = {23'd0, parents_held[17:9]};
             ADDRESS_PARENTS_BASE + 16'h0008: access_read_data = {23'd0, parents_held[26:18]};
