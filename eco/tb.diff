diff -ru a/tb/dfe_driver.sv b/tb/dfe_driver.sv
--- a/tb/dfe_driver.sv	2026-12-24 15:07:03.269441167 +0000
+++ b/tb/dfe_driver.sv	2026-12-24 15:15:28.529659208 +0000
@@ -19,9 +19,6 @@
 );
 
   logic [64:0] samples [DEPTH]; // bit 64 marks a line past the end of the file
-  string       test;
-  string       path;
-  int          file;
   int          position;
   int          phase;
   logic        request_seen;
@@ -42,16 +39,19 @@
       taken[i] = 0;
     foreach (samples[i])
       samples[i] = {1'b1, 64'd0};
+  end
+
+  task automatic read_file(input string cases);
+    string path;
+    int    file;
 
-    if (!$value$plusargs("test=%s", test))
-      test = "clean";
-    path = {"tests/cases/", test, "_samples.hex"};
+    path = {"tests/cases/", cases, "_samples.hex"};
     file = $fopen(path, "r");
     if (file == 0)
       $fatal(1, "BENCH FAIL: cannot read %s", path);
     $fclose(file);
     $readmemh(path, samples);
-  end
+  endtask
 
   // SAMPLES TAKEN
   // A sample counts only when no reset is asserted, because the block drops it otherwise.
diff -ru a/tb/fabric_driver.sv b/tb/fabric_driver.sv
--- a/tb/fabric_driver.sv	2026-12-24 15:07:03.269562905 +0000
+++ b/tb/fabric_driver.sv	2026-12-24 15:15:28.529724585 +0000
@@ -17,9 +17,6 @@
 );
 
   logic [64:0] packets [DEPTH]; // bit 64 marks a line past the end of the file
-  string       test;
-  string       path;
-  int          file;
 
   // PACKET FILE
   initial begin
@@ -27,12 +24,16 @@
     fab_in_valid = 1'b0;
     sent = 0;
     starts_sent = 0;
+    words = 0;
     foreach (packets[i])
       packets[i] = {1'b1, 64'd0};
+  end
 
-    if (!$value$plusargs("test=%s", test))
-      test = "clean";
-    path = {"tests/cases/", test, "_packets.hex"};
+  task automatic read_file(input string cases);
+    string path;
+    int    file;
+
+    path = {"tests/cases/", cases, "_packets.hex"};
     file = $fopen(path, "r");
     if (file == 0)
       $fatal(1, "BENCH FAIL: cannot read %s", path);
@@ -42,7 +43,7 @@
     words = 0;
     while (words < DEPTH && !packets[words][64])
       words = words + 1;
-  end
+  endtask
 
   // HANDSHAKE
   always @(posedge fab_clk) begin
diff -ru a/tb/marimba_rlm_tb.sv b/tb/marimba_rlm_tb.sv
--- a/tb/marimba_rlm_tb.sv	2026-12-24 15:07:03.269622281 +0000
+++ b/tb/marimba_rlm_tb.sv	2026-12-24 15:15:28.789544540 +0000
@@ -196,6 +196,7 @@
 
   // CASE FILES
   string       test;
+  string       cases;
   logic [32:0] info [INFO_WORDS];
   logic [64:0] expected [REPORTS * 6];
   int          wake_count;
@@ -223,7 +224,10 @@
     int    file;
     int    count;
 
-    path = {"tests/cases/", test, "_info.hex"};
+    fabric.read_file(cases);
+    dfe.read_file(cases);
+
+    path = {"tests/cases/", cases, "_info.hex"};
     file = $fopen(path, "r");
     if (file == 0)
       $fatal(1, "BENCH FAIL: cannot read %s", path);
@@ -232,7 +236,7 @@
       info[i] = {1'b1, 32'd0};
     $readmemh(path, info);
 
-    path = {"tests/cases/", test, "_expect.hex"};
+    path = {"tests/cases/", cases, "_expect.hex"};
     file = $fopen(path, "r");
     if (file == 0)
       $fatal(1, "BENCH FAIL: cannot read %s", path);
@@ -243,7 +247,7 @@
 
     for (int i = 0; i < 4; i++)
       if (info[i][32])
-        $fatal(1, "BENCH FAIL: %s_info.hex is shorter than its header", test);
+        $fatal(1, "BENCH FAIL: %s_info.hex is shorter than its header", cases);
     wake_count = int'(info[0][31:0]);
     sample_words = int'(info[2][31:0]);
     report_count = int'(info[3][31:0]);
