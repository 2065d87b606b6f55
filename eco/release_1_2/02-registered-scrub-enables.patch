Registered scrub enables: the scan guard decides the scrub enable and scrub write a cycle ahead
and registers them, so that they reach every SRAM within a cycle at the functional clock. The
decision takes the next cycle's flush from the synchronizer's second stage and the ready flag, so
the SRAMs see 1.1's scrub controls in every cycle, also when scan_mode falls in mid-scrub, and
1.1's check of the guard's closed outputs holds unchanged.

--- a/rtl/ice_scan_guard.sv
+++ b/rtl/ice_scan_guard.sv
@@ -155,11 +155,25 @@
 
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
+    // of the functional clock, and they stay off the chains, since a shift through them would write.
+    // Each is decided a cycle ahead from what the next cycle's flush and count will be: the third stage
+    // takes the second, the open flag rises with ready, and the count steps once a cycle while the
+    // third stage is high. So the enables are 1.1's in every cycle, also when scan_mode falls in the
+    // scrub, and they settle to 0 at the third edge after power-up with scan_mode low, as 1.1's do.
+    assign scrub_next = flush && noscan_mode_second_stage && !ready
+                        && entry_count >= SCRUB_START - 12'd1 && entry_count < ENTRY_END - 12'd1;
+    assign scrub_writing_next = scrub_next && entry_count != ENTRY_END - 12'd2;
+
+    always_ff @(posedge clk) begin
+      noscan_scrub_active <= scrub_next;
+      noscan_scrub_writing <= scrub_writing_next;
+    end
 
     (* keep *) OR2x2_ASAP7_75t_R u_sram_block (
       .A(mode),
@@ -168,12 +182,12 @@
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
 
