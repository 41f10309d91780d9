Closure from a clean rebuild
============================

Run 011 is the rebuild of the whole block from a clean checkout with an empty ``build/`` folder,
by ``make signoff`` at 8 threads, after the flow was changed so that every stage draws its own
result. Synthesis and scan insertion took about a minute, placement 11 min, the clock tree 4 min,
routing 43 min, the ECO stage 16 min and the whole sign-off 37 min.

The stages up to routing ran at commit fd5def7 (route +0.04 ps setup and +4.9 ps hold once
extracted). The ECO stage ran four times in the same checkout, the later three after a pull, and
``make signoff`` redid only the ECO, the stream, the sign-off and the checks, because the stamps
of the earlier stages did not change:

.. list-table::
   :header-rows: 1

   * - try
     - commit
     - ECO on the extracted wires
     - sign-off
   * - 1
     - fd5def7
     - none (setup -0.5 ps after the ECO)
     - stopped early, because the flow's own figure already missed
   * - 2
     - 056996a
     - one inverter sized up for setup
     - FAIL on electrical only: 22 pins of one ``BUFx10`` net at 324.6 ps against 320 ps
   * - 3
     - 71e4007
     - also a copy of that buffer and 9 hold buffers
     - stopped after the routing, lvs and parasitics checks failed on 4 open hold-buffer nets,
       which had been added before the incremental global route started
   * - 4
     - 8db7877
     - the same repairs, with the incremental route started first
     - SIGNOFF PASS, 27 checks passed

The final database is that of try 4. Commit 6fbaa0a, between tries 2 and 3, fixed a name lookup
in the ECO's slew step. The later commits touch no stage script.

Changes
-------

* The floorplan stage takes the outline frozen with the RTL (223.344 x 149.04 um core,
  34,915 um2 die) as fixed figures.
* Placement gives every tie-cell load its own tie cell (271 high, 21 low) and builds ``scan_en``
  as a placed tree: 312 ``BUFx4`` leaf buffers of at most 32 SE pins, then 20 and 2 ``BUFx8``.
* Scan chains follow the clock regions. Each chain crosses a region boundary at most twice
  (six hops in all), where run 008's chains crossed wherever their strips did.
* The clock tree stage roots every regional tree on a ``BUFx24`` and cuts any leaf net wider than
  50 um into runs. The ``cg_lq`` leaf net of 95.3 um is cut into two, in the clock tree stage
  rather than in the ECO.
* The route stage repairs hold with 16 ps of margin (run 010). Route and ECO share one finish.
* The ECO stage mends what the route left, on the extracted wires: one inverter sized up for
  setup, one buffer copied for slew, and 9 hold buffers on data and scan-in pins under 8 ps. It
  names no net. The router did not stop on any pin, so the second attempt was not needed.

Closure by class
----------------

.. list-table:: Figures are sign-off's unless marked flow
   :header-rows: 1

   * - class
     - before (run, commit)
     - after (run 011, 8db7877)
   * - setup
     - +13.1 ps func SS (008, ad6e143); +0.04 ps flow on run 011's route, -0.5 ps after its first
       ECO (fd5def7)
     - +14.6 ps func SS, +260.1 ps shift SS
   * - hold
     - +1.8 ps FF, a scan hop from ``cg_lq`` to ``cg_fft`` (008); +4.9 ps at the first sign-off of
       run 011 (056996a)
     - +8.4 ps FF, a scan hop inside ``cg_corr``
   * - clock gating
     - 95.4% of core flops gated (008)
     - 95.4% (8,395 of 8,799)
   * - slew
     - tie net at 6.4 ns, 14 data pins to 531 ps, 70 ps clock edge at TT (006, 80f715d); none after
       the ECO (008); 22 pins of one ``BUFx10`` net at 324.6 ps against 320 at the first sign-off of
       run 011 (056996a)
     - none, worst clock edge 55.9 ps
   * - capacitance
     - none in runs 006 to 008
     - none
   * - fanout
     - no limit in Liberty or the SDC; ``scan_en`` had a branch of 577 SE pins (008)
     - no limit; at most 32 SE pins on a ``scan_en`` leaf buffer
   * - router
     - three stops on DRT-1231 in the ECO, mended by naming the net (008)
     - no stop, 0 violations; the second try left 4 hold-buffer nets open (71e4007), mended in
       8db7877
   * - DRC
     - 12 M6.W.3 markers (006); 0 (007, 008)
     - 0 beyond a stock block's
   * - antenna
     - no rules in the kit (not applicable), ``check_antennas`` empty
     - the same
   * - LVS
     - pass, metal and vias traced to the cells' pins (008)
     - pass
   * - IR drop
     - 1.52% search, 2.56% symbols (008)
     - 1.55% (10.8 mV) search, 2.56% (17.9 mV) symbols
   * - equivalence
     - pass with ``scan_en`` = 0 (008)
     - pass; 52 of 31,250 compare points rest on 20,000 random cycles
   * - mutants
     - 25 of 30 (008)
     - 26 of 30 (run 009, 34f7081), control 17 of 20


