Release 1.4: the rejected-packet count per report, a metal-only ECO on release 1.3
===================================================================================

Release 1.4 is release 1.3's routed database with one functional change, made in the metal layers
alone by a script on that database (``make eco-rejects``). ``rtl/``, ``tb/``, ``model/`` and every
stage script and setting stay as they are at b1cbb76, so ``make signoff`` still rebuilds release
1.3's database. The RTL, bench and model changes are patches in ``eco/`` that make applies to
copies in ``build/eco_rtl``, ``build/eco_tb`` and ``build/eco_model``.

Figures come from the release run (section Release run) unless a trial is named.

The change
----------

Until release 1.3 the header's rejected-packet count (bits 23:16 of report word 0) counts from the
last core reset and saturates at 255. The modem asks for the packets rejected since the previous
report. The interface note (Marimba-RLM interface, section Report packet, Rejected-packet count)
now states that a report takes the count when its header is written and clears it in the cycle
after the report is committed, and gives the outcome of every case where a reject meets a report
or a reset.

The decoder takes a header only while the window controller is idle, and the controller leaves
idle on the start packet and returns only in the cycle after the encoder's ``done``. So no packet
is decoded between the header write and the clear, and clearing on ``done`` counts every rejected
packet in exactly one report, a report that a fabric reset makes the encoder write again included.
The RTL change (``eco/rtl.diff``) is therefore one term and one wire:

.. code-block:: text

   packet_decoder.sv   if (rst || report_done) rejected <= '0;      (was: if (rst))
                       assert (!(header_take && report_done));      (review row E8)
   marimba_rlm.sv      .report_done (report_done) into u_packet_decoder

Clearing at the header write instead would lose the count of a report that a fabric reset makes
the encoder write again: a copy that clears there fails the 3.0 ns trial of
``rejects_report_write`` (count 0, expected 4) and passes the other runs. No register is needed,
since ``done`` is already a registered pulse. The model follows the note (``eco/model.diff``).

