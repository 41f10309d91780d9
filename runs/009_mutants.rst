Mutant survivors and the short core reset pulse
===============================================

The whole sign-off of run 008 left the mutants check open: 25 of the 30 mutants of the default
draw were caught, and 26 are needed. The control draw passed with 17 of 20 (14 needed). Each of
the five survivors went through the equivalence proof and the set-aside analysis first, and
none was replaced:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
     - proof
     - set-aside analysis
     - verdict at run 008
   * - 1
     - ``rtl/capture_smp.sv:32``
     - ``smp_rf_on`` stuck at 1 in ``smp_valid & smp_rf_on`` (the FIFO push)
     - undecided
     - undecided
     - survivor after undecided analyses
   * - 21
     - ``rtl/tap_store.sv:29``
     - ``read_valid || write_accept`` stuck at 1 (macro enable of the tap store)
     - undecided
     - ran to its end, the change reaches a register
     - survivor, analysis complete
   * - 22
     - ``rtl/report_encoder.sv:116``
     - ``!fab_reset`` stuck at 1 in ``write_valid``
     - undecided
     - undecided
     - survivor after undecided analyses
   * - 28
     - ``rtl/clock_control.sv:69``
     - ``core_reset_delay[7]`` inverted
     - undecided
     - ran to its end, the change reaches a register
     - survivor, analysis complete
   * - 29
     - ``rtl/clock_gate.sv:9``
     - ``cg_tap`` enable stuck at 1
     - undecided
     - undecided
     - survivor after undecided analyses

Every proof log of a survivor is empty: ABC was stopped at its CPU limit
(``prlimit --cpu=20``) before it printed anything. The set-aside analysis (``prlimit --cpu=19``, ``pdr``)
ended for two of them:

.. code-block:: text

   spread21.log: Output 1 of miter "spread" was asserted in frame 11.  Time =     7.21 sec
   spread28.log: Output 0 of miter "spread" was asserted in frame 8.  Time =     3.11 sec
   spread1.log:    2 : 0 115 147       13   215      9.78 sec      (cut off)

Patience
--------

The sign-off help says that ``patience = N`` at the top level multiplies every tool's time-out,
and that the analysis may not finish on a large design. We ran the mutants check once with
``patience = 10`` in a copy of the configuration under ``build/mutwork``, at ``-j 3`` so that
a fourth core stayed free for bench builds (340 s, ``build/signoff/mut_patience``). The proof
and the analysis kept their limits of 20 s and 19 s of CPU, as their command files show, and
every verdict came out as at run 008. Patience does not reach these two steps, so it stays out
of the committed configuration.

Causes
------

Four survivors change nothing that the specification lets a test see at the ports:

* 1: the sample side also pushes samples while ``smp_rf_on`` is low. They carry no sample 0
  mark, and the core side pops and discards them while idle or waiting for sample 0. The
  testbench already drives fresh random words with ``smp_valid`` high in the cycles before
  ``smp_rf_on`` rises, which is the stimulus that would show the change.
* 21: the tap macro is read in every cycle outside reset. The extra reads only refresh the read
  register, whose value the rotator input takes under its own valid flag.
* 22: in the cycle where the fabric reset reaches the encoder, one report word is written at
  the old write pointer while the pointer is cleared. That slot is written again before it is
  published, and the read side is held in reset meanwhile.
* 29: the tap region clock runs in every cycle. The region's registers hold or are qualified
  by valid flags, so only the power changes.

Mutant 28 is different. Its delay line ends at ``core_reset_seen(t) & !core_reset_seen(t - 14)``,
so the core enters reset one cycle after it sees ``core_rst_n`` instead of 15 cycles later, and
leaves it after 14 cycles while the pin may still be low. Every reset in the bench lasts 40 ns
or more, and the input paths stay closed by their own reset copies, so the two match. A pulse
shorter than the delay tells them apart: the real core is never reset, the mutant's is.

Fix
---

The specification did not say what such a pulse does. We settled it from the RTL in the
interface note (section Resets, Short core reset pulse) and in the model (``Block.core_pulse``):
while the block is idle, a ``core_rst_n`` pulse shorter than 10 ``core_clk`` cycles keeps the
configuration, the BLER table, the filter and the rejected-packet count, and a start packet in
the first cycle that ``fab_in_ready`` is high runs normally. From 10 cycles up to 40 ns there is
no stated outcome.

A pulse sweep on the real RTL in run ``reset_core`` gave the threshold. Pulses of 1, 2, 4, 6
and 8 to 12 cycles kept the configuration, and 13, 14 and 16 cycles reset the core (14 report
errors each), so the 10-cycle limit leaves three cycles for the synchronizers. We also moved
the pulse into mid-packet, after 91 words, in a copy of the bench under ``build/mutwork``. The
fab side then drops the rest of the cut taps packet while the decoder still waits for it, and
no wake-up started:

.. code-block:: text

   ERROR 2314.9 ns: smp_rf_on did not rise within 40 smp_clk cycles of the first start packet
   ERROR 230001.0 ns: watchdog, 0 of 2 reports after 230 us (170 words sent, 0 wake-ups seen)

The specification therefore allows the short pulse only while the block is idle, with no packet
partly taken and every report taken.

Run ``reset_core`` now pulses ``core_rst_n`` for 8 cycles before its first start (reset kind 5
of the case files) and offers the start during the pulse, which must move on the first edge at
which ``fab_in_ready`` is high again. The first report must keep the rejected count of 1, the
search window (D = 16) and the BLER table. Built from a patched copy of the RTL with bit 7
inverted (``build/mutwork/rtl28``), the run fails, and so does mutant 28 in sign-off:

.. code-block:: text

   ERROR 102966.1 ns: report 0 (tag 9001) rejected-packet count is 0, expected 1
   ERROR 102966.1 ns: report 0 (tag 9001) retriggered is 1, expected 0
   ERROR 102966.1 ns: report 0 (tag 9001) peak lag is 380, expected 384
   BENCH FAIL: 14 errors

Results
-------

``make model-test`` passes 25 tests, the new ``test_short_core_pulse_keeps_state`` among
them, which fails when a short pulse resets the model. ``make bench`` passes all 12 runs.
``signoff run signoff/marimba_rlm.toml --only bench,mutants,coverage -j 4`` first failed on
the pending row alone (``nothing fails under the pending row marimba_rlm:mutants:all: remove
the row``). With the row removed, bench, coverage and mutants pass (SIGNOFF PARTIAL, because
``--only`` leaves the other checks out), and ``--only design`` passes too:

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - with patience
     - after the fix
   * - mutants, all modules
     - 25 of 30 (83.3%)
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - mutants, control logic
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - line coverage
     - 97.40% (1501 of 1541)
     -
     - 97.40% (1501 of 1541)
   * - branch coverage
     - 96.39% (694 of 720)
     -
     - 96.39% (694 of 720)
   * - bench
     - 12 runs pass
     -
     - 12 runs pass

Mutants 1, 21, 22 and 29 still survive, for the causes above, and mutant 28 is caught by
``test=reset_core``.

Not done: the gate-level runs (gatesim) and the whole sign-off were not repeated with the new
case. The mid-packet pulse was tried once and is not a run of the bench. The patience run used a
bench binary built before the testbench edit (its report lists the edited file's hash), with
the case files of run 008.
