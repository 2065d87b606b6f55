Scrub writes zeros: each SRAM wrapper forces its write data to 0 while the scan guard scrubs,
so the scrub no longer writes back what the write registers hold.

--- a/rtl/ice_sram_64x256.sv
+++ b/rtl/ice_sram_64x256.sv
@@ -1,4 +1,4 @@
-// Single-port 64x256 SRAM; the scan guard blocks it during a test session and scrubs it on entry.
+// Single-port 64x256 SRAM; the scan guard blocks it during a test session and scrubs it to zeros on entry.
 module ice_sram_64x256
   import ice_pkg::*;
 (
@@ -18,7 +18,7 @@
     .ce_in(sram_guard.scrub_enable || (enable && !sram_guard.block)),
     .we_in(sram_guard.scrub_enable ? sram_guard.scrub_write : write),
     .addr_in(sram_guard.scrub_enable ? sram_guard.scrub_address[5:0] : address),
-    .wd_in(write_data),
+    .wd_in(sram_guard.scrub_enable ? '0 : write_data),
     .rd_out(macro_read_data)
   );
 
--- a/rtl/ice_sram_256x128.sv
+++ b/rtl/ice_sram_256x128.sv
@@ -1,4 +1,4 @@
-// Single-port 256x128 SRAM; the scan guard blocks it during a test session and scrubs it on entry.
+// Single-port 256x128 SRAM; the scan guard blocks it during a test session and scrubs it to zeros on entry.
 module ice_sram_256x128
   import ice_pkg::*;
 (
@@ -18,7 +18,7 @@
     .ce_in(sram_guard.scrub_enable || (enable && !sram_guard.block)),
     .we_in(sram_guard.scrub_enable ? sram_guard.scrub_write : write),
     .addr_in(sram_guard.scrub_enable ? sram_guard.scrub_address : address),
-    .wd_in(write_data),
+    .wd_in(sram_guard.scrub_enable ? '0 : write_data),
     .rd_out(macro_read_data)
   );
 
--- a/rtl/ice_sram_256x32.sv
+++ b/rtl/ice_sram_256x32.sv
@@ -1,4 +1,4 @@
-// Single-port 256x32 SRAM; the scan guard blocks it during a test session and scrubs it on entry.
+// Single-port 256x32 SRAM; the scan guard blocks it during a test session and scrubs it to zeros on entry.
 module ice_sram_256x32
   import ice_pkg::*;
 (
@@ -18,7 +18,7 @@
     .ce_in(sram_guard.scrub_enable || (enable && !sram_guard.block)),
     .we_in(sram_guard.scrub_enable ? sram_guard.scrub_write : write),
     .addr_in(sram_guard.scrub_enable ? sram_guard.scrub_address : address),
-    .wd_in(write_data),
+    .wd_in(sram_guard.scrub_enable ? '0 : write_data),
     .rd_out(macro_read_data)
   );
 
