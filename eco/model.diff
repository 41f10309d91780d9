diff -ru a/model/make_vectors.py b/model/make_vectors.py
--- a/model/make_vectors.py	2026-12-24 15:07:03.270320282 +0000
+++ b/model/make_vectors.py	2026-12-24 15:15:28.790164787 +0000
@@ -309,14 +309,15 @@
 
 
 def back_to_back():
-    run = Run("back_to_back", 108)
+    # The second report gives a count of 0 now, so the files take a new name beside the release's
+    run = Run("back_to_back_rejects", 108)
     cell = (77, 1, 2)
     run.send([model.header(model.LINK_CONFIG, 0)])
     run.configure(cell, drift=16, widening=32, shift=1, period=2)
     run.send(model.taps_packet(pss_taps(cell[1])))
     first = run.start(420, stream(run.rng, cell, 426, sinr_db=2.0), tag=0x8001, restart=1)
     second = run.start(380, stream(run.rng, cell, 371, sinr_db=12.0), tag=0x8002)
-    assert (first.rejected, first.valid, second.valid) == (1, 0, 1)
+    assert (first.rejected, second.rejected, first.valid, second.valid) == (1, 0, 0, 1)
     return run
 
 
@@ -523,6 +524,18 @@
     return run
 
 
+# REJECTED-PACKET COUNT
+# Bad packets of one word, except every fourth, which is a known type with a wrong payload count.
+def bad_packets(count):
+    words = []
+    for n in range(count):
+        if n % 4 == 3:
+            words.extend([model.header(model.SEARCH_CONFIG, 2), 0x5A5A0000 + n, 0xA5A50000 + n])
+        else:
+            words.append(model.header(0x20 + n % 16, 0))
+    return words
+
+
 RUNS = (clean, odd_start, small_window, retrigger, miss, side_hyp, config_during, back_to_back,
         reset_core, reset_smp, reset_fab, workload, reset_pulse_packet, reset_pulse_report,
         reset_pulse_band, reset_pulse_queue, reset_pulse_lengths)
diff -ru a/model/marimba_model.py b/model/marimba_model.py
--- a/model/marimba_model.py	2026-12-24 15:07:03.270421689 +0000
+++ b/model/marimba_model.py	2026-12-24 15:15:28.530463860 +0000
@@ -554,12 +554,18 @@
                 reports.append(self.wakeup(next(streams), start))
         return reports
 
+    def take_rejected(self):
+        """The count that a report gives, cleared once the report is committed."""
+        count = self.rejected
+        self.rejected = 0
+        return count
+
     def wakeup(self, samples, start):
-        report = wakeup(samples, self.config, start, self.filter, self.rejected, self.lanes)
+        report = wakeup(samples, self.config, start, self.filter, self.take_rejected(), self.lanes)
         self.flags = (report.valid, report.in_sync, report.out_of_sync)
         return report
 
     def abort(self, start):
         if start.restart:
             self.filter.restart()
-        return aborted_report(start, self.filter, self.rejected, self.flags, self.lanes)
+        return aborted_report(start, self.filter, self.take_rejected(), self.flags, self.lanes)
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-24 15:07:03.270493931 +0000
+++ b/model/test_model.py	2026-12-24 15:15:28.790707597 +0000
@@ -226,6 +226,56 @@
     assert (block.config.drift, block.rejected, block.filter.count) == (0, 0, 0)
 
 
+# REJECTED-PACKET COUNT
+def _take(block, words):
+    for packet in model.split_packets(words):
+        assert block.packet(*packet) is None
+
+
+def test_each_report_takes_and_clears_the_count():
+    block = model.Block()
+    start = model.Start(400, 1)
+    _take(block, make_vectors.bad_packets(3))
+    assert block.abort(start).rejected == 3
+    assert block.abort(start).rejected == 0
+    _take(block, make_vectors.bad_packets(2))
+    assert block.abort(start).rejected == 2
+
+
+def test_count_saturates_then_starts_from_zero():
+    block = model.Block()
+    start = model.Start(400, 1)
+    _take(block, make_vectors.bad_packets(300))
+    assert block.abort(start).rejected == 255
+    _take(block, make_vectors.bad_packets(1))
+    assert block.abort(start).rejected == 1
+
+
+def test_core_reset_clears_the_count_and_a_short_pulse_keeps_it():
+    block = model.Block()
+    start = model.Start(400, 1)
+    _take(block, make_vectors.bad_packets(2))
+    block.core_pulse(model.PULSE_IGNORED_BELOW - 1)
+    _take(block, make_vectors.bad_packets(1))
+    assert block.abort(start).rejected == 3
+    _take(block, make_vectors.bad_packets(4))
+    block.core_pulse(model.RESET_LEAST_CYCLES)
+    _take(block, make_vectors.bad_packets(1))
+    assert block.abort(start).rejected == 1
+
+
+def test_full_report_takes_the_count():
+    rng = np.random.default_rng(8)
+    cell = (60, 1, 2)
+    block = model.Block()
+    _take(block, model.search_config_packet(1000, 8, 16)
+          + model.link_config_packet(0, 0xFFFF, 1, 1, *cell)
+          + model.taps_packet(make_vectors.pss_taps(cell[1])) + make_vectors.bad_packets(5))
+    samples = make_vectors.stream(rng, cell, 300, sinr_db=8.0)
+    assert block.wakeup(samples, model.Start(300, 1)).rejected == 5
+    assert block.rejected == 0
+
+
 def test_report_word_layout():
     report = model.Report(tag=0xBEEF, rejected=3, retriggered=1, valid=1, out_of_sync=1,
                           lag=970, hyp=2, lanes=16, metric=0x7FFFFFFF, signal=5, noise=6,
