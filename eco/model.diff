diff -ru a/model/make_vectors.py b/model/make_vectors.py
--- a/model/make_vectors.py	2026-12-24 15:07:03.270320282 +0000
+++ b/model/make_vectors.py	2026-12-24 15:15:28.786822637 +0000
@@ -19,6 +19,7 @@
 NO_RESET, CORE_RESET, SMP_RESET, FAB_RESET, FAB_RESET_HELD, CORE_PULSE = 0, 1, 2, 3, 4, 5
 PULSE_IN_PACKET, PULSE_REPORT_WAITING, PULSE_IN_WAKEUP, PULSE_IN_SYMBOLS = 6, 7, 8, 9
 PULSE_PAIR_IN_PACKET = 10
+WORDS_DURING_WRITE = 11
 
 QIN = 1311   # 2 % BLER
 QOUT = 6554  # 10 % BLER
@@ -134,6 +135,13 @@
     def drop(self, words):
         self.packets.extend(words)
 
+    def pulse_before(self, words, cycles):
+        """A core_rst_n pulse while the block is idle, with the first word of words offered
+        during it."""
+        self.cut_at = len(self.packets)
+        self.block.core_pulse(cycles)
+        self.send(words)
+
     def configure(self, cell, drift, widening, shift=1, period=1, qin=QIN, qout=QOUT):
         self.send(model.search_config_packet(THRESHOLD, drift, widening))
         self.send(model.link_config_packet(qin, qout, shift, period, *cell))
@@ -309,14 +317,15 @@
 
 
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
 
 
@@ -523,9 +532,85 @@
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
+def rejects_saturate():
+    run = Run("rejects_saturate", 118)
+    cell = (140, 2, 1)
+    run.configure(cell, drift=16, widening=48)
+    run.send(model.taps_packet(pss_taps(cell[1])))
+
+    # One burst runs across the first start, and the part behind it waits in the input FIFO
+    run.send(bad_packets(300))
+    first = run.start(420, stream(run.rng, cell, 424, sinr_db=8.0), tag=0xF001)
+    run.send(bad_packets(6))
+
+    # The first report waits whole and the second waits for room. The packets behind the
+    # second start are offered from the edge at which the fourth word of the first is taken,
+    # which makes that room.
+    second = run.start(420, stream(run.rng, cell, 417, sinr_db=8.0), tag=0xF002,
+                       reset=WORDS_DURING_WRITE)
+    run.send(bad_packets(255))
+    third = run.start(420, stream(run.rng, cell, 430, sinr_db=8.0), tag=0xF003)
+    run.send(bad_packets(2))
+    fourth = run.start(420, stream(run.rng, cell, 421, sinr_db=8.0), tag=0xF004)
+    assert [r.rejected for r in (first, second, third, fourth)] == [255, 6, 255, 2]
+    assert (first.lag, second.lag, third.lag, fourth.lag) == (424, 417, 430, 421)
+    return run
+
+
+def rejects_resets():
+    run = Run("rejects_resets", 119)
+    cell = (33, 1, 4)
+    run.configure(cell, drift=16, widening=48)
+    run.send(model.taps_packet(pss_taps(cell[1])))
+    run.send(bad_packets(2))
+    first = run.start(380, stream(run.rng, cell, 383, sinr_db=8.0), tag=0xF101)
+    run.send(bad_packets(3))
+
+    # Idle pulses, each with a bad packet offered during it. The 9-cycle pulse keeps the count
+    # and the 16-cycle pulse resets the core, so the configuration is sent again.
+    run.pulse_before(bad_packets(1), 9)
+    run.send(bad_packets(1))
+    second = run.start(380, stream(run.rng, cell, 376, sinr_db=8.0), tag=0xF102,
+                       reset=PULSE_IN_PACKET, point=9)
+    run.send(bad_packets(2))
+    run.pulse_before(bad_packets(1), 16)
+    run.configure(cell, drift=16, widening=48)
+    run.send(bad_packets(1))
+    third = run.start(380, stream(run.rng, cell, 388, sinr_db=8.0), tag=0xF103,
+                      reset=PULSE_IN_PACKET, point=16)
+
+    # An aborted report takes the count, then a report that is never taken is dropped by the
+    # fabric reset of the next wake-up
+    run.send(bad_packets(4))
+    aborted = run.start(380, stream(run.rng, cell, 383, sinr_db=8.0), tag=0xF104,
+                        kind=ABORTED, reset=SMP_RESET, point=300)
+    run.send(bad_packets(2))
+    held = run.start(380, stream(run.rng, cell, 379, sinr_db=8.0), tag=0xF105, kind=LOST)
+    run.send(bad_packets(3))
+    last = run.start(380, stream(run.rng, cell, 385, sinr_db=8.0), tag=0xF106,
+                     reset=FAB_RESET, point=600)
+    counts = [r.rejected for r in (first, second, third, aborted, held, last)]
+    assert counts == [2, 5, 2, 4, 2, 3], counts
+    assert (first.lag, second.lag, third.lag, last.lag) == (383, 376, 388, 385)
+    return run
+
+
 RUNS = (clean, odd_start, small_window, retrigger, miss, side_hyp, config_during, back_to_back,
         reset_core, reset_smp, reset_fab, workload, reset_pulse_packet, reset_pulse_report,
-        reset_pulse_band, reset_pulse_queue, reset_pulse_lengths)
+        reset_pulse_band, reset_pulse_queue, reset_pulse_lengths, rejects_saturate,
+        rejects_resets)
 
 
 def main():
diff -ru a/model/marimba_model.py b/model/marimba_model.py
--- a/model/marimba_model.py	2026-12-24 15:07:03.270421689 +0000
+++ b/model/marimba_model.py	2026-12-24 15:15:28.525066605 +0000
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
+++ b/model/test_model.py	2026-12-24 15:15:28.525139935 +0000
@@ -226,6 +226,69 @@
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
+def test_counts_follow_the_start_packets():
+    run = make_vectors.rejects_saturate()
+    counts = []
+    bad = 0
+    for kind, count, word, payload in model.split_packets(run.packets):
+        if (kind, count) == (model.START, 0):
+            counts.append(min(bad, 255))
+            bad = 0
+        elif model.PAYLOAD_COUNT.get(kind) != count:
+            bad += 1
+    assert counts == [report.rejected for report in run.reports] == [255, 6, 255, 2]
+
+
 def test_report_word_layout():
     report = model.Report(tag=0xBEEF, rejected=3, retriggered=1, valid=1, out_of_sync=1,
                           lag=970, hyp=2, lanes=16, metric=0x7FFFFFFF, signal=5, noise=6,
