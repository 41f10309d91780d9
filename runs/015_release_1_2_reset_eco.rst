Release 1.2: short core reset pulse, a functional ECO on release 1.1's routed database
=====================================================================================

Release 1.2 is release 1.1's routed database with one functional change, made by a script on
that database (``eco/reset.tcl``, ``make eco-reset``). ``rtl/``, ``tb/``, ``model/`` and the
stage scripts of release 1.1 are unchanged, so ``make`` still rebuilds release 1.1's database.
The RTL and bench changes stand as patches in ``eco/`` that make applies to copies in
``build/eco_rtl``, ``build/eco_tb`` and ``build/eco_model``.

Figures below come from the release run (section Release run), whose commits and folders it
names. A trial on the development checkout, from a database equal to run 013's, gave the same
ECO database and figures. The Verilator try of the pulse runs on the ECO netlist (section Not run
or not settled) was made on the trial's.

The change
----------

In release 1.1 the core enters reset only after it has seen ``core_rst_n`` low for 15
``core_clk`` cycles, while the fab side reacts to the pin itself through a synchronizer of
``~core_rst_n``. A pulse shorter than the reset delay in mid-packet therefore drops the rest of
the packet on the fab side, while the core, which is not reset, still waits for the packet's
payload; a waiting report is dropped too (design review C7). The fix is in ``clock_control.sv``
only (``eco/rtl.diff``; ``capture_smp.sv`` gets two comment lines). The core alone decides:

* ``rst`` keeps its entry term and, once set, holds itself while any of
  ``core_reset_delay[6:0]`` is set, so it lasts at least 8 cycles. That empties the 8-word input
  FIFO and is long enough for the ``fab_clk`` synchronizer.
* A new flop, ``core_open``, is cleared at once by the pin and takes
  ``scan_en | !(core_reset_async | core_reset_seen | rst)``. It drives the asynchronous sets of
  the fab and sample sides' core reset synchronizers, so ``fab_in_ready`` and ``smp_rf_on``
  fall when a pulse begins and reopen only once the core has decided on it.
* The fab side's ``core_reset_fab`` synchronizes ``rst`` instead of ``~core_rst_n``, so it
  drops a cut packet and flushes reports only when the core is reset.
* The sample side's ``core_reset_smp`` is its reset synchronizer's output, and its plain
  synchronizer of ``~core_rst_n`` goes (review C9).

Why it is the smallest: rewiring ``core_reset_fab`` to ``rst`` alone fails, because a 1-cycle
``rst`` is missed and the port reopens before the core has decided. The variant in which the
core takes every pulse as a reset costs the same and changes the documented idle behaviour. The
hold term needs all seven taps, because with one tap a pair of pulses gives a 1-cycle ``rst``.
Probes on copies showed both parts needed: without the hold term, ``reset_pulse_queue`` and
``reset_pulse_lengths`` fail; with the port synchronizers left on the pin (no ``core_open``),
``reset_pulse_lengths`` fails. The interface note (Marimba-RLM interface, section Short core
reset pulse) states the behaviour for every pulse length, and the model follows it
(``eco/model.diff``). The review of the change and its four findings are rows C9 to C12 of the
design review.

Runs on the frozen RTL
~~~~~~~~~~~~~~~~~~~~~~

The patched testbench against ``rtl/`` (``make eco-bench-frozen``, which passes only if every
pulse run fails). Vectors are in ``tests/cases/reset_pulse_*``.

.. code-block:: text

   reset_pulse_packet  BENCH FAIL  core reset pulse of 3 core_clk cycles at 35576.8 ns, 176 words sent
                                   ERROR 230001.0 ns: watchdog, 1 of 3 reports after 230 us
   reset_pulse_report  BENCH FAIL  ERROR 115901.1 ns: report 1 (tag e002) tag is 57347, expected 57346
   reset_pulse_band    BENCH FAIL  core reset pulse of 10 core_clk cycles at 1651.6 ns
                                   ERROR 2428.8 ns: smp_rf_on did not rise within 40 smp_clk cycles of the first start packet
   reset_pulse_queue   BENCH FAIL  core reset pulse of 14 core_clk cycles at 10469.6 ns, 601 samples into wake-up 0
                                   ERROR 230001.0 ns: watchdog, 0 of 1 reports after 230 us
   reset_pulse_lengths BENCH FAIL  core reset pulse of 9 core_clk cycles at 1654.3 ns
                                   ERROR 2380.0 ns: smp_rf_on did not rise within 40 smp_clk cycles of the first start packet