The review of the proposal (RTL diff, spares, distances, note) came before the RTL was written
and is rows E1 to E11 of the design review. It led to three changes of the note (packets emptied
by a reset are never counted; a report in flight at ``fab_rst_n`` is stated at the ports; a pulse
that may or may not be a reset keeps or clears the count with the configuration), the assertion of
row E8, and the rule for spares in use of row E4. Row E1 (a regional gate on the count's clock)
needs no fix: the count registers and ``done_reg`` hang on ``clk_free_cg_cfg``, whose path from the
trunk has buffers only.

Runs on release 1.3's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

Three new runs were written from the note's table (``eco/cases.rst`` maps each case to a run).
``make eco-bench-frozen`` runs the patched bench on release 1.3's RTL and passes only if every new
run fails:

.. code-block:: text

   rejects_saturate      ERROR 85551.1 ns: report 1 (tag f002) rejected-packet count is 255, expected 6
                         ERROR 154681.1 ns: report 3 (tag f004) rejected-packet count is 255, expected 2
   rejects_resets        ERROR 68268.6 ns: report 1 (tag f102) rejected-packet count is 7, expected 5
                         ERROR 107636.1 ns: report 3 (tag f104) rejected-packet count is 6, expected 4
                         ERROR 174233.6 ns: report 4 (tag f106) rejected-packet count is 11, expected 3
   rejects_report_write  ERROR 120018.6 ns: report 1 (tag f203) rejected-packet count is 9, expected 4

On the patched copy all twenty runs pass (the twelve released runs, the five pulse runs and the
three new ones). ``back_to_back``'s second report now counts 0, so the patched bench reads new
case files for it (``back_to_back_rejects``). Case files are written by ``make eco-vectors``.

The first version of ``rejects_report_write`` was written from the note's text before the review
and required a report cut off by a fabric reset to be written again. At its 5.5 ns trial the
report f205 was lost instead: the encoder committed one core edge before the synchronized reset
emptied the report FIFO, and release 1.3 loses the same report. The reviewed note (row E5) allows
either outcome, so the run now accepts a report in flight that arrives whole with its count or is
missing whole, and holds the next report's count exactly (f206 gives 7 either way).

Spares and the metal-only patch
-------------------------------

In the netlist the synchronous reset enters each count bit's D cone at one gate pin with a
controlling value: ``rst_n`` (``net9767``) at bits 0, 1 and 7, ``rst`` (``net9710``) at bits 2 to 6.
``eco/rejects.tcl`` finds these pins by walking the cones, stops unless each bit has exactly one
and its gate feeds no other bit (review row E7), and takes the nearest spare group with an unused
``AND2x2`` and ``INVx1``:

.. code-block:: text

   spare group 37, 4.1 um from the moved pins                          (build/eco_rejects/patch.rpt)
     spare_37_and2_0   AND2x2_ASAP7_75t_L   x 122.256 y 123.120   A = net9767 (rst_n), B = _000005_ (done_n)
     spare_37_inv_2    INVx1_ASAP7_75t_L    x 123.228 y 123.390   A = rejected_clear_n
   rejected_clear_n -> _146156_/B, _146158_/B, _146009_/B      (bits 0, 1, 7)
   rejected_clear   -> _146177_/B, _146182_/B, _146186_/B, _146191_/B, _146192_/B   (bits 2 to 6)

Distances between pin centres, Manhattan: the AND2's B leg reaches ``done_reg/QN`` 17.1 um away
(outside the quarter), its A leg ``_151982_/A`` on ``net9767`` 12.0 um away, ``rejected_clear_n``
spans 8.2 um to its farthest pin and ``rejected_clear`` 6.3 um. Group 37 keeps its other 21 cells,
among them two ``INVx1`` and an ``AO21x1`` and ``OA21x2`` that serve as ``AND2x2``. The floorplan
check lists the two spares in use and 41 full groups, and says that group 37's control quarter
(at 113.8, 113.9 um) lost its own full group, its farthest site now 18.6 um from a full group.

``equiv`` proves the ECO netlist equal to the patched RTL's synthesis register by register.

Routing and masks
~~~~~~~~~~~~~~~~~

Seven nets change pins: the two new clear nets, ``net9767`` (loses three pins, gains the AND2's
A), ``net9710`` (loses five), ``_000005_`` (gains the AND2's B) and the tie nets
``spare_37_tie_2_net`` and ``spare_37_tie_0_net``. The detailed router also moves neighbours and
clock trunks, so each net keeps its old wires and only the new parts are routed:

* ``eco/trim_nets.py`` removes, from each net that lost pins, the V1 vias on those pins: eleven
  vias, one on each lost pin, and nothing else. The branches that served them stay open at their
  ends.
* ``eco/route_nets.py`` reads the trimmed DEF into a scratch session, holds every other net as
  special wires, and routes on M1 to M3 the two new nets and a leg from each gained pin to its
  net's nearest pin (``spare_37_and2_0/A`` to ``_151982_/A`` on ``net9767``, ``spare_37_and2_0/B``
  to ``done_reg/QN`` on ``_000005_``).
* ``eco/copy_nets.py`` copies those wires into the trimmed database and adds each leg to its net.
* The router does not check corner spacing against held special wires: the first trial broke it
  three times (two on M2 at the new ``rejected_clear``, one on M3 at the leg of ``_000005_``).
  ``eco/check_nets.tcl`` now runs the router's checker around the changed nets on the copied
  database and turns each violation on them into a keep-out for another attempt.

In the release run the first attempt broke corner spacing at the three places of the trial, the
second, with a keep-out of about 0.1 x 0.1 um at each, passed with none; the trial in the
development checkout gave the same two attempts and the same DEF and netlist byte for byte.

.. code-block:: text

   attempt 1  check_nets: Corner Spacing on M3 at 110.2500 121.6750 involves _000005_ and _079013_
              check_nets: Corner Spacing on M2 at 120.4840 120.0780 involves _076138_ and u_packet_decoder.rejected_clear
              check_nets: Corner Spacing on M2 at 123.4670 119.7000 involves _076151_ and u_packet_decoder.rejected_clear
   attempt 2  check_nets: 0 violations on the changed nets

   wires of the changed nets after the copy (build/eco_rejects/routed_nets.txt), paths of the
   database's wire encoding, each a segment, a via or a patch:
   rejected_clear_n    68 paths on M1 M2 M3 VIA12 VIA23                     (new)
   rejected_clear      39 paths on M1 M2 M3 VIA12 VIA23                     (new)
   net9767            317 paths: 273 of its own kept, a 44-path leg on M1 to M3
   _000005_           136 paths: its 21 kept, a 115-path leg on M1 to M3 from done_reg/QN

The leg of ``_000005_`` jogs between M2 and M3 around held wires for 17 um. The whole block's wire
grows by 62 um (411,160 to 411,222 um) and its vias by 123.

The masks that change are M1, V1, M2, V2 and M3, five in all: V1 and M1 for the vias removed on
the lost pins and the new vias onto pins, and M2, V2 and M3 for the new wires. ``[frozen]``
holds V0 and every layer from V3 to Pad unchanged, with ports, pins, pin order, outline, placement,
base layers and the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - goal (from the patch)
     - measured
   * - cells_added, cells_removed, cells_moved, cells_resized
     - 0 each
     - 0 each
   * - nets_rerouted
     - 7 or fewer, the nets whose pins change
     - 7
   * - kept: ports, pins, pin_order, outline, placement, base_layers, clock_tree
     - no change
     - no change
   * - layers V0, V3 to V9, M4 to M9, Pad
     - no change
     - no change (22 of 22 items of ``frozen``)

Slack and hold
--------------

Sign-off's figures of the whole block are release 1.3's in every mode and corner (run 018's
``build/signoff/full`` for release 1.3, ``build/signoff/rejects_eco`` for the ECO): setup +16.7 ps
func SS and +359.2 ps shift SS, hold +8.7 ps at FF, clock latency 277.2 ps and skew 65.3 ps,
51.7 mW and 1.67% IR drop in the search window. At the patch (``make eco-paths``, the flow's timing
of the functional constraints with each database's parasitics, setup at SS and hold at FF):

.. code-block:: text

   pin                          release 1.3            release 1.4
                                setup / hold (ps)      setup / hold (ps)
   rejected[7:0]_reg/D          174.9 to 206.0 / 39.1 to 54.0, the same within 0.6 ps (paths from the packet FIFO)
   reset pins of bits 0, 1, 7   637.0 to 641.1 / 55.6 to 58.6      600.0 to 605.9 / 55.9 to 57.0
   reset pins of bits 2 to 6    517.6 to 551.3 / 87.4 to 98.5      532.7 to 573.0 / 67.2 to 78.4
   from done_reg to the count   (no path)                          570.7 / 55.9
   from rst_reg to the count    517.6 / 55.6                       532.7 / 78.4
   done_reg/QN                  670.3 / 16.3                       570.7 / 26.2

Against the review's estimates: the new path from ``done_reg`` ends 99.6 ps below ``done_reg``'s
previous worst endpoint, close to the plan's 100 ps for a fix at 40 um (row E3 gave about 100 ps
for bits 2 to 6) though its longest leg is 17 um, because the leg jogs and the AND2 and INV are in
series. Bits 2 to 6 gain on ``rst_reg``'s side, since their reset no longer passes the slow
``place9710`` branch. Hold stays above 55 ps, and the spare ``BUFx2`` held in reserve (row E3) was
not needed.

Hand-off views
--------------

``make eco-handoff`` writes the views from the ECO database. The LEF and the five Liberty views
equal release 1.3's committed ``views/`` byte for byte outside their date lines, so the ECO
configuration's ``rebuilt`` compares the built views with ``views/`` directly.

Control mutants 92, 98 and 104
------------------------------

Run 017 left them alive, unanalysed. Each was applied by hand to a copy of release 1.3's RTL
(``tests/mutants/``). None can be seen at the ports with the testbench's models, so no bench change
was made:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - evidence
   * - 92, ``link_quality.sv:366``
     - ``square_valid`` set by ``rst``
     - acts only at the first edge after ``rst`` falls. A stray SINR result can appear 8 cycles
       later, and the next ``wake_start`` clears it, which cannot come from the fabric that fast.
       All 17 runs pass, release and mutant in lockstep never differ at a port, and a sweep of an
       extra core reset over 300 cycles gave equal ports in every case. No proof.
   * - 98, ``fft_bank.sv:39``
     - bank 1's read register loads every cycle
     - proved on ``fft_unit`` (SymbiYosys, 0.16 s) with a cover and a failing self test, 17 runs
       and reset sweeps equal. It rests on the register file holding its read data between
       reads, as the project's model does and the kit does not state: with read data that does
       not hold, the release passes all 17 runs and mutant 98 fails all 17.
   * - 104, ``link_quality.sv:263``
     - ``first_held`` enable inverted
     - proved on ``link_quality`` (0.22 s) with a cover and a failing self test. ``first_held``
       differs in every wake-up, but the value paired with the second RE never does.

CI
--

``make ci-function`` now ends with ``make ci-eco``: the ECO configuration's ``lock``, ``design``
and ``bench`` checks on the patched copies, the eight extra runs through the variant
``runs=extra``, and the patched model's tests. CI passed from a clean clone of 21fd3fc with an
empty HOME in 37 min 56 s (2,276 s), but not alone: it ran at lower priority beside the release
run's ECO sign-off and release 1.3's own checks, so the figure is no measure of CI alone, and run
017's 27 min 33 s alone stays the last one taken that way. Make's output is synchronised by
target, so only the two parts' ends are known: the function part, ``ci-eco`` included, ended
18 min 13 s after the start, and the flow part, the critical path, at 37 min 52 s. ``ci-eco``
therefore does not lengthen CI.

Release run
-----------

One clean clone of main (``/work/rel14``, beside the lock), with an empty ``build/`` and HOME, in
this order. No stage ran again after a pull: each pull changed only files that no stage reads.

1. ``make signoff`` at c63a6dc, release 1.3's rebuild, 14:31 to 19:21 (``build/signoff/full``):
   SIGNOFF PASS with 28 checks passed, and the project's own checks, all passing. Its ECO stage's
   DEF and netlist equal run 017's byte for byte, and so do its figures. The make's steps after
   17:40 (hand-off, sign-off, own checks) read the files of 3a64911 (step 2), which change no
   stage input.
2. At 17:40, once the ECO stage had written its database, the clone moved to 3a64911 and, beside
   the rest of step 1, ran ``make eco-rejects eco-sources`` (the ECO, 20 min, and the patched
   RTL's synthesis: 82,094 cells), ``make eco-handoff``, the ECO configuration's sign-off with
   ``--record`` (``build/signoff/rejects_eco``: SIGNOFF PASS with 30 checks passed, ``rebuilt``,
   ``frozen``, ``goals``, ``equiv`` and ``gatesim`` among them; ``record`` wrote 21 figures) and
   its symbol-window pass (40.0 mW, IR 2.57%, 18.0 mV).
3. After step 1, ``make eco-handoff-check``: passes at 10 ps on every port of the four SS and FF
   views (largest difference 3.6 ps, ``scan_in[3]`` hold in ``func_ss``), its self test fails the
   spoiled ``fab_out_valid``, and ``check-lef-pins`` finds the 225 signal pins equal to release
   1.1's, with its self test.
4. ``make eco-checks eco-paths eco-gatesim-runs``. The first try stopped in the new self test of
   the spare rule, which had called the floorplan check without ``CHECK_LEGALIZED``: the check
   stopped on the missing variable and the self test, as it must, reported that the rule had not
   failed. The fix (66331d2) touches only that recipe, and the clone moved there.
   The second try passed whole (19:37 to 20:09): the floorplan, pin map and spare check (two
   spares in use in group 37, 41 full groups, group 37's quarter 18.6 um from a full group)
   with its two self tests and the new spare self test (``eco-spares-selftest``: the rule fails
   the copy with all but two ``XOR2x1`` spares in use); the clock and cell-mix check (insertion
   333.3 ps, skew 71.0 ps, 95.4% gated, SLVT 739 of 88,696, spares apart); the scan shift
   simulation of the ECO netlist through all ten chains; the four-state simulation of the patched
   RTL with its pulse phase (7 reports); both proofs on ``core_open`` on the ECO netlist with
   their self test; the slack at the patch (the table above, equal to the trial's); and the five
   pulse runs and three new runs on both netlists (``make eco-gatesim-runs``: gatesim 16 of 16).
5. At 43e5ef6, which adds only ``runs/signoff.csv`` from step 2: ``signoff run
   signoff/marimba_rlm_rejects_eco.toml --release`` (``build/signoff/release``): SIGNOFF PASS
   with 31 checks passed, 19:39 to 20:18, ``record`` among them (23 figures within 2% of
   ``runs/signoff.csv``).

Not run or not settled
----------------------

* A report being written when ``fab_rst_n`` is asserted can be committed just before the
  synchronized reset empties the report FIFO, and is then lost with its count. The note allows it
  (row E5), and release 1.3 loses the same report.
* The same-cycle case of the note (a reject in the cycle in which a report takes the count) cannot
  be made at the ports. The assertion of row E8 covers it in every RTL run, and netlists carry no
  assertions.
* A trial sign-off in the development checkout failed ``gatesim`` in all 24 items from the
  all-ones start: the patched bench reads its sample file later than release 1.3's, and the DFE
  counted a sample past the file's end at time 0, where the netlist's ``smp_rf_on`` is high from
  its flops before any reset. The DFE now counts such a sample only once the first reset has been
  asserted, as it already does for the request, and the drivers mark their files' ends inside the
  read, which removes a race with their own initial blocks. The trial also showed the corner
  spacing violations that ``eco/check_nets.tcl`` now catches.
* The four-state simulation runs on the patched RTL, not on the ECO netlist.
