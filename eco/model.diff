--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -1,4 +1,5 @@
 import argparse
+import copy
 import pathlib
 
 import numpy as np
@@ -16,6 +17,8 @@
 
 FULL, ABORTED, NO_REPORT, LOST = 0, 1, 2, 3
 NO_RESET, CORE_RESET, SMP_RESET, FAB_RESET, FAB_RESET_HELD, CORE_PULSE = 0, 1, 2, 3, 4, 5
+PULSE_IN_PACKET, PULSE_REPORT_WAITING, PULSE_IN_WAKEUP, PULSE_IN_SYMBOLS = 6, 7, 8, 9
+PULSE_PAIR_IN_PACKET = 10
 
 QIN = 1311   # 2 % BLER
 QOUT = 6554  # 10 % BLER
@@ -98,12 +101,36 @@
         self.samples = []
         self.reports = []
         self.wakeups = []
+        self.other = None
+        self.cut_at = None
 
     def send(self, words):
         for packet in model.split_packets(words):
             assert self.block.packet(*packet) is None
+            if self.other is not None:
+                assert self.other.packet(*packet) is None
         self.packets.extend(words)
 
+    def cut(self, words, taken, cycles, pair=False):
+        """A packet cut after its first words by a core_rst_n pulse, or by a close pair of them.
+
+        A pulse that resets the core discards the packet whole. For a pulse whose outcome is not
+        stated, self.other follows the reset until the next start, which must report the same.
+        """
+        self.cut_at = len(self.packets) + taken
+        if cycles >= model.RESET_LEAST_CYCLES:
+            self.block.core_reset()
+            self.drop(words)
+            return
+        if cycles >= model.PULSE_IGNORED_BELOW or pair:
+            self.other = copy.deepcopy(self.block)
+            self.other.core_reset()
+            self.packets.extend(words)
+            for packet in model.split_packets(words):
+                assert self.block.packet(*packet) is None
+            return
+        self.send(words)
+
     def drop(self, words):
         self.packets.extend(words)
 
@@ -118,18 +145,25 @@
                   reset, point, NEXT_UNSENT, spacing]
 
         # A pulse comes before the start, which is offered in the first cycle after it
-        if reset == CORE_PULSE:
+        if reset in (CORE_PULSE, PULSE_REPORT_WAITING):
             self.block.core_pulse(point)
             record[7] = len(self.packets)
 
+        # or in mid-packet, where the rest of the cut packet is offered first
+        if reset in (PULSE_IN_PACKET, PULSE_PAIR_IN_PACKET):
+            record[7] = self.cut_at
+
         self.packets.extend(model.start_packet(start))
         self.samples.append(samples)
 
         report = None
         if kind in (FULL, LOST):
             report = self.block.wakeup(samples, start)
+            if self.other is not None:
+                assert self.other.wakeup(samples, start).words() == report.words()
         elif kind == ABORTED:
             report = self.block.abort(start)
+        self.other = None
         if kind == FULL:
             record[4] = report.captured_min
         if kind in (FULL, ABORTED):
@@ -372,8 +406,126 @@
     return run
 
 
