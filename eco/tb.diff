--- a/tb/dfe_driver.sv
+++ b/tb/dfe_driver.sv
@@ -8,6 +8,7 @@
   input  logic        smp_rst_n,
   input  logic        core_rst_n,
   input  logic        smp_rf_on,
+  input  logic        rf_on_resumes,        // the next rise of smp_rf_on continues the wake-up
   input  int          spacing [WAKES],      // smp_clk cycles per offered sample
   input  int          first_sample [WAKES], // file index of sample 0 of each wake-up
   output logic [63:0] smp_data,
@@ -69,7 +70,7 @@
   // DRIVE ON THE FALLING EDGE
   // The request rises on a rising edge, so the new wake-up is seen here before its first sample is taken.
   always @(negedge smp_clk) begin
-    if (armed && smp_rf_on && !request_seen && wakeups < WAKES) begin
+    if (armed && smp_rf_on && !request_seen && !rf_on_resumes && wakeups < WAKES) begin
       position = first_sample[wakeups];
       wakeups = wakeups + 1;
     end
--- a/tb/marimba_rlm_tb.sv
+++ b/tb/marimba_rlm_tb.sv
@@ -18,6 +18,18 @@
   localparam int FAB_RESET = 3;
   localparam int FAB_RESET_HELD = 4;
   localparam int CORE_PULSE = 5;
+  localparam int PULSE_IN_PACKET = 6;
+  localparam int PULSE_REPORT_WAITING = 7;
+  localparam int PULSE_IN_WAKEUP = 8;
+  localparam int PULSE_IN_SYMBOLS = 9;
+  localparam int PULSE_PAIR_IN_PACKET = 10;
+
+  // core_rst_n pulse lengths in core_clk cycles
+  localparam int PULSE_MAY_RESET = 10;
+  localparam int PULSE_RESETS = 14;
+  localparam int PAIR_SPACING = 14;
+  localparam int PULSE_SAMPLES = 600;
+  localparam real PULSE_AFTER_CAPTURE_NS = 1000.0;
 
   localparam int RING_SAMPLES = 2048;
   localparam int LAST_LAG = 970;
@@ -135,12 +147,14 @@
   int          lost;
   int          extra_words;
   int          monitor_errors;
+  logic        rf_on_resumes = 1'b0;
 
   dfe_driver #(.DEPTH(SAMPLE_DEPTH), .WAKES(WAKES)) dfe (
     .smp_clk      (smp_clk),
     .smp_rst_n    (smp_rst_n),
     .core_rst_n   (core_rst_n),
     .smp_rf_on    (smp_rf_on),
+    .rf_on_resumes(rf_on_resumes),
     .spacing      (spacing),
     .first_sample (first_sample),
     .smp_data     (smp_data),
@@ -250,8 +264,15 @@
       reset_point[w] = int'(info[4 + 9 * w + 6][31:0]);
       resume_word[w] = int'(info[4 + 9 * w + 7][31:0]);
       spacing[w] = int'(info[4 + 9 * w + 8][31:0]);
-      if (reset_kind[w] == CORE_PULSE && resume_word[w] != start_word[w])
+      if ((reset_kind[w] == CORE_PULSE || reset_kind[w] == PULSE_REPORT_WAITING) && resume_word[w] != start_word[w])
         $fatal(1, "BENCH FAIL: %s_info.hex resumes wake-up %0d off its start after the pulse", test, w);
+      if ((reset_kind[w] == PULSE_IN_PACKET || reset_kind[w] == PULSE_PAIR_IN_PACKET) && resume_word[w] >= start_word[w])
+        $fatal(1, "BENCH FAIL: %s_info.hex cuts no packet ahead of wake-up %0d", test, w);
+      if (reset_kind[w] == PULSE_IN_WAKEUP && !(reset_point[w] < PULSE_MAY_RESET && wake_kind[w] == FULL)
+          && !(reset_point[w] >= PULSE_RESETS && wake_kind[w] == NO_REPORT))
+        $fatal(1, "BENCH FAIL: %s_info.hex gives wake-up %0d a pulse whose outcome is not stated", test, w);
+      if (reset_kind[w] == PULSE_IN_SYMBOLS && !(reset_point[w] < PULSE_MAY_RESET && wake_kind[w] == FULL))
+        $fatal(1, "BENCH FAIL: %s_info.hex gives wake-up %0d a pulse whose outcome is not stated", test, w);
     end
 
     count = 0;
