Registered scrub enables: the scan guard decides the scrub enable and scrub write a cycle ahead
and registers them, so that they reach every SRAM within a cycle at the functional clock.

--- a/rtl/ice_scan_guard.sv
+++ b/rtl/ice_scan_guard.sv
@@ -155,11 +155,21 @@
 
   // SRAM BLOCK AND SCRUB
   if (SRAMS) begin : g_srams
-    logic scrub_active;
-    logic scrub_writing;
-
-    assign scrub_active = flush && entry_count >= SCRUB_START && entry_count < ENTRY_END;
-    assign scrub_writing = scrub_active && entry_count != ENTRY_END - 12'd1;
+    logic scrub_next;
+    logic scrub_writing_next;
+    logic noscan_scrub_active;
+    logic noscan_scrub_writing;
+
+    // The scrub's enables come from flops, so that they reach every SRAM of the domain within a cycle
+    // of the functional clock. Each is decided a cycle ahead from the count, which steps once a cycle
+    // over the flush, and they stay off the chains, since a shift through them would write.
+    assign scrub_next = flush && entry_count >= SCRUB_START - 12'd1 && entry_count < ENTRY_END - 12'd1;
+    assign scrub_writing_next = scrub_next && entry_count != ENTRY_END - 12'd2;
+
+    always_ff @(posedge clk) begin
+      noscan_scrub_active <= scrub_next;
+      noscan_scrub_writing <= scrub_writing_next;
+    end
 
     (* keep *) OR2x2_ASAP7_75t_R u_sram_block (
       .A(mode),
@@ -168,12 +178,12 @@
     );
 
     (* keep *) BUFx2_ASAP7_75t_R u_scrub_enable (
-      .A(scrub_active),
+      .A(noscan_scrub_active),
       .Y(scrub_enable)
     );
 
     (* keep *) BUFx2_ASAP7_75t_R u_scrub_write (
-      .A(scrub_writing),
+      .A(noscan_scrub_writing),
       .Y(scrub_write)
     );
 
@@ -199,13 +209,23 @@
     end
   end
 
-  // The constraints of the functional mode hold these outputs at their closed values.
+  // The constraints of the functional mode hold these outputs at their closed values. The scrub
+  // enables come from flops, so they are closed from the cycle after one in which mode was low.
+  logic closed_before;
+
+  always_ff @(posedge clk) begin
+    closed_before <= !mode;
+  end
+
   always_ff @(posedge clk) begin
     if (checks_armed && !mode && !exit_active) begin
-      assert (!shift_enable && !count_shift_enable && chain_in == '0 && scan_out == '0
-              && !sram_block && !scrub_enable && !scrub_write)
+      assert (!shift_enable && !count_shift_enable && chain_in == '0 && scan_out == '0 && !sram_block)
         else $error("scan guard output open while scan_mode is low");
     end
+    if (checks_armed && !mode && closed_before) begin
+      assert (!scrub_enable && !scrub_write)
+        else $error("scan guard scrub enabled while scan_mode is low");
+    end
   end
 `endif
 