+# SHORT CORE RESET PULSES
+# The rest of a cut table packet, or the next start, moves in the first cycle after fab_in_ready
+# rises again.
+def reset_pulse_packet():
+    run = Run("reset_pulse_packet", 113)
+    cell = (120, 1, 2)
+    run.configure(cell, drift=16, widening=48)
+    run.send(model.taps_packet(pss_taps(cell[1])))
+    for n, cycles in enumerate((1, 3, 9)):
+        offset = 18 + 3 * n
+        run.cut(model.table_packet(bler_table(offset=offset)), 6, cycles)
+        run.send(model.search_config_packet(THRESHOLD, 12 + 4 * n, 40))
+        peak = 402 + 7 * n
+        report = run.start(400, stream(run.rng, cell, peak, sinr_db=8.0), tag=0xD001 + n,
+                           reset=PULSE_IN_PACKET, point=cycles)
+        assert report.lag == peak and report.bler == bler_table(offset=offset)[report.index]
+        assert report.bler != bler_table(offset=offset - 3)[report.index]
+    return run
+
+
+def reset_pulse_report():
+    run = Run("reset_pulse_report", 114)
+    cell = (64, 2, 0)
+    taps = pss_taps(cell[1])
+    run.configure(cell, drift=16, widening=48, period=2)
+    run.send(model.taps_packet(taps))
+    run.start(380, stream(run.rng, cell, 385, sinr_db=7.0), tag=0xE001, restart=1)
+    run.start(380, stream(run.rng, cell, 377, sinr_db=9.0), tag=0xE002)
+
+    # the first report is held at its last word and the second waits whole behind it
+    last = run.start(380, stream(run.rng, cell, 390, sinr_db=5.0), tag=0xE003,
+                     reset=PULSE_REPORT_WAITING, point=9)
+    assert last.valid == 1 and last.lag == 390
+
+    # A pulse 1 us after the capture ends, while the symbols are transformed, with the taps
+    # packet queued behind the start repeating the loaded taps
+    symbols = run.start(380, stream(run.rng, cell, 372, sinr_db=8.0), tag=0xE004,
+                        reset=PULSE_IN_SYMBOLS, point=9)
+    run.send(model.taps_packet(taps))
+    assert symbols.lag == 372
+    return run
+
+
+def reset_pulse_band():
+    run = Run("reset_pulse_band", 115)
+    cell = (18, 0, 3)
+    run.configure(cell, drift=16, widening=48)
+    run.send(model.taps_packet(pss_taps(cell[1])))
+
+    # Everything that a reset clears is sent again behind the cut packet and the filter
+    # restarts, so either outcome gives the same report.
+    for n, cycles in enumerate((10, 12, 13)):
+        run.cut(model.table_packet(bler_table(offset=5)), 6, cycles)
+        run.configure(cell, drift=16 + 2 * n, widening=48)
+        peak = 512 - 9 * n
+        report = run.start(505, stream(run.rng, cell, peak, sinr_db=8.0), tag=0xE101 + n,
+                           restart=1, reset=PULSE_IN_PACKET, point=cycles)
+        assert report.lag == peak and report.rejected == 0
+
+    # Two 5-cycle pulses whose falls are 14 cycles apart may be taken as one reset
+    run.cut(model.table_packet(bler_table(offset=5)), 6, 5, pair=True)
+    run.configure(cell, drift=20, widening=48)
+    report = run.start(505, stream(run.rng, cell, 498, sinr_db=8.0), tag=0xE104, restart=1,
+                       reset=PULSE_PAIR_IN_PACKET, point=5)
+    assert report.lag == 498 and report.rejected == 0
+    return run
+
+
+def reset_pulse_queue():
+    run = Run("reset_pulse_queue", 116)
+    cell = (300, 0, 5)
+    run.configure(cell, drift=16, widening=48)
+    run.send(model.taps_packet(pss_taps(cell[1])))
+
+    # Each pulse comes with the input FIFO full of the packets behind the start, and a table
+    # packet cut at the port. All of them are dropped.
+    for n, cycles in enumerate((14, 18)):
+        run.start(450, stream(run.rng, cell, 452 + n, sinr_db=6.0), tag=0xE201 + n,
+                  kind=NO_REPORT, reset=PULSE_IN_WAKEUP, point=cycles)
+        run.block.core_reset()
+        run.drop(model.search_config_packet(THRESHOLD, 30, 30))
+        run.drop(model.table_packet(bler_table(offset=10)))
+    after = run.start(540, stream(run.rng, cell, 540, sinr_db=6.0), tag=0xE203)
+    assert (after.rejected, after.lag, after.bler) == (0, 540, 0)
+    return run
+
+
+def reset_pulse_lengths():
+    run = Run("reset_pulse_lengths", 117)
+    cell = (222, 1, 6)
+    taps = pss_taps(cell[1])
+    run.configure(cell, drift=16, widening=48)
+    run.send(model.taps_packet(taps))
+
+    # A bad packet ahead of each cut shows in the rejected count only when the pulse leaves
+    # the core running, and the table only survives such a pulse.
+    for n, cycles in enumerate((9, 14, 15, 16, 18)):
+        run.send([model.header(0x20, 0)])
+        run.cut(model.table_packet(bler_table(offset=20)), 6, cycles)
+        run.send(model.search_config_packet(THRESHOLD, 16, 48))
+        run.send(model.link_config_packet(QIN, QOUT, 1, 1, *cell))
+        peak = 450 + 5 * n
+        report = run.start(450, stream(run.rng, cell, peak, sinr_db=8.0), tag=0xE301 + n,
+                           restart=1, reset=PULSE_IN_PACKET, point=cycles)
+        reset = cycles >= model.RESET_LEAST_CYCLES
+        assert report.lag == peak and (report.rejected == 0) == reset
+        assert (report.bler == 0) == reset
+
+    # A 9-cycle pulse during capture leaves the wake-up running, and the taps packet queued
+    # behind its start repeats the loaded taps.
+    report = run.start(450, stream(run.rng, cell, 452, sinr_db=8.0), tag=0xE306,
+                       reset=PULSE_IN_WAKEUP, point=9)
+    run.send(model.taps_packet(taps))
+    assert report.lag == 452
+    return run
+
+
 RUNS = (clean, odd_start, small_window, retrigger, miss, side_hyp, config_during, back_to_back,
-        reset_core, reset_smp, reset_fab, workload)
+        reset_core, reset_smp, reset_fab, workload, reset_pulse_packet, reset_pulse_report,
+        reset_pulse_band, reset_pulse_queue, reset_pulse_lengths)
 
 
 def main():
--- a/model/marimba_model.py
+++ b/model/marimba_model.py
@@ -10,7 +10,7 @@
 
 # core_rst_n pulses in core_clk cycles
 PULSE_IGNORED_BELOW = 10
-RESET_LEAST_CYCLES = 45
+RESET_LEAST_CYCLES = 14
 
 # Samples are integer arrays of shape (n, 4) in smp_data order (antenna 0 I and Q, then antenna 1).
 
@@ -528,7 +528,7 @@
         self.flags = (0, 0, 0)
 
     def core_pulse(self, cycles):
-        """A core_rst_n pulse while the block is idle, with every report taken."""
+        """A core_rst_n pulse between packets, which every side of the block takes alike."""
         if cycles >= RESET_LEAST_CYCLES:
             self.core_reset()
         elif cycles >= PULSE_IGNORED_BELOW:
