Release 1.1: fixed pin map, global placement in CI
==================================================

Release 1.1 keeps the RTL of release 1.0 (frozen at 3e5bca4) and changes the flow around it.

* The pins follow a fixed map (``flow/pin_map.tcl``), placed and fixed at the floorplan. Before,
  ``place_pins`` ran at the floorplan and again after a first global placement, which put each
  bus in the string order of its pin names and could move any pin with the netlist.
* Placement is split in two stages. ``global_place`` holds the port buffers, global placement,
  scan stitching, tie cells and the ``scan_en`` tree. ``place`` holds timing repair and
  legalization. CI ends after the first.
* The flow runs at 8 threads whatever ``THREADS`` the command line gives, and the stage stamps no
  longer hold that variable.
* One proc places a buffer at the centroid of its loads for the ``scan_en`` tree, the clock tree's
  leaf-span cut and the ECO's slew step.
* ``make signoff`` builds the hand-off views before it runs the command (see run 012).

Cost of the pin map
-------------------

We judged the map at global placement and after the clock tree with ``scripts/port_cost.tcl``
(setup slack at SS through each group of ports, the half perimeter of the port nets, and
overflow of a global route within 20 um of the north and east edges). At global placement the
reference is release 1.0's placement script run to the same point on the same floorplan and power
grid. After the clock tree it is run 011's database.

.. list-table::
   :header-rows: 1

   * - ports
     - global placement, 1.0 flow
     - global placement, 1.1
     - clock tree, run 011
     - clock tree, 1.1
   * - fab link inputs, setup (ps) / port nets (um)
     - 408.8 / 2,076
     - 389.6 / 2,421
     - 390.1 / 2,079
     - 360.2 / 2,419
   * - fab link outputs
     - 973.0 / 535
     - 954.0 / 466
     - 969.5 / 536
     - 952.4 / 463
   * - DFE bus and ``smp_valid``
     - 7,839.9 / 1,571
     - 7,748.0 / 1,751
     - 7,811.1 / 1,566
     - 7,730.5 / 1,751
   * - ``smp_rf_on``
     - 9,134.0 / 19
     - 9,077.0 / 19
     - 9,127.2 / 19
     - 9,074.2 / 19
   * - overflow near the north / east edge
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0

The fab inputs lose 30 ps of setup after the tree and their port nets grow by 340 um, about 5 um
a net. Before, ``place_pins`` matched every pin to the first cell behind it once that cell was
placed. Now the first cell follows a pin that is fixed in bit order. The inputs keep 360 ps of
slack against a 1.3 ns budget, the edges have no overflow, and routing, sign-off and the port
budgets pass, so nothing was changed to win it back.

The whole design reads worse after the tree than run 011 did: -78.3 ps of setup and -27.8 ns of
TNS on global-route parasitics, against -50.0 ps and -4.2 ns, with 299 hold buffers against
1,478. The worst path runs inside the FFT datapath
(``u_symbol_engine.fft.datapath.cos_operand[4]_reg`` to ``cos_digits[29]_reg``, a ``NOR2x1``
with 8.7 fF taking 145 ps), far from any pin. Fixing the pins changed the placement everywhere,
and this path is part of that difference. The route stage repairs it: +8.7 ps of setup and
+5.1 ps of hold after routing, against +0.04 and +4.9 ps in run 011.

The ECO stage on the extracted wires sized no cell, copied one buffer for slew
(``place10390``, a ``BUFx6f`` with 70 loads and a 351.4 ps edge, 35 loads to the copy) and added
4 hold buffers, against 1 sizing, 1 copy and 9 hold buffers in run 011. It changed 14 routed nets.

Release run
-----------

A first clean ``make signoff`` was started at adfd422, with ``views/`` emptied until the new
database made them. A trial of the same flow in the working checkout, run ahead of it, showed
that sign-off does not skip the ``[[rebuilt]]`` check when the committed copies are missing::

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/marimba_rlm.lef