On the patched copy all five pass, with the twelve released runs.

The patch on the database
-------------------------

The patched RTL is synthesised by the released synthesis script (``make eco-synth``: 81,955
cells and 9,978 flops, against 82,277 and 9,979 for release 1.1; ABC maps the whole design
again, so unchanged logic differs in form too). Its cones for the changed registers were read
from that netlist, and ``eco/reset.tcl`` writes the change on the routed database gate by gate,
as the smallest set of gates with the same functions; sign-off ``equiv`` proves the result equal
to the patched synthesis register by register. New cells go into sites that hold only fill,
nearest the mean of their nets' other pins; no start cell moves. Only nets whose pins changed
lose their wires; the incremental global route and the detailed router then route them, and the
stage ends as release 1.1's ECO stage does (fill, route, antennas, extraction, reports).

.. code-block:: text

   cells added: 11                                                   (build/eco_reset/patch.rpt)
     eco_reset_delay_low03           AND4x1_ASAP7_75t_R       x  93.312 y 101.790
     eco_reset_delay_low46           AND3x1_ASAP7_75t_R       x  89.640 y  99.090
     eco_reset_delay_low             AND2x2_ASAP7_75t_R       x  91.692 y  99.900
     eco_reset_rst_hold              NOR2x1_ASAP7_75t_R       x  98.064 y 102.870
     eco_reset_rst_next              OR2x2_ASAP7_75t_R        x  97.632 y 104.220
     eco_reset_quiet                 AND2x2_ASAP7_75t_R       x 100.872 y 104.760
     eco_reset_open_next             AO21x1_ASAP7_75t_R       x 101.088 y 104.490
     u_clock_control.core_open_reg   DFFASRHQNx1_ASAP7_75t_L  x 103.086 y 103.950
     eco_reset_open                  INVx2_ASAP7_75t_R        x 122.796 y 113.940
     eco_reset_rst_fab               INVx1_ASAP7_75t_R        x 105.246 y 129.060
     eco_reset_open_tie              TIEHIx1_ASAP7_75t_L      x 103.194 y 104.220
   cells removed: 9
     u_clock_control.core_reset_smp_sync.meta_reg   SDFHx1_ASAP7_75t_L   x 173.988 y  98.010
     u_clock_control.core_reset_smp_sync.q_reg      SDFHx1_ASAP7_75t_L   x 175.878 y  98.010
     place10468 BUFx2, wire16168 BUFx3, _151054_ INVx1, hold14123 HB4xp67,
     load_slew16169 BUFx3, _150899_ INVx1, place10470 BUFx2

Each new cell stands within 0.92 um of its nets' centre. The ``core_open`` inverter stands
between the core's corner and the two port synchronizers, which lie 45 um (fab) and 75 um
(sample) from the flop. The removed cells are the sample side's plain synchronizer, the inverter
and hold buffer between its flops, and the inverter and buffers that carried ``~core_rst_n`` to
both old synchronizer inputs; the sweep removes only cells whose outputs lost every load.

Scan: the two removed synchronizer flops headed chain 8. The chain's next link keeps its hold
buffer and now starts at the chain's scan-in buffer, so chain 8 has 541 flops instead of 543 and
stays inverted. ``core_open`` has an asynchronous clear and, like the reset synchronizers, is on
no chain. The ECO writes its own chain list (``build/eco_reset/scan_chains.txt``).

Clock tree: ``core_open_reg`` hangs on the ungated ``core_clk`` leaf of ``rst_reg`` (264 flops
on ``free_cg_cfg``, one more), and the sample clock's leaf loses the two removed flops. Both
leaf nets are routed again; the tree's buffers are untouched. Insertion and skew are unchanged at
the report's resolution: 319.1 ps and 42.0 ps; gated share 8,395 of 8,800 flops (95.4%).