@@ -290,15 +311,24 @@
     lost_to = packet_words;
     while (position < packet_words) begin
       header = fabric.packets[position][63:0];
+
+      // A pulse that may reset the core cuts the packet in flight, and the runs send the search
+      // configuration again behind it.
+      if (wake < wake_count && (reset_kind[wake] == PULSE_IN_PACKET && reset_point[wake] >= PULSE_MAY_RESET
+          || reset_kind[wake] == PULSE_PAIR_IN_PACKET) && position <= resume_word[wake] && resume_word[wake] <= position + int'(header[55:48])) begin
+        drift = 0;
+        widening = 0;
+      end
+
       if (wake < wake_count && position == start_word[wake]) begin
-        if (wake > 0 && reset_kind[wake - 1] == CORE_RESET) begin
+        if (wake > 0 && (reset_kind[wake - 1] == CORE_RESET || resets_in_wakeup(wake - 1))) begin
           drift = 0;
           widening = 0;
         end
         drift_of[wake] = drift;
         widening_of[wake] = widening;
         if (reset_kind[wake] == CORE_RESET || reset_kind[wake] == FAB_RESET
-            || reset_kind[wake] == FAB_RESET_HELD) begin
+            || reset_kind[wake] == FAB_RESET_HELD || resets_in_wakeup(wake)) begin
           lost_from = position + 1;
           lost_to = wake + 1 < wake_count ? start_word[wake + 1] : packet_words;
         end
@@ -570,12 +600,39 @@
   // least time allowed, or past the end of the wake-up for FAB_RESET_HELD. Words after the next
   // start stay back until the reset ends, and are then offered in its first cycle.
   task automatic reset_in_traffic(int wake);
+    int point;
+
+    point = reset_kind[wake] == PULSE_IN_WAKEUP ? PULSE_SAMPLES
+          : reset_kind[wake] == PULSE_IN_SYMBOLS ? 1 : reset_point[wake];
+    reset_samples = point;
     reset_wake = wake;
     reset_pending = 1'b1;
-    while (!(wakeups > wake && taken[wake] >= reset_point[wake]))
+    while (!(wakeups > wake && taken[wake] >= point))
       @(negedge smp_clk);
     reset_pending = 1'b0;
     case (reset_kind[wake])
+      PULSE_IN_WAKEUP: begin
+        gap_percent = 0;
+
+        // Started just after an smp_clk edge, so a pulse of 14 cycles holds no smp_clk edge
+        @(posedge smp_clk);
+        #0.2;
+        @(negedge core_clk);
+        $display("core reset pulse of %0d core_clk cycles at %0t, %0d samples into wake-up %0d, %0d words sent",
+                 reset_point[wake], $realtime, taken[wake], wake, sent);
+        if (!resets_in_wakeup(wake))
+          rf_on_resumes = 1'b1;
+        core_rst_n = 1'b0;
+        #(reset_point[wake] * core_period_ns);
+        core_rst_n = 1'b1;
+        limit = packet_words;
+        fork
+          first_word_after_pulse(sent, 0);
+          if (!resets_in_wakeup(wake))
+            capture_after_pulse();
+        join
+        gap_percent = 30;
+      end
       CORE_RESET: begin
         @(negedge fab_clk);
         #0.113;
@@ -587,6 +644,21 @@
         limit = packet_words;
         core_rst_n = 1'b1;
       end
+      PULSE_IN_SYMBOLS: begin
+        gap_percent = 0;
+        while (smp_rf_on)
+          @(posedge smp_clk);
+        #(PULSE_AFTER_CAPTURE_NS);
+        @(negedge core_clk);
+        $display("core reset pulse of %0d core_clk cycles at %0t, after the capture of wake-up %0d, %0d words sent",
+                 reset_point[wake], $realtime, wake, sent);
+        core_rst_n = 1'b0;
+        #(reset_point[wake] * core_period_ns);
+        core_rst_n = 1'b1;
+        limit = packet_words;
+        first_word_after_pulse(sent, 0);
+        gap_percent = 30;
+      end
       SMP_RESET: begin
         @(negedge smp_clk);
         $display("sample reset at %0t, %0d samples into wake-up %0d", $realtime, taken[wake], wake);