@@ -252,11 +256,11 @@
              test, wake_count, report_count, sample_words);
     if (int'(info[1][31:0]) != packet_words)
       $fatal(1, "BENCH FAIL: %s_packets.hex holds %0d words, the info file says %0d",
-             test, packet_words, info[1][31:0]);
+             cases, packet_words, info[1][31:0]);
 
     for (int w = 0; w < wake_count; w++) begin
       if (info[4 + 9 * w + 8][32])
-        $fatal(1, "BENCH FAIL: %s_info.hex lacks wake-up %0d", test, w);
+        $fatal(1, "BENCH FAIL: %s_info.hex lacks wake-up %0d", cases, w);
       first_sample[w] = int'(info[4 + 9 * w][31:0]);
       start_word[w] = int'(info[4 + 9 * w + 2][31:0]);
       wake_kind[w] = int'(info[4 + 9 * w + 3][31:0]);
@@ -265,16 +269,17 @@
       resume_word[w] = int'(info[4 + 9 * w + 7][31:0]);
       spacing[w] = int'(info[4 + 9 * w + 8][31:0]);
       if ((reset_kind[w] == CORE_PULSE || reset_kind[w] == PULSE_REPORT_WAITING) && resume_word[w] != start_word[w])
-        $fatal(1, "BENCH FAIL: %s_info.hex resumes wake-up %0d off its start after the pulse", test, w);
+        $fatal(1, "BENCH FAIL: %s_info.hex resumes wake-up %0d off its start after the pulse", cases, w);
       if ((reset_kind[w] == PULSE_IN_PACKET || reset_kind[w] == PULSE_PAIR_IN_PACKET) && resume_word[w] >= start_word[w])
-        $fatal(1, "BENCH FAIL: %s_info.hex cuts no packet ahead of wake-up %0d", test, w);
+        $fatal(1, "BENCH FAIL: %s_info.hex cuts no packet ahead of wake-up %0d", cases, w);
       if (reset_kind[w] == PULSE_IN_WAKEUP && !(reset_point[w] < PULSE_MAY_RESET && wake_kind[w] == FULL)
           && !(reset_point[w] >= PULSE_RESETS && wake_kind[w] == NO_REPORT))
-        $fatal(1, "BENCH FAIL: %s_info.hex gives wake-up %0d a pulse whose outcome is not stated", test, w);
+        $fatal(1, "BENCH FAIL: %s_info.hex gives wake-up %0d a pulse whose outcome is not stated", cases, w);
       if (reset_kind[w] == PULSE_IN_SYMBOLS && !(reset_point[w] < PULSE_MAY_RESET && wake_kind[w] == FULL))
-        $fatal(1, "BENCH FAIL: %s_info.hex gives wake-up %0d a pulse whose outcome is not stated", test, w);
+        $fatal(1, "BENCH FAIL: %s_info.hex gives wake-up %0d a pulse whose outcome is not stated", cases, w);
     end
 
+
     count = 0;
     for (int w = 0; w < wake_count; w++) begin
       if (wake_kind[w] == FULL || wake_kind[w] == ABORTED) begin
@@ -283,10 +288,10 @@
       end
     end
     if (count != report_count)
-      $fatal(1, "BENCH FAIL: %s_info.hex lists %0d reporting wake-ups and %0d reports", test, count, report_count);
+      $fatal(1, "BENCH FAIL: %s_info.hex lists %0d reporting wake-ups and %0d reports", cases, count, report_count);
     for (int i = 0; i < report_count * 6; i++)
       if (expected[i][64])
-        $fatal(1, "BENCH FAIL: %s_expect.hex holds fewer than %0d words", test, report_count * 6);
+        $fatal(1, "BENCH FAIL: %s_expect.hex holds fewer than %0d words", cases, report_count * 6);
   endtask
 
   // SEARCH CONFIGURATION OF EACH WAKE-UP
@@ -854,6 +859,10 @@
     $timeformat(-9, 1, " ns", 0);
     if (!$value$plusargs("test=%s", test))
       test = "clean";
+
+    // The new count changes the reports of back_to_back, so its files are written again under
+    // a new name.
+    cases = test == "back_to_back" ? "back_to_back_rejects" : test;
     #0.01;
     read_case();
     scan_packets();
