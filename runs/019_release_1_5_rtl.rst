Release 1.5's RTL: aborts, sample accounting and reset crossings mended, and a first layout
==========================================================================================

Release 1.5 is a new base build. Its RTL folds in release 1.4's per-report rejected count, which
release 1.4 made as a metal ECO, and mends seven faults of wake-up aborts, sample accounting and
reset crossings. Two reviews of the mends found four more faults, which the RTL mends too. This
record covers the RTL, its tests and the first layout of it, which was stopped before sign-off.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - runs that fail before and pass after
   * - filter restart lost when a sample reset aborts the wake-up
     - the restart was applied only in ``FILTER_BASE``, which an abort skips
     - the filter and count are cleared in ``IDLE`` when the start is decoded
     - ``abort_restart``
   * - an aborted report keeps miss and retriggered
     - set in ``SEARCH_DECIDE`` and never cleared on the abort path
     - cleared where ``DRAIN`` leaves for an aborted report
     - ``abort_retriggered``, ``abort_miss``
   * - after a reset in the FFT phase, each queued wake-up reports the SINR before
     - ``DRAIN`` left before link quality had finished, and its ``result_valid`` reached the next
       wake-up
     - ``DRAIN`` also waits for ``!lq_busy``
     - ``abort_queued``, ``abort_queued_late``
   * - a start at the end of a short sample reset runs on stale samples, or fills a ring and is
       aborted
     - the read side left its reset before the write pointer was cleared; the capture missed a
       reset that the window controller had taken
     - the read reset holds until the end of the write side's pointer reset has been seen; an
       abort sets the capture limit to 0, and a start that arrives aborted stops at once
     - ``abort_short_reset``, ``abort_start_in_reset``
   * - sample 0 counted neither captured nor dropped when ``smp_rst_n`` follows it
     - ``WAIT_FIRST`` took the reset branch before the take
     - ``WAIT_FIRST`` stops on ``stop`` and counts a sample 0 taken then as dropped
     - ``abort_first_sample``
   * - a core reset's asynchronous port clear tears the FIFO write pointers
     - ``fab_in_ready``, ``smp_rf_on`` and the sample push were cleared from ``core_open`` at any
       phase of their clocks
     - both ports close through ``close_sync`` (a held reset synchronizer and a two-flop
       synchronizer), so the handshake and the pointers change at one edge
     - hazard runs ``fab_pulse``, ``fab_reset``, ``smp_pulse``, ``smp_reset``
   * - the last sample of a wake-up can go uncounted
     - the capture left ``STOPPED`` on the fall of ``smp_rf_on``, which crosses apart from the
       pointer
     - the capture ends on an echo of ``request_seen | smp_rf_on`` from a flop, which falls at
       least one ``smp_clk`` edge after the last push
     - hazard runs ``pointer_delay_61m44``, ``pointer_delay_7m68``

The synchronized close brought in faults that the reviews found (design review A1 to A4): a
short pulse next to a capture stop let ``smp_rf_on`` rise once more, the input port reopened
before the sample port had closed after a short reset, samples were taken while ``rst`` was high,
and an acknowledge left high by an earlier close let ``rst`` be entered while that close was
being released. The core now enters reset only on both ports' close acknowledges, the
acknowledge is the AND of the synchronizer's stages after the first, and the capture waits for
the echo. Runs ``pulse_near_stop``, ``reset_restart``, ``reset_restart_slow``,
``reset_in_capture`` and ``reset_pair`` fail on the RTL before each fix and pass now.

A first version of the acknowledge took every stage, the first included. Sign-off's crossing
check failed it on the trial database (``stage 1 of 2 (u_clock_control.fab_close.hold[0]_reg)
must feed one flip-flop of its own clock and nothing else``), and the acknowledge now leaves the
first stage out, which still drops it two edges before a release reaches the port.

Port behaviour that changes
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5's RTL
   * - ``fab_in_ready`` and ``smp_rf_on`` after ``core_rst_n`` falls
     - fall at once
     - fall after the third rising edge of their own clock (fourth with a late first stage)
   * - reopen after a pulse that is no reset, ``fab_clk`` / ``smp_clk`` cycles
     - 6 / 4
     - 8 / 6 (bench worst 7 / 5)
   * - reopen after a reset
     - 11 ``fab_clk`` cycles after the pulse
     - 11 after the pulse or 38 after its fall, the later (bench worst 23 after a 14-cycle pulse)
   * - entry into reset after the fall
     - 15 to 18 ``core_clk`` cycles
     - up to 80 cycles, when both ports have closed
   * - reports begun after the fall that are finished / either
     - within 9 ``fab_clk`` cycles / none
     - within 15 / 16 to 32

