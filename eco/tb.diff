diff -ru a/tb/dfe_driver.sv b/tb/dfe_driver.sv
--- a/tb/dfe_driver.sv
+++ b/tb/dfe_driver.sv
@@ -19,9 +19,6 @@
 );
 
   logic [64:0] samples [DEPTH]; // bit 64 marks a line past the end of the file
-  string       test;
-  string       path;
-  int          file;
   int          position;
   int          phase;
   logic        request_seen;
@@ -40,18 +37,21 @@
     armed = 1'b0;
     foreach (taken[i])
       taken[i] = 0;
-    foreach (samples[i])
-      samples[i] = {1'b1, 64'd0};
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
+    foreach (samples[i])
+      samples[i] = {1'b1, 64'd0};
     $readmemh(path, samples);
-  end
+  endtask
 
   // SAMPLES TAKEN
   // A sample counts only when no reset is asserted, because the block drops it otherwise.
@@ -85,7 +85,7 @@
     if (smp_rf_on && position < DEPTH && !samples[position][64]) begin
       smp_data <= samples[position][63:0];
     end else begin
-      if (smp_rf_on)
+      if (armed && smp_rf_on)
         overruns = overruns + 1;
       smp_data <= {$urandom, $urandom};
     end
diff -ru a/tb/fabric_driver.sv b/tb/fabric_driver.sv
--- a/tb/fabric_driver.sv
+++ b/tb/fabric_driver.sv
@@ -17,9 +17,6 @@
 );
 
   logic [64:0] packets [DEPTH]; // bit 64 marks a line past the end of the file
-  string       test;
-  string       path;
-  int          file;
 
   // PACKET FILE
   initial begin
@@ -27,22 +24,26 @@
     fab_in_valid = 1'b0;
     sent = 0;
     starts_sent = 0;
-    foreach (packets[i])
-      packets[i] = {1'b1, 64'd0};
+    words = 0;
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
     $fclose(file);
+    foreach (packets[i])
+      packets[i] = {1'b1, 64'd0};
     $readmemh(path, packets);
 
     words = 0;
     while (words < DEPTH && !packets[words][64])
       words = words + 1;
-  end
+  endtask
 
   // HANDSHAKE
   always @(posedge fab_clk) begin
diff -ru a/tb/marimba_rlm_tb.sv b/tb/marimba_rlm_tb.sv
--- a/tb/marimba_rlm_tb.sv
+++ b/tb/marimba_rlm_tb.sv
@@ -12,6 +12,8 @@
   localparam int ABORTED = 1;
   localparam int NO_REPORT = 2;
   localparam int LOST = 3;
+  localparam int CUT = 4;
+  localparam int OPTIONAL = 5;
   localparam int NO_RESET = 0;
   localparam int CORE_RESET = 1;
   localparam int SMP_RESET = 2;
@@ -23,6 +25,8 @@
   localparam int PULSE_IN_WAKEUP = 8;
   localparam int PULSE_IN_SYMBOLS = 9;
   localparam int PULSE_PAIR_IN_PACKET = 10;
+  localparam int WORDS_DURING_WRITE = 11;
+  localparam int FAB_RESET_DURING_WRITE = 12;
 
   // core_rst_n pulse lengths in core_clk cycles
   localparam int PULSE_MAY_RESET = 10;
@@ -196,6 +200,7 @@
 
   // CASE FILES
   string       test;
+  string       cases;
   logic [32:0] info [INFO_WORDS];
   logic [64:0] expected [REPORTS * 6];
   int          wake_count;
@@ -207,6 +212,13 @@
   int          reset_point [WAKES];
   int          resume_word [WAKES];
   int          reporting_wake [REPORTS];
+  int          begun_wake [WAKES];     // wake-ups whose reports begin at the port, in order
+  int          report_of_wake [WAKES];
+  int          cut_count;
+  int          optional_count;
+  int          missing;                // optional reports that did not arrive
+  int          next_position;          // in begun_wake, after the last report checked
+  int          cuts_passed;
   int          drift_of [WAKES];
   int          widening_of [WAKES];
   int          errors;
@@ -223,7 +235,10 @@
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
@@ -232,7 +247,7 @@
       info[i] = {1'b1, 32'd0};
     $readmemh(path, info);
 
-    path = {"tests/cases/", test, "_expect.hex"};
+    path = {"tests/cases/", cases, "_expect.hex"};
     file = $fopen(path, "r");
     if (file == 0)
       $fatal(1, "BENCH FAIL: cannot read %s", path);
