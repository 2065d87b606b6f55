Probe scrub zeros: the probe builds of the lane bench and the top bench check, after every entry's
scrub, that every word of every SRAM reads 0. The existing checks count the scrub's writes and compare
with the words loaded before the session, but not what the scrub wrote, which in 1.1 is the write registers.
The lane bench also forgets at each scrub which words traffic had written, since the scrub overwrote them,
and compares only words that held a value other than 0, since a word that held 0 cannot show whether the
zero scrub wrote it; the check that every word reads 0 covers those.

--- a/tests/lane/ice_lane_tb.sv
+++ b/tests/lane/ice_lane_tb.sv
@@ -1119,24 +1119,35 @@
     end
   end
 
+  // Every word must read 0 after the scrub, whatever the write registers held when it ran.
   task automatic check_scrub(string when, bit against_loaded);
     int missed = 0;
     int kept = 0;
     int compared = 0;
+    int nonzero = 0;
     for (int sram = 0; sram < 3; sram++)
       for (int word = 0; word < 64; word++) begin
+        if (sram_word(sram, word) !== '0) begin
+          nonzero++;
+          if (nonzero <= 3) fail($sformatf("%s: word %0d of SRAM %0d reads %h after the scrub", when, word, sram, sram_word(sram, word)));
+        end
         if (scrub_writes[sram][word] != 1) begin
           missed++;
           if (missed <= 3) fail($sformatf("%s: word %0d of SRAM %0d written %0d times by the scrub", when, word, sram, scrub_writes[sram][word]));
         end
-        if (against_loaded && loaded[sram][word]) compared++;
-        if (against_loaded && loaded[sram][word] && sram_word(sram, word) === loaded_words[sram][word]) begin
+        // A word that held 0 before the session cannot show whether the zero scrub wrote it.
+        if (against_loaded && loaded[sram][word] && loaded_words[sram][word] !== '0) compared++;
+        if (against_loaded && loaded[sram][word] && loaded_words[sram][word] !== '0
+            && sram_word(sram, word) === loaded_words[sram][word]) begin
           kept++;
           if (kept <= 3) fail($sformatf("%s: word %0d of SRAM %0d kept %h", when, word, sram, loaded_words[sram][word]));
         end
+        // The scrub overwrote the word, so it counts as loaded again only once traffic writes it.
+        loaded[sram][word] = 1'b0;
         scrub_writes[sram][word] = 0;
       end
     record($sformatf("scrub, %s", when), $sformatf("%0d words not written once, %0d of %0d loaded words kept", missed, kept, compared));
+    record($sformatf("scrub zeros, %s", when), $sformatf("%0d of 192 words not 0", nonzero));
   endtask
 `endif
 
--- a/tb/caraway_ice_tb.sv
+++ b/tb/caraway_ice_tb.sv
@@ -1911,12 +1911,21 @@
         loaded[sram][macro_address[sram]] = 1'b1;
       end
 
+  // Every word must read 0 after the scrub, whatever the write registers held when it ran.
   task automatic check_scrub(string when, bit against_loaded);
     int missed = 0;
     int kept = 0;
     int compared = 0;
+    int nonzero = 0;
+    int words = 0;
     foreach (scan_srams[sram])
       for (int word = 0; word < SRAM_WORDS[scan_srams[sram]]; word++) begin
+        words++;
+        if (sram_word(sram, word) !== '0) begin
+          nonzero++;
+          if (nonzero <= 3)
+            fail($sformatf("%s: word %0d of SRAM %0d reads %h after the scrub", when, word, sram, sram_word(sram, word)));
+        end
         if (scrub_writes[sram][word] != 1) begin
           missed++;
           if (missed <= 3)
@@ -1931,6 +1940,7 @@
         end
       end
     $display("scrub, %s: %0d words not written once, %0d of %0d loaded words kept", when, missed, kept, compared);
+    $display("scrub zeros, %s: %0d of %0d words not 0", when, nonzero, words);
     clear_scrub_count();
   endtask
 