Tests
-----

On ec47b0b all 33 bench runs pass (``make bench``), and the eight hazard runs pass (``make
hazard``), where ``make hazard-old`` sees every hazard run fail on 107dd6b and both controls
pass. The four-state simulation passes. CI's function part at fa40b3f gave coverage 98.2% of
lines and 97.4% of branches, and mutants 27 of 30 and 17 of 20 in control, with the survivors
20, 22, 29, 92, 99 and 107, which ``tests/mutants/README.rst`` shows invisible at the ports
(four by proof). Sign-off's crossing check passes on the trial's spare-stage database with 11
items, and both proofs on ``core_open`` pass on its synthesized netlist.

Layout
------

Three trial layouts ran from clean build folders in one clone, each stopped when the RTL or the
clock tree stage changed. None reached the ECO stage, so this run signs off nothing, and release
1.4 stays the latest release.

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - reached
     - clock tree: insertion / skew at SS (global-route parasitics)
     - setup / hold WNS after the tree's repairs
   * - 1
     - 0cf376c
     - global route, stopped by the review's second set of faults
     - 333.0 / 45.8 ps
     - -55.4 / +2.9 ps
   * - 2
     - ec47b0b
     - clock tree
     - 352.5 / 106.4 ps, targets missed
     - -81.0 / -15.5 ps
   * - 2, clock tree again
     - dfd4d71
     - route (see below)
     - 350.2 / 67.6 ps
     - -80.6 / +1.0 ps

The second trial's tree left ``u_search_engine.ring.read_pending[1]`` and ``[3]`` on the
second-level buffers ``clkbuf_1_0__f_clk_ring`` and ``clkbuf_1_1__f_clk_ring``, at 246 ps against
297 ps for the ring's other leaves. It is the fault that left one ring register at 262 ps in run
017, where it cost 71.0 ps of skew within the target. The clock tree stage now moves each flop
whose buffer also drives buffers to the nearest leaf buffer of its region, and on the same
placement the ring's spread fell from 106.4 to 39.0 ps:

.. code-block:: text

   cts: 2 flops moved off inner buffers
   cg_ring   163.6  297.1  309.2  336.1   39.0   684  u_search_engine.ring.macro_data[38]_reg/CLK
   cg_corr   122.4  282.6  308.8  350.2   67.6  3666  u_search_engine.lanes[9].correlator.product_ii[4]_reg/CLK
   insertion 350.2 ps, skew 67.6 ps, gated flops 8395 of 8793 (95.5%)

The latest leaf is now one correlator register at 350.2 ps, 0.2 ps over the 350 ps that the
stage warns at, while the region's mean is 308.8 ps. The sign-off figure is the ECO stage's,
which no trial reached. Setup after the tree reads -80.6 ps on global-route parasitics, inside
the range that route and the ECO stage have closed before (-78 ps in run 013).

The route stage of the second trial, on the moved tree, reached detailed routing:

.. code-block:: text

   Total          4354117        714061           16.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 548883 um
   setup repair  final ...  WNS 0.093 ... u_search_engine.lanes[10].correlator.product_qi[13]_reg/D
   hold repair   final ...  WNS 15.142 ... u_search_engine.post.squares_carry[145]_reg/SI

Global routing has no overflow on any layer, and the repairs at global route end with setup at
+0.1 ps and hold at +15.1 ps on the flow's constraints. Detailed routing's first pass ended with
18,514 violations and 419,957 um of wire (release 1.3's final database has 411,160 um), its
first repair pass left 1,665, and the later passes were running when the work of this record
stopped. So no routed, extracted or
signed-off figure exists yet, and whether the violations clear is not known. The next
run is a clean ``make signoff`` of main, then ``make handoff``, the views in ``views/`` and the
release run of release 1.5.

Not run
-------

* No trial reached detailed routing's end, the ECO stage, the hand-off or sign-off, so the
  ``rebuilt``, timing, power, IR, DRC, LVS, ``gatesim`` and ``equiv`` checks of the new RTL are
  not judged, and the committed views are still release 1.3's.
* The project's checks that need the final database (floorplan and spares on the legalized
  design, scan shift, the pulse and abort runs on netlists, ``check-final``) did not run on the
  new RTL. The proofs on ``core_open`` ran on its synthesized netlist only.
* CI's 39 min 42 s at eba3430 was measured beside the trial, not alone.