@@ -243,7 +258,7 @@
 
     for (int i = 0; i < 4; i++)
       if (info[i][32])
-        $fatal(1, "BENCH FAIL: %s_info.hex is shorter than its header", test);
+        $fatal(1, "BENCH FAIL: %s_info.hex is shorter than its header", cases);
     wake_count = int'(info[0][31:0]);
     sample_words = int'(info[2][31:0]);
     report_count = int'(info[3][31:0]);
@@ -252,11 +267,11 @@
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
@@ -265,28 +280,53 @@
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
+    end
+
+    // Kind 12 cuts the report ahead of it and meets its own report in flight, and kind 11 waits
+    // behind a delivered one. A report that may be lost needs a sure one behind it, which shows
+    // whether it arrived.
+    for (int w = 0; w < wake_count; w++) begin
+      if ((wake_kind[w] == CUT) != (w + 1 < wake_count && reset_kind[w + 1] == FAB_RESET_DURING_WRITE))
+        $fatal(1, "BENCH FAIL: %s_info.hex does not pair the cut report of wake-up %0d with a fabric reset in the next", cases, w);
+      if ((wake_kind[w] == OPTIONAL) != (reset_kind[w] == FAB_RESET_DURING_WRITE))
+        $fatal(1, "BENCH FAIL: %s_info.hex does not pair the optional report of wake-up %0d with a fabric reset during its write", cases, w);
+      if (reset_kind[w] == WORDS_DURING_WRITE && !(w > 0 && (wake_kind[w - 1] == FULL || wake_kind[w - 1] == ABORTED)))
+        $fatal(1, "BENCH FAIL: %s_info.hex gives wake-up %0d no report ahead to wait behind", cases, w);
+      if (reset_kind[w] == FAB_RESET_DURING_WRITE && resume_word[w] != start_word[w] + 1)
+        $fatal(1, "BENCH FAIL: %s_info.hex resumes wake-up %0d off the word behind its start", cases, w);
     end
 
     count = 0;
+    cut_count = 0;
+    optional_count = 0;
     for (int w = 0; w < wake_count; w++) begin
-      if (wake_kind[w] == FULL || wake_kind[w] == ABORTED) begin
+      if (wake_kind[w] == FULL || wake_kind[w] == ABORTED || wake_kind[w] == OPTIONAL) begin
+        begun_wake[count + cut_count] = w;
         reporting_wake[count] = w;
+        report_of_wake[w] = count;
         count++;
+        if (wake_kind[w] == OPTIONAL)
+          optional_count++;
+      end else if (wake_kind[w] == CUT) begin
+        begun_wake[count + cut_count] = w;
+        cut_count++;
       end
     end
+    if (count > 0 && wake_kind[reporting_wake[count - 1]] == OPTIONAL)
+      $fatal(1, "BENCH FAIL: %s_info.hex ends on a report that may be lost", cases);
     if (count != report_count)
-      $fatal(1, "BENCH FAIL: %s_info.hex lists %0d reporting wake-ups and %0d reports", test, count, report_count);
+      $fatal(1, "BENCH FAIL: %s_info.hex lists %0d reporting wake-ups and %0d reports", cases, count, report_count);
     for (int i = 0; i < report_count * 6; i++)
       if (expected[i][64])
-        $fatal(1, "BENCH FAIL: %s_expect.hex holds fewer than %0d words", test, report_count * 6);
+        $fatal(1, "BENCH FAIL: %s_expect.hex holds fewer than %0d words", cases, report_count * 6);
   endtask
 
   // SEARCH CONFIGURATION OF EACH WAKE-UP
@@ -405,6 +445,8 @@
     logic [63:0]     want [6];
     logic [63:0]     listed [6];
     int              index;
+    int              position;
+    int              cuts_seen;
     int              wake;
     int              word;
     int              msb;
@@ -428,12 +470,36 @@
     string           verdict;
 
     errors_before = errors;