Clock
-----

``make clock-report`` gives, on the final database, 319.4 ps of insertion and 44.2 ps of skew at
SS and 222.3 ps and 36.1 ps at FF over every flop and SRAM clock pin of ``core_clk``
(``runs/clock_report.txt``, with each gate's arrival and its leaves). Sign-off's own figures are
274.5 ps of latency and 38.3 ps of skew. The trunk and the seven regional gates:

.. image:: clock_trunk.png

Worst paths
-----------

Run 008's worst hold path (``u_symbol_engine.quality.log_rule.doubled[24]_reg`` to
``u_symbol_engine.fft.datapath.sin_held[11]_reg``, func FF, +1.8 ps) was a scan hop, from the
``QN`` of a flop under ``cg_lq`` straight to the ``SI`` of a flop under ``cg_fft``, with no cell
between them. The 24 lines of its report are the two clock paths (the trunk, two pad buffers and a
gate on each side, then three tree levels) and the one hop, not delay cells. The ``cg_lq`` leaf
arrived 26 ps before the ``cg_fft`` leaf at FF. Chains stitched by location hopped between
regions wherever a strip crossed a boundary, and each such hop takes the whole skew between the two
regions as hold time. With the chains following the regions, run 011 has six such hops, the tree
stage found 1,364 hold endpoints instead of 2,111 and placed 1,478 hold buffers instead of 2,516.

Run 008's worst setup path (``u_search_engine.post.snapshot[89]_reg`` to
``u_search_engine.post.squares_carry[147]_reg``, func SS, +13.1 ps) was a functional path of the
post processor inside ``cg_corr``, ten logic stages with an ``XNOR2x1`` driving nine loads at a
215 ps edge. Its clock lost about 10 ps to the root of ``cg_corr``'s tree, a ``BUFx12`` that drove
16 branches at a 74 ps edge. The roots are now ``BUFx24``.

In run 011 the worst hold path (+8.4 ps, func and shift FF) is a scan hop inside ``cg_corr``,
from ``u_search_engine.lanes[9].correlator.low_i[8]_reg`` to
``u_search_engine.lanes[8].correlator.product_ii[10]_reg/SI``, with one hold buffer on it, and
the skew is between two leaves of the same region. The worst setup path (+14.6 ps, func SS) runs
from ``u_search_engine.fetch.line[298]_reg`` through the lane 5 multiply to
``u_search_engine.lanes[5].correlator.product_qi[15]_reg``, 21 logic stages inside ``cg_corr``.
The root of ``cg_corr`` now switches with a 61 ps edge at SS instead of 74 ps.

The flow and sign-off agree on the final database (``make mode-slack``, run 010's method):

.. code-block:: text

   slack flow FF setup 360.80 hold 8.42
   slack flow SS setup 14.60 hold 36.41
   slack func FF setup 360.80 hold 8.42
   slack func SS setup 14.60 hold 36.41
   slack shift FF setup 520.96 hold 8.42
   slack shift SS setup 270.62 hold 36.41


What was not run or stays open
------------------------------

* The whole sign-off passed in the clean checkout, where no locked copy of the limits exists, so
  its lock check had nothing to compare. ``signoff lock`` in the working checkout passes.
* ``signoff run --release`` ran in the same checkout at commit b26f99c, once the views were
  committed: SIGNOFF PASS, 29 checks passed (with rebuilt and record), nothing open.
* The own checks on the final database were run by hand in that checkout with the commands of
  their make targets. ``make handoff-check`` had been run there at one thread, and since the
  thread count is part of every stage's stamp, the next ``make`` began to rebuild from the
  floorplan. It was stopped in placement, before any later database was written, and the
  databases were given new dates in stage order.
* ``make handoff-check`` fails on two inputs. ``fab_in_valid`` and ``smp_valid`` read 38.8 and
  36.3 ps better on the SS views than flat, beyond the 30 ps tolerance, because
  ``write_timing_model`` sets the 5% derates aside and their paths inside the block are over
  600 ps long. It stays as a listed miss, and the integration notes give the margin to add.
* The ECO's repairs on the extracted wires are the project's own rules (one stage a path, a
  buffer copy, a hold buffer), not a timing engine's. Their effect is seen only after extraction.
* Four mutant survivors stay (run 009). Coverage is unchanged at 97.4% of lines and 96.4% of
  branches.
* No RTL changed.

