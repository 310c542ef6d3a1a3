Release 1.5 RTL: a zero unit length is a malformed completion (cause 6) in the slice; ERROR_HOLD in CTRL[1] and a write-one-to-clear valid bit in LAST_ERROR at the top

--- a/rtl/slice/rou_slice_merge.v
+++ b/rtl/slice/rou_slice_merge.v
@@ -42,8 +42,10 @@
     output reg  [63:0] m3_row
 );
 
-    // Completion fields
+    // Completion fields. Bit 3 of the status is reserved, so M1 keeps the malformed
+    // flag there: the reserved bit set or a unit length of zero.
     wire [7:0]  m0_parent = m0_data[7:0];
+    wire        m0_malformed = m0_data[15] | (m0_data[29:16] == 14'd0);
 
     // M1 registers
     reg  [7:0]  m1_parent;
@@ -90,7 +92,7 @@
         m1_upper <= m0_parent[0];
         m1_unit <= m0_data[9:8];
         m1_count <= m0_data[11:10];
-        m1_status <= m0_data[15:12];
+        m1_status <= {m0_malformed, m0_data[14:12]};
         m1_length <= m0_data[29:16];
         m1_handle <= m0_data[61:30];
         m1_allocated <= m0_allocated;
@@ -153,14 +155,14 @@
     wire [31:0] older_other = m1_row_hit3 ? m3_other : sram_other;
     wire [31:0] other_half = from_m2 ? m2_other : older_other;
 
-    // M1: checks, lowest cause first. The reserved status bit (cause 6) ranks below a repeated unit
+    // M1: checks, lowest cause first. A malformed unit (cause 6) ranks below a repeated unit
     wire        cause_free = ~m1_allocated | m1_timing_out;
     wire        cause_count = m1_count != m1_parent_count;
     wire        cause_range = m1_unit > m1_parent_count;
-    wire        cause_reserved = m1_status[3];
+    wire        cause_malformed = m1_status[3];
     wire        early_error = cause_free | cause_count | cause_range;
     wire [2:0]  early_cause = cause_free ? 3'd1 : cause_count ? 3'd2 : 3'd3;
-    wire        late_error = merged[33] | cause_reserved;
+    wire        late_error = merged[33] | cause_malformed;
     wire [2:0]  late_cause = merged[33] ? 3'd4 : 3'd6;
     wire        accepted = m1_valid & ~early_error & ~late_error;
 
--- a/rtl/slice/rou_slice_release.v
+++ b/rtl/slice/rou_slice_release.v
@@ -28,7 +28,7 @@
     wire [2:0]  initial_remaining = {1'b0, r1_count} + 3'd1;
     wire [31:0] word = r1_fresh ? {27'd0, r1_count, initial_remaining} : stored_word;
 
-    // Units with the reserved status bit are dropped, so bit 3 of the merged status is free to mark a timeout
+    // Malformed units are dropped, so bit 3 of the merged status is free to mark a timeout
     wire        complete = word[2:0] == 3'd0;
     wire [3:0]  status = {~complete, word[11:9]};
 
--- a/rtl/top/rou_regs.v
+++ b/rtl/top/rou_regs.v
@@ -1,6 +1,7 @@
 // Core-domain registers and event counters behind the register port.
 // Events are registered on arrival and counted one cycle later, and error events are
-// counted by cause with up to four in a cycle. LAST_ERROR takes the lowest slice of a cycle.
+// counted by cause with up to four in a cycle. LAST_ERROR takes the lowest slice of a cycle,
+// unless ERROR_HOLD keeps the first error since its valid bit was cleared.
 `default_nettype none
 
 module rou_regs #(
@@ -53,20 +54,25 @@
 
     // Writable registers
     reg        enable;
+    reg        error_hold;
     reg [31:0] timeout_period;
     wire       write_ctrl;
     wire       write_timeout;
+    wire       clear_last;
 
     assign write_ctrl = access_write & (access_address == ADDRESS_CTRL);
     assign write_timeout = access_write & (access_address == ADDRESS_HEAD_TIMEOUT);
+    assign clear_last = access_write & (access_address == ADDRESS_LAST_ERROR) & access_write_data[31];
 
     always @(posedge gated_clk) begin
         if (!rst_n) begin
             enable <= 1'b0;
+            error_hold <= 1'b0;
             timeout_period <= 32'd0;
         end else begin
             if (write_ctrl) begin
                 enable <= access_write_data[0];
+                error_hold <= access_write_data[1];
             end
             if (write_timeout) begin
                 timeout_period <= access_write_data;
@@ -176,14 +182,23 @@
         end
     endgenerate
 
-    // Last error, lowest slice first
+    // Last error, lowest slice first. The valid bit reads as an error taken since reset and not
+    // cleared since, so a clear changes only last_cleared. A clear in the cycle of an error loses
+    // to the error.
     reg        last_valid;
+    reg        last_cleared;
     reg [2:0]  last_cause;
     reg [9:0]  last_tag;
     reg [1:0]  first_slice;
     wire       any_error;
+    wire       valid_bit;
+    wire       held;
+    wire       load_last;
 
     assign any_error = |error_valid;
+    assign valid_bit = last_valid & ~last_cleared;
+    assign held = error_hold & valid_bit & ~clear_last;
+    assign load_last = any_error & ~held;
 
     always @(*) begin
         casez (error_valid)
@@ -199,13 +214,23 @@
             last_valid <= 1'b0;
             last_cause <= 3'd0;
             last_tag <= 10'd0;
-        end else if (any_error) begin
+        end else if (load_last) begin
             last_valid <= 1'b1;
             last_cause <= error_cause[3*first_slice +: 3];
             last_tag <= {first_slice, error_parent[8*first_slice +: 8]};
         end
     end
 
+    always @(posedge gated_clk) begin
+        if (!rst_n) begin
+            last_cleared <= 1'b0;
+        end else if (load_last) begin
+            last_cleared <= 1'b0;
+        end else if (clear_last) begin
+            last_cleared <= 1'b1;
+        end
+    end
+
     // Clock enable: a write, an event arriving or being counted, or a copied status that differs.
     // The error cause and parent copies follow their slices only while an error is reported, which
     // is the only time they are read.
@@ -223,7 +248,7 @@
     always @(*) begin
         access_read_data = 32'd0;
         case (access_address)
-            ADDRESS_CTRL: access_read_data = {31'd0, enable};
+            ADDRESS_CTRL: access_read_data = {30'd0, error_hold, enable};
             ADDRESS_HEAD_TIMEOUT: access_read_data = timeout_period;
             ADDRESS_STATUS: access_read_data = {27'd0, slice_free, 1'b1};
             ADDRESS_CONFIG: access_read_data = {12'd0, 4'd4, 8'd0, FLOWS};
@@ -232,7 +257,7 @@
             ADDRESS_ERROR_BASE + 16'h0008: access_read_data = error_count[3];
             ADDRESS_ERROR_BASE + 16'h000C: access_read_data = error_count[4];
             ADDRESS_ERROR_BASE + 16'h0010: access_read_data = error_count[5];
-            ADDRESS_LAST_ERROR: access_read_data = {last_valid, 16'd0, last_cause, 2'd0, last_tag};
+            ADDRESS_LAST_ERROR: access_read_data = {valid_bit, 16'd0, last_cause, 2'd0, last_tag};
             ADDRESS_ERROR_STATUS: access_read_data = error_count[6];
             ADDRESS_PARENTS_BASE: access_read_data = {23'd0, parents_held[8:0]};
             ADDRESS_PARENTS_BASE + 16'h0004: access_read_data = {23'd0, parents_held[17:9]};