-    index = order[stored];
-    if (index >= report_count) begin
-      fail($sformatf("report %0d arrived, only %0d were expected", index, report_count));
+
+    // Walk on from the last report checked. The cut reports seen at the port since then are
+    // passed, and an optional report that did not arrive has this one's tag in its place.
+    cuts_seen = order[stored] - stored - cuts_passed;
+    position = next_position;
+    while (position < report_count + cut_count) begin
+      wake = begun_wake[position];
+      if (wake_kind[wake] == CUT && cuts_seen > 0) begin
+        cuts_seen--;
+        cuts_passed++;
+      end else if (wake_kind[wake] == OPTIONAL && report[stored][0][47:32] != expected[6 * report_of_wake[wake]][47:32]) begin
+        $display("NOTE %0t: report %0d (tag %h) of wake-up %0d did not arrive after the fabric reset", $realtime,
+                 report_of_wake[wake], expected[6 * report_of_wake[wake]][47:32], wake);
+        missing++;
+      end else begin
+        break;
+      end
+      position++;
+    end
+    if (position >= report_count + cut_count) begin
+      fail($sformatf("a report with tag %h arrived after the last one expected", report[stored][0][47:32]));
+      return;
+    end
+    next_position = position + 1;
+    wake = begun_wake[position];
+    if (wake_kind[wake] == CUT) begin
+      fail($sformatf("the report of wake-up %0d arrived whole, the fabric reset was to cut it", wake));
       return;
     end
-    wake = reporting_wake[index];
+    index = report_of_wake[wake];
     for (int w = 0; w < 6; w++) begin
       got[w] = report[stored][w];
       want[w] = expected[6 * index + w][63:0];
@@ -603,7 +669,7 @@
     int point;
 
     point = reset_kind[wake] == PULSE_IN_WAKEUP ? PULSE_SAMPLES
-          : reset_kind[wake] == PULSE_IN_SYMBOLS ? 1 : reset_point[wake];
+          : reset_kind[wake] == PULSE_IN_SYMBOLS || waits_for_room(reset_kind[wake]) ? 1 : reset_point[wake];
     reset_samples = point;
     reset_wake = wake;
     reset_pending = 1'b1;
@@ -659,6 +725,8 @@
         first_word_after_pulse(sent, 0);
         gap_percent = 30;
       end
+      WORDS_DURING_WRITE, FAB_RESET_DURING_WRITE:
+        room_for_report(wake);
       SMP_RESET: begin
         @(negedge smp_clk);
         $display("sample reset at %0t, %0d samples into wake-up %0d", $realtime, taken[wake], wake);
@@ -691,7 +759,10 @@
   task automatic run_resets();
     for (int w = 0; w < wake_count; w++) begin
       if (reset_kind[w] != NO_RESET && !pulse_before_start(reset_kind[w])) begin
-        limit = w + 1 < wake_count ? start_word[w + 1] : packet_words;
+        if (waits_for_room(reset_kind[w]))
+          limit = start_word[w] + 1;
+        else
+          limit = w + 1 < wake_count ? start_word[w + 1] : packet_words;
         reset_in_traffic(w);
       end
     end
@@ -806,20 +877,91 @@
   endtask
 
   // LOST REPORTS
-  // Such a report waits at the port, never taken, until the fabric reset that drops it.
+  // Such a report waits at the port, never taken, until the fabric reset that drops it. A cut
+  // report, or a full one that the next report waits behind, is also held whole until the next
+  // wake-up's own task takes its first words. An optional report ahead may never come, so then
+  // the hold also waits for the end of this wake-up's capture, long after the optional report
+  // was written again or lost and long before this one is due.
   task automatic hold_lost_reports();
     int earlier;
+    int optional;
     earlier = 0;
+    optional = 0;
     for (int w = 0; w < wake_count; w++) begin
-      if (wake_kind[w] == LOST) begin
-        while (!(reports == earlier && partial == 0))
+      if (wake_kind[w] == LOST || wake_kind[w] == CUT || w + 1 < wake_count && reset_kind[w + 1] == WORDS_DURING_WRITE) begin
+        while (!(reports >= earlier && partial == 0 && (optional == 0 || wakeups > w && !smp_rf_on)))
           @(posedge fab_clk);
         ready_percent = 0;
-        @(negedge fab_rst_n);
-        ready_percent = 70;
-      end else if (wake_kind[w] != NO_REPORT) begin
+        if (wake_kind[w] == LOST || wake_kind[w] == CUT) begin
+          @(negedge fab_rst_n);
+          ready_percent = 70;
+        end else begin
+          while (reports == earlier)
+            @(posedge fab_clk);
+        end
+      end
+      if (wake_kind[w] == FULL || wake_kind[w] == ABORTED)
         earlier++;
