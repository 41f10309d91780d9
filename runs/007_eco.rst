ECO on the routed database
==========================

``flow/eco.tcl`` (commit c7e182b) took the routed database of run 006 and made the repairs that
its sign-off asked for, then routed the touched nets again (21 min 45 s at 4 threads):

* ``repair_tie_fanout`` gave each of the 271 tie-high and 21 tie-low loads a tie cell of its own.
* ``repair_design`` on placement estimates inserted 11 buffers in the 5 nets with slew misses.
* The leaf net ``clkbuf_leaf_9_clk_lq`` (95.3 x 9.4 um, 30 flops) got a second buffer for its
  15 farthest flops.
* The trunk's rule went from twice to three times the minimum width on M6 and M7, and its 8 nets
  were routed again.

31 routed nets changed besides the 8 trunk nets and the new tie nets. Detailed routing ended
with no violation.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 006
     - run 007
   * - setup WNS, func SS
     - +16.2 ps
     - +16.0 ps
   * - hold WNS, FF (func and shift)
     - +4.3 ps
     - +2.1 ps
   * - worst pin slew over its limit
     - 6.4 ns on 24 pins
     - none
   * - clock slew, worst at TT
     - 70.0 ps
     - 51.8 ps
   * - core_clk latency / skew
     - 274.6 / 37.5 ps
     - 274.9 / 35.3 ps
   * - DRC markers beyond a stock block's
     - 12 (M6.W.3)
     - 0
   * - power / IR drop (search window)
     - 51.1 mW / 1.52%
     - 51.2 mW / 1.52%

A second power and IR pass on the symbol window (``-D window=symbols``, the FFT load and
transform and link quality of the four symbols) gave 39.7 mW and 2.56% (17.9 mV) of drop, more
than the search window's 1.52% because the FFT banks in the north band are clocked then.

The whole sign-off (``build/signoff/eco1``, 18 min 55 s) passed every check but two: record,
because ``runs/signoff.csv`` did not exist yet, and mutants, which stays open at 25 of 30. The
gate-level runs from all ones passed with the corrected testbench.

This database came from the clock tree stage before the trunk width was changed in
``flow/cts.tcl``, so ``make`` does not rebuild it. Run 008 is the rebuild from the committed
flow.
