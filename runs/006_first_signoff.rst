First sign-off of the routed design
===================================

The clock tree and route stages were run again (commits e6e4c18 and 80f715d) with two changes:
a hold margin of 10 ps, and ``scan_en`` left free in the flow's repairs
(``constraints/flow.sdc``), so that hold repair also sees the shift paths from one chain flop
to the next. Sign-off then ran whole on the routed database for the first time
(``signoff run signoff/marimba_rlm.toml -j 8``, 18 min 45 s).

Timing ``scan_en`` itself at ``core_clk`` was tried first and stopped at the clock tree: its
buffered fanout to 9,971 SE pins gave -1,631 ps of setup, and repair could not recover it.
The enable is a slow test signal that sign-off holds constant in both modes, so the flow now
leaves its own paths untimed (a false path in ``constraints/flow.sdc`` only).

.. list-table::
   :header-rows: 1

   * - figure
     - run 005 (flow)
     - run 006 (flow)
     - run 006 (sign-off)
   * - setup WNS, func SS
     - +18.5 ps
     - +16.2 ps
     - +16.2 ps
   * - hold WNS, worst mode and corner
     - -0.47 ps (SS)
     - +3.9 ps
     - +4.3 ps (FF, func and shift)
   * - setup WNS, shift SS
     - not timed
     - not timed
     - +267.5 ps
   * - core_clk latency / skew
     - 318.2 / 40.7 ps
     - 317.8 / 41.0 ps
     - 274.6 / 37.5 ps
   * - power in the search window
     - not run
     - not run
     - 51.1 mW
   * - static IR drop
     - not run
     - not run
     - 1.52% (10.6 mV)
   * - router violations
     - 0
     - 0
     - 0

Sign-off passed lock, placement, size, design, grid, equiv, crossings, parasitics, slack
(48 items), corners, bench, lvs, macros, coverage (97.4% of lines, 96.4% of branches),
constrained, sdc, exceptions, power, routing, ir, rtl and goals. It failed on:

* electrical: one tie-high cell drove 272 pins across the die (synchronizer set pins and the FFT
  banks' write masks), 6.4 ns of slew, and 14 data pins had up to 531 ps against 320 ps.
* clocks: one leaf net of ``cg_lq`` spread over 95 um, and its far flops saw 70 ps of clock slew
  at TT against 60 ps.
* drc: 12 markers of M6.W.3, where the trunk's rule drew M6 at twice the minimum width, which
  the deck bars.
* structure: ``fab_out_data[61]`` and ``[62]`` are constant, which is correct (the peak metric
  stays below 2^28) but was not listed.
* gatesim: every run from all ones failed, on the testbench's side. The DFE driver took the
  netlist's ``smp_rf_on``, still 1 before the first reset was asserted, for a wake-up, and fed
  every later wake-up the wrong samples. The runs from three random starts passed.
* record: ``runs/signoff.csv`` did not exist yet.

Mutants stayed at 25 of 30 (open, listed in ``signoff/pending``).

Fixes, all carried into the next run: an ECO stage on the routed database (a tie cell for each
load, slew repair, the far half of a long leaf clock net on its own buffer, the trunk rule at
three times the minimum width), the trunk drawn at that width by the clock tree stage from
then on, slew repair in the route stage, the DFE driver reading ``smp_rf_on`` only after the
first reset is asserted, and an ``[[allow]]`` entry with its reason for the two constant bits.