Frozen figures
--------------

``[frozen]`` starts from release 1.1's routed database (``build/eco/marimba_rlm.odb``, rebuilt
by ``make signoff``) and keeps ports, pins, pin order, outline, clock tree and placement. The
clock tree's exceptions are ``core_open_reg`` (added) and the two synchronizer flops (removed);
the placement's are the nine removed cells. Fill cells are not counted as cells. The targets
were set from the patch before routing: 11 cells added, 9 removed, none moved or resized, and at
most twice the 30 nets whose pins the patch changed, since the router may rip up a neighbour for
each net that it routes again.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - cells_added
     - 11 or fewer
     - 11
   * - cells_removed
     - 9 or fewer
     - 9
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - nets_rerouted
     - 60 or fewer
     - 44 (the patch's 30 and 14 neighbours)

Slack and hold, before and after
--------------------------------

Sign-off's figures (``build/signoff/full`` for release 1.1's database, ``build/signoff/reset_eco``
for the ECO's, both in the release run):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2 (ECO)
   * - setup, func, SS / TT / FF (ps)
     - +7.1 / +221.9 / +330.9
     - +7.1 / +221.9 / +330.9
   * - setup, shift, SS (ps)
     - +259.3, ``core_rst_n`` to the removed ``core_reset_smp_sync.meta_reg``
     - +358.4, ``fab_in_valid`` to the packet FIFO
   * - hold, FF, func and shift (ps)
     - +6.9
     - +6.9
   * - recovery, func, SS (ps)
     - +396.6, ``core_rst_n`` to the sample side's reset synchronizer
     - +464.2, ``core_rst_n`` to the core's reset synchronizer
   * - clock latency / skew, sign-off (ps)
     - 273.3 / 38.5
     - 273.3 / 38.5
   * - power, search window (mW)
     - 51.8
     - 51.8
   * - IR drop, search window
     - 1.70%
     - 1.70%
   * - power / IR drop, symbol window
     - 40.0 mW / 2.57%
     - 40.0 mW / 2.57%
   * - cell area (um2)
     - 11,683
     - 11,683

The worst paths of the block are away from the patch, so only the shift setup and the recovery
figures move, and both because the paths that set them in release 1.1 are gone. At the patch's
own endpoints (``make eco-paths``, the flow's timing of the functional constraints with the
database's parasitics, not sign-off's):

.. code-block:: text

   endpoint                                            release 1.1            release 1.2
                                                       setup SS / hold FF     setup SS / hold FF
   u_clock_control.rst_reg/D                           732.6 / 24.8           567.4 / 37.9
   u_clock_control.core_reset_fab_sync.meta_reg/D      346.0 / cross-clock    666.8 / cross-clock
   core reset synchronizers' SETN, sample side         398.1 / cross-clock    665.3 / cross-clock
   core reset synchronizers' SETN, fab side            487.8 / cross-clock    665.2 / cross-clock
   sample push (_149553_/C)                         14,973.7 / 41.7        14,977.6 / 39.0
   u_clock_control.core_open_reg/D                     (new)                  591.0 / 33.4
   u_clock_control.core_open_reg/RESETN                (new)                  474.6 / cross-clock

Cross-clock paths are bounded by the constraints' maximum delays and have no hold check.

Hand-off views
--------------

``make eco-handoff`` builds the ECO database's views with release 1.1's scripts, and
``views/reset_eco`` holds them. The LEF is byte for byte release 1.1's. In the Liberty views,
``core_rst_n`` now times against ``core_clk`` only, since it no longer reaches the sample and fab
sides' synchronizers, and ``scan_in[8]``'s setup grows by 119 ps at SS (62 ps at FF), because
its first flop is now behind the hold buffer that the removed flop's successor had; its budget
on ``smp_clk`` is 4.0 ns. Every other pin moves by 2.2 ps at most, from neighbouring nets that
the router touched. ``make eco-handoff-check`` compares the views with the flat block.

Release run
-----------

One clean clone of main, with an empty ``build/``, in this order:

1. ``make signoff`` at 57a9b5f: release 1.1's rebuild from synthesis to GDS, its hand-off views
   and its whole sign-off (``build/signoff/full``): SIGNOFF PASS with 29 checks passed, setup
   +7.1 ps, hold +6.9 ps, 88,496 cells. While that sign-off ran, the checkout moved to 7694d02,
   which changes no stage script, RTL, constraint or check script, only the sign-off
   configurations' layout (the shared part moved to ``signoff/marimba_rlm.common.toml``), the
   ``eco/`` rules and documents. The rest of ``make signoff`` ran there: the symbol window's
   power and IR (40.0 mW, 2.57%) and the own checks (floorplan and pin map with the self test,
   clock report, scan shift simulation, four-state simulation), all passing.
2. ``make eco-reset`` at 7694d02: the ECO database. Its DEF and netlist equal the trial's byte for
   byte.
3. ``make eco-handoff`` and ``make eco-signoff`` at a057778, which adds only the symbol-window
   pass to ``make eco-signoff``: the built LEF and Liberty views equal the committed
   ``views/reset_eco`` byte for byte; ``build/signoff/reset_eco`` ends SIGNOFF PASS with 30
   checks passed, ``--record`` writes the configuration's rows of ``runs/signoff.csv`` (committed
   at 34f3e96); the symbol window passes power and ir (40.0 mW, 2.57%); ``make eco-checks``
   passes (pin map with its self test, clock report 319.1 ps and 42.0 ps, 95.4% gated, SLVT 778
   of 88,498, scan shift simulation through all ten chains with chain 8 at 541, four-state
   simulation of the patched RTL); ``make eco-paths`` gives the endpoint table above.