+      if (wake_kind[w] == OPTIONAL)
+        optional++;
+    end
+  endtask
+
+  // REPORT WAITING FOR ROOM
+  // The report FIFO holds eight words, so while the report ahead waits whole at the port, the
+  // report of this wake-up has no room for its six words. Taking four words of the report ahead
+  // makes that room. The words behind this start are held back until then. For kind 11 they are
+  // offered so that the first moves on the edge of the fourth word, and the rest of the report
+  // ahead is then taken. For kind 12 a fabric reset follows the fourth word by field 6 in ps,
+  // and the words are offered from the first cycle after that reset.
+  localparam int ROOM_WORDS = 4;
+
+  function automatic logic waits_for_room(int kind);
+    return kind == WORDS_DURING_WRITE || kind == FAB_RESET_DURING_WRITE;
+  endfunction
+
+  task automatic room_for_report(int wake);
+    real fourth_ns;
+
+    while (smp_rf_on)
+      @(posedge smp_clk);
+    #(REPORT_DUE_CYCLES * core_period_ns);
+    @(negedge fab_clk);
+    if (!(fab_out_valid && partial == 0))
+      fail($sformatf("the report ahead of wake-up %0d is not waiting whole at the port", wake));
+
+    // Sampled just after each edge, so that the held words meet the edge of the fourth word, or
+    // ready falls before a fifth word can move
+    ready_percent = 100;
+    do begin
+      @(posedge fab_clk);
+      #0.01;
+      if (partial == ROOM_WORDS - 1 && reset_kind[wake] == WORDS_DURING_WRITE) begin
+        gap_percent = 0;
+        limit = wake + 1 < wake_count ? start_word[wake + 1] : packet_words;
       end
+    end while (partial < ROOM_WORDS);
+    fourth_ns = $realtime - 0.01;
+
+    if (reset_kind[wake] == WORDS_DURING_WRITE) begin
+      $display("word %0d of the report ahead of wake-up %0d taken at %0t, packet words behind its start taken by then: %0d",
+               ROOM_WORDS, wake, fourth_ns, sent - start_word[wake] - 1);
+      while (partial != 0)
+        @(posedge fab_clk);
+      ready_percent = 70;
+      gap_percent = 30;
+    end else begin
+      ready_percent = 0;
+      #(reset_point[wake] / 1000.0 - 0.01);
+      $display("fabric reset at %0t, %0.1f ns after word %0d of the report ahead of wake-up %0d was taken",
+               $realtime, $realtime - fourth_ns, ROOM_WORDS, wake);
+      resume_at = resume_word[wake];
+      fab_rst_n = 1'b0;
+      limit = wake + 1 < wake_count ? start_word[wake + 1] : packet_words;
+      #(RESET_MIN_NS);
+      @(negedge fab_clk);
+      #0.1;
+      fab_rst_n = 1'b1;
     end
   endtask
 
@@ -834,6 +976,9 @@
   initial begin
     errors = 0;
     checked = 0;
+    missing = 0;
+    next_position = 0;
+    cuts_passed = 0;
     lanes_seen = 0;
     lag_cycles_tenths = 0;
     first_search_cycles = 0;
@@ -854,6 +999,10 @@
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
@@ -872,7 +1021,7 @@
     watchdog_us = 50;
     for (int w = 0; w < wake_count; w++) begin
       watchdog_us += spacing[w] > 1 ? 250 : 60;
-      if (reset_kind[w] == FAB_RESET_HELD || reset_kind[w] == PULSE_REPORT_WAITING)
+      if (reset_kind[w] == FAB_RESET_HELD || reset_kind[w] == PULSE_REPORT_WAITING || waits_for_room(reset_kind[w]))
         watchdog_us += 40;
     end
     $display("test %s: %0d wake-ups, %0d reports, %0d packet words, core period %0.4f ns",
@@ -942,7 +1091,7 @@
       ready_percent = 50;
     end
 
-    while (reports + lost < report_count)
+    while (reports + lost + missing < report_count + cut_count)
       @(posedge fab_clk);
     #3000;
     finish_run();
@@ -967,8 +1116,10 @@
   end
 
   task automatic finish_run();
-    if (lost != 0)
-      fail($sformatf("%0d reports were cut by a fabric reset", lost));
+    if (lost != cut_count)
+      fail($sformatf("%0d reports were cut by a fabric reset, %0d were to be", lost, cut_count));
+    if (optional_count > 0)
+      $display("reports in flight at a fabric reset: %0d arrived whole, %0d lost", optional_count - missing, missing);
     if (extra_words != 0)
       fail($sformatf("%0d words arrived after the last report", extra_words));
     if (partial != 0)