@@ -618,7 +690,7 @@
 
   task automatic run_resets();
     for (int w = 0; w < wake_count; w++) begin
-      if (reset_kind[w] != NO_RESET && reset_kind[w] != CORE_PULSE) begin
+      if (reset_kind[w] != NO_RESET && !pulse_before_start(reset_kind[w])) begin
         limit = w + 1 < wake_count ? start_word[w + 1] : packet_words;
         reset_in_traffic(w);
       end
@@ -627,42 +699,109 @@
   endtask
 
   // SHORT CORE RESET PULSE
-  // The pulse comes while the block is idle, with every word before the start decoded and every
-  // earlier report taken. The start waits on fab_in_data through the pulse and must move on the
-  // first edge at which fab_in_ready is high again.
+  // A pulse of kind 5 comes while the block is idle, with every word before the start decoded
+  // and every earlier report taken. Kind 6 comes the same way but in mid-packet, and kind 7
+  // comes while the report before the last is held at its last word and the last one waits
+  // whole behind it. The word offered after the pulse waits on fab_in_data through it and must
+  // move on the first edge at which fab_in_ready is high again.
   localparam real PULSE_IDLE_NS = 1000.0;
 
-  task automatic core_pulse(int wake);
-    int   earlier;
+  function automatic logic resets_in_wakeup(int wake);
+    return reset_kind[wake] == PULSE_IN_WAKEUP && reset_point[wake] >= PULSE_RESETS;
+  endfunction
+
+  // A pulse that leaves the core running lets the capture go on, and smp_rf_on must rise again
+  // within 4 smp_clk cycles with no new start.
+  task automatic capture_after_pulse();
+    int cycles;
+
+    request_quiet = 1'b0;
+    cycles = 0;
+    while (!smp_rf_on && cycles < 4) begin
+      @(posedge smp_clk);
+      #0.01;
+      cycles++;
+    end
+    if (!smp_rf_on)
+      fail("smp_rf_on did not rise again within 4 smp_clk cycles after a pulse that left the core running");
+    @(negedge smp_clk);
+    #0.01;
+    rf_on_resumes = 1'b0;
+  endtask
+
+  function automatic logic pulse_before_start(int kind);
+    return kind == CORE_PULSE || kind == PULSE_IN_PACKET || kind == PULSE_REPORT_WAITING
+        || kind == PULSE_PAIR_IN_PACKET;
+  endfunction
+
+  // With the input FIFO empty, fab_in_ready must be back within the given fab_clk cycles (0 for
+  // no bound).
+  task automatic first_word_after_pulse(int index, int allowed);
     logic moved;
+    int   cycles;
+
+    moved = 1'b0;
+    cycles = 0;
+    while (!moved) begin
+      @(posedge fab_clk);
+      cycles++;
+      if (allowed > 0 && cycles == allowed + 1 && !fab_in_ready)
+        fail($sformatf("fab_in_ready was not back within %0d fab_clk cycles after the core reset pulse", allowed));
+      if (fab_in_ready) begin
+        if (!(fab_in_valid && fab_in_data == fabric.packets[index][63:0]))
+          fail($sformatf("packet word %0d did not move in the first cycle after the core reset pulse", index));
+        moved = 1'b1;
+      end
+    end
+  endtask
+
+  task automatic core_pulse(int wake);
+    int earlier;
 
     earlier = 0;
     for (int w = 0; w < wake; w++)
       if (wake_kind[w] == FULL || wake_kind[w] == ABORTED)
         earlier++;
-    limit = start_word[wake];
-    while (!(sent >= start_word[wake] && reports == earlier && partial == 0 && !smp_rf_on))
-      @(posedge fab_clk);
-    #(PULSE_IDLE_NS);
+    limit = resume_word[wake];
+
+    // Sampled just after each edge, so the last word is caught before it can move
+    if (reset_kind[wake] == PULSE_REPORT_WAITING) begin
+      do begin
+        @(posedge fab_clk);
+        #0.01;
+      end while (!(reports == earlier - 2 && partial == 5));
+      ready_percent = 0;
+      while (!(sent >= start_word[wake] && wakeups >= wake && !smp_rf_on))
+        @(posedge fab_clk);
+      #(REPORT_DUE_CYCLES * core_period_ns);
+    end else begin
+      while (!(sent >= resume_word[wake] && reports == earlier && partial == 0 && !smp_rf_on))
+        @(posedge fab_clk);
+      #(PULSE_IDLE_NS);
+    end
 
     gap_percent = 0;
     @(negedge core_clk);
     $display("core reset pulse of %0d core_clk cycles at %0t, %0d words sent", reset_point[wake], $realtime, sent);
     core_rst_n = 1'b0;
-    limit = start_word[wake] + 1;
     #(reset_point[wake] * core_period_ns);
     core_rst_n = 1'b1;
 
-    moved = 1'b0;
-    while (!moved) begin
-      @(posedge fab_clk);
-      if (fab_in_ready) begin
-        if (!(fab_in_valid && fab_in_data == fabric.packets[start_word[wake]][63:0]))
-          fail("the start packet did not move in the first cycle after the core reset pulse");
-        moved = 1'b1;
-      end
+    // The second pulse of a pair falls PAIR_SPACING cycles after the first, and the word waits
+    // until it has begun.
+    if (reset_kind[wake] == PULSE_PAIR_IN_PACKET) begin
+      #((PAIR_SPACING - reset_point[wake]) * core_period_ns);
+      core_rst_n = 1'b0;
+      #(reset_point[wake] * core_period_ns);
+      core_rst_n = 1'b1;
     end
+    limit = resume_word[wake] + 1;
+
+    first_word_after_pulse(resume_word[wake],
+                           reset_point[wake] < PULSE_MAY_RESET && reset_kind[wake] != PULSE_PAIR_IN_PACKET ? 6 : 9);
     gap_percent = 30;
+    if (reset_kind[wake] == PULSE_REPORT_WAITING)
+      ready_percent = 70;
     limit = packet_words;
   endtask
 
@@ -689,6 +828,7 @@
   logic reset_over = 1'b0;
   int   watchdog_us = 0;
   int   reset_wake;
+  int   reset_samples;
   int   first_reset;
 
   initial begin
@@ -718,10 +858,10 @@
     read_case();
     scan_packets();
     for (int w = 0; w < wake_count; w++)
-      if (reset_kind[w] != NO_RESET && reset_kind[w] != CORE_PULSE && first_reset < 0)
+      if (reset_kind[w] != NO_RESET && !pulse_before_start(reset_kind[w]) && first_reset < 0)
         first_reset = w;
     for (int w = 0; w < wake_count; w++)
-      if (reset_kind[w] == CORE_PULSE && first_reset >= 0 && w > first_reset)
+      if (pulse_before_start(reset_kind[w]) && first_reset >= 0 && w > first_reset)
         $fatal(1, "BENCH FAIL: %s has a core reset pulse after its first reset in traffic", test);
     begin
       int first;
@@ -732,7 +872,7 @@
     watchdog_us = 50;
     for (int w = 0; w < wake_count; w++) begin
       watchdog_us += spacing[w] > 1 ? 250 : 60;
-      if (reset_kind[w] == FAB_RESET_HELD)
+      if (reset_kind[w] == FAB_RESET_HELD || reset_kind[w] == PULSE_REPORT_WAITING)
         watchdog_us += 40;
     end
     $display("test %s: %0d wake-ups, %0d reports, %0d packet words, core period %0.4f ns",
@@ -751,7 +891,7 @@
     join_none
 
     for (int w = 0; w < wake_count; w++)
-      if (reset_kind[w] == CORE_PULSE)
+      if (pulse_before_start(reset_kind[w]))
         core_pulse(w);
 
     if (first_reset >= 0) begin
@@ -821,7 +961,7 @@
     $display("ERROR %0t: watchdog, %0d of %0d reports after %0d us (%0d words sent, %0d wake-ups seen)",
              $realtime, reports, report_count, watchdog_us, sent, wakeups);
     if (reset_pending)
-      $display("ERROR: wake-up %0d took %0d samples, the reset waits for %0d", reset_wake, taken[reset_wake], reset_point[reset_wake]);
+      $display("ERROR: wake-up %0d took %0d samples, the reset waits for %0d", reset_wake, taken[reset_wake], reset_samples);
     $display("BENCH FAIL");
     $finish;
   end