4. At 34f3e96: ``make eco-handoff-check`` and ``signoff run signoff/marimba_rlm_reset_eco.toml
   --release`` (``build/signoff/reset_eco_release``): ``make eco-handoff-check`` passes at 10 ps on every port of the four SS and FF views (largest difference 4.1 ps, ``smp_data[0]`` hold at FF) and its self test fails the spoiled ``fab_out_valid``; the release run ends SIGNOFF PASS with 31 checks passed, ``record`` among them (23 figures within 2% of ``runs/signoff.csv``).

Release 1.1's figures in the table of section Slack and hold come from step 1, release 1.2's
from step 3.

Not run or not settled
----------------------

* The crossing from ``core_rst_n`` into ``core_open_reg`` is listed with the scheme ``other``,
  which sign-off takes on its reason alone and prints as not verified: outside shift the flop's
  input is 0 while ``core_reset_async`` is high, which the same pin sets at once and the core's
  two-stage reset synchronizer holds for two ``core_clk`` edges after the release. No
  simulation models metastability, and no bench assertion checks that input at the release.
* The scan shift simulation of the ECO netlist flushes every chain, but does not watch
  ``fab_in_ready`` or ``smp_rf_on`` in shift, so review C10's ``scan_en`` term rests on review;
  equivalence compares with ``scan_en`` at 0 only.
* The four-state simulation runs on the patched RTL, as release 1.1's runs on its RTL, not on the
  ECO netlist. Sign-off's ``gatesim`` runs the twelve released bench runs on the ECO netlist, but
  its ``[[extra_bench]]`` pulse runs only on the patched RTL. A try to run the pulse runs on the
  ECO netlist in Verilator, with cell models that Yosys read from the kit's TT Liberty, failed
  every run at 1.1 ns ("fab_in_ready is high during a core or fabric reset"): those models clear
  an asynchronous flop only on an edge of its reset, not while it is held from time 0, so the try
  says nothing about the design. No target was kept, and the pulse runs on the ECO netlist are
  not done.
* The sample-side rewire (review C9) cannot be seen at the ports, because ``smp_rf_on`` is held
  low over the same time and blocks every push.
* The pair-of-pulses case of review C12 is held to one outcome on both sides, not to a reset, and
  no run places a report edge within the windows of review C11.

Run 016 later ran the pulse runs on the ECO netlist through sign-off's ``gatesim`` (a variant of
the configuration whose bench list is the five pulse runs), and proved the condition of the
``core_rst_n`` crossing's reason and review C10's ``scan_en`` term on the ECO netlist; its
record gives the commands and results.