That run was stopped in its ECO stage. The flow repeats exactly at 8 threads: the trial and the
clean run gave the same clock tree figures (-78.26 ps, 299 hold buffers), and later the same DEF
and netlist, byte for byte. So the views were made by ``make handoff`` from the trial's database
and committed (913fbdc), and ``make signoff`` ran once more from a clean clone at that commit,
with ``../`` holding the locked limits. It took 1 h 53 min, and nothing was rerun in it::

   PASS  rebuilt      6 of 6 items passed, 0 s
   SIGNOFF PASS marimba_rlm: 29 passed; not applicable: frozen, antenna, levels, faults, record

The symbol-window pass, ``check-floorplan`` with its self test, ``check-final``, ``scan-sim``
and ``xsim`` passed in the same run, and ``mode-slack``, ``pictures`` and ``clock-report`` wrote
their files.

.. list-table::
   :header-rows: 1

   * - figure
     - run 011 (release 1.0)
     - run 013 (release 1.1)
   * - setup WNS, func SS / TT / FF (sign-off)
     - +14.6 / +237.0 / +360.8 ps
     - +7.1 / +221.9 / +330.9 ps
   * - setup WNS, shift SS (sign-off)
     - +260.1 ps
     - +259.3 ps
   * - hold WNS, FF, func and shift (sign-off)
     - +8.4 ps
     - +6.9 ps
   * - core_clk latency / skew (sign-off)
     - 274.5 / 38.3 ps
     - 273.3 / 38.5 ps
   * - insertion / skew to every flop and SRAM (check-final)
     - 319.4 / 44.2 ps
     - 319.1 / 42.0 ps
   * - gated flops / SLVT cells
     - 95.4% / 1.0% (928)
     - 95.4% / 0.9% (778)
   * - cells after the ECO / cell area
     - 88,701 / 11,710 um2
     - 88,496 / 11,683 um2
   * - power, search / symbol window
     - 51.8 / 40.1 mW
     - 51.8 / 40.0 mW
   * - IR drop, search / symbol window
     - 1.55% / 2.56%
     - 1.70% / 2.57%

The figures move because the placement moved with the pins, and each stays within its target.
Setup at SS is 7.5 ps lower: the worst path is now ``u_packet_fifo.read_pointer[0]_reg`` to
``u_config_regs.entries[41][0]_reg/D``, and the ECO found no path under its 5 ps threshold to
size. Hold is 1.5 ps lower, at a ring macro's ``ce_in`` at FF, after 4 hold buffers from the ECO
against 9. The search window's worst drop moved from the ``cg_lq`` free branch's root buffer to a
clock buffer of the ring's tree on ``VSS`` (11.9 mV against 10.8 mV). The block ends with 205 fewer cells.
We did not trace that difference stage by stage. Mutants, coverage and the bench are those of the frozen RTL and did not change.

``signoff run signoff/marimba_rlm.toml --release`` then ran in the same checkout, with the
records of this run in the working tree, and ended ``SIGNOFF PASS marimba_rlm: 30 passed; not
applicable: frozen, antenna, levels, faults`` (record among the passes). release-1.1 tags
913fbdc.

Hand-off views
--------------

The views at the tag come from ``write_timing_model``. ``make handoff-check`` fails them at
30 ps on three inputs, by the derates that they leave out:

.. code-block:: text

   FAIL func_ss: fab_in_valid setup slack 397.9 ps on the view, 358.3 ps flat
   FAIL func_ss: fab_out_ready setup slack 572.7 ps on the view, 542.5 ps flat
   FAIL func_ss: smp_valid setup slack 7763.5 ps on the view, 7723.2 ps flat

The view scripts of run 014, which carry the derates and both arcs, were applied after the tag to
the same database. The check passes at 10 ps, with the largest difference 4.1 ps
(``smp_data[0]`` hold at FF), and the self test fails the spoiled ``fab_out_valid`` (-15.3 ps
setup, +16.8 ps hold). Those views are committed after the tag for the next release.

CI
--

``make ci`` in a clean clone with an empty ``HOME`` passed in 13 min 56 s at 410014d, beside the
clean release run on the same machine. Alone on the machine, at ba4fef1, it passed in 14 min
16 s, against 26 min 38 s at 70beea2 when it ran the whole placement stage.

Not checked
-----------

* The pin map's cost after routing was not measured separately. Sign-off's port budgets pass.
* The pin labels of ``runs/layout.png`` overlap where the north pin groups stand close.
