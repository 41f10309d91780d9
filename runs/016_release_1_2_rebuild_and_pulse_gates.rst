Release 1.2 rebuilt on a new machine; the pulse runs on the ECO netlist; proofs on core_open
==========================================================================================

The machine of run 015 was replaced, with its build folders and the local tags. This run rebuilt
release 1.2 from a clean clone of its release commit a6a8356 (tag ``release-1.2``), under the
sign-off command of this machine (``signoff 1.6d``), and ran on that ECO database what run 015
left undone: the five pulse runs on the ECO netlist, and a proof for design review C10 and for
the reason of the ``core_rst_n`` crossing into ``core_open_reg``. The tags ``release-1.0``
(b26f99c), ``release-1.1`` (913fbdc) and ``release-1.2`` (a6a8356) were made again at the
commits that the README and runs 011, 013 and 015 name.

Folders: a first clone at a6a8356 with an empty ``build/``, and a second clone at c0bdb75 for
the new targets, whose ``build/eco_reset`` and ``build/eco_synth`` were links to the first
clone's. There the new targets ran as ``make -o build/eco_reset/marimba_rlm.odb -o
build/eco_synth/marimba_rlm.v eco-gatesim-pulse`` and ``make -o build/eco_reset/marimba_rlm.odb
eco-core-open eco-core-open-selftest``, so that make took the first clone's database as it stood.

Release 1.1's rebuild
---------------------

``make signoff`` at a6a8356, from synthesis to GDS, then the hand-off views and the whole
sign-off of ``signoff/marimba_rlm.toml`` (``build/signoff/full``):

.. code-block:: text

   SIGNOFF PASS marimba_rlm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal run 015's to the digits that the report gives: setup +7.1 ps (func SS), +259.3
ps (shift SS); hold +6.9 ps (FF); 88,496 placed cells, 11,683 um2 of cell area; 82,277 cells at
synthesis; power 51.8 mW and IR drop 1.70% in the search window; clock latency 273.3 ps; DRC and
router violations 0; coverage 97.4% and 96.4%; mutants 86.7% and 85%.

The ECO database
----------------

``make eco-reset`` at a6a8356 (started by hand beside the end of ``make signoff``, once release
1.1's database was written) gave the same patch as run 015: the same 11 cells in the same places,
the same 9 removed, a chain list with chain 8 at 541 flops (``build/eco_reset/patch.rpt``).
Run 015's files were lost with its machine, so no byte comparison with them was made.

The second clone's ``make`` read its own ``eco/reset.tcl`` (the cleanup of 7fbb2e1) and rewrote
the ECO stage's input stamp through the linked folder. The next ``make eco-handoff`` in the
first clone then started ``eco/reset.tcl`` again; it was stopped within a minute, before it wrote
anything but its log (the database and netlist kept their times of 02:37), and the stamp was set back to the content and date that a6a8356's files give.
The hand-off was then built by the rule that ``make eco-handoff`` calls (``make handoff`` with
the ECO's folders). The ECO stage's own log of this run is lost for that reason; its reports
(``patch.rpt``, ``summary.rpt``, ``clock.rpt``) are kept.

The pulse runs on the netlists
------------------------------

Sign-off's ``bench`` holds twelve runs at most, and the released bench has twelve, so run 015
gave the five pulse runs as ``[[extra_bench]]``, which sign-off runs on the patched RTL only
(coverage and mutants). At c0bdb75 the ECO configuration's design file takes a variable: the
variant ``runs=pulse`` reads ``build/eco_design_pulse.json``, the released design file with the
five pulse runs as its bench list. ``make eco-gatesim-pulse`` runs sign-off's ``design``,
``bench`` and ``gatesim`` checks of that variant (``build/signoff/reset_eco_pulse``):

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        10 of 10 items passed
   PASS  gatesim      10 of 10 items passed
           synth/test=reset_pulse_packet  ... reset_pulse_lengths   passes from seed1, seed2, seed3, ones
           final/test=reset_pulse_packet  ... reset_pulse_lengths   passes from seed1, seed2, seed3, ones
   SIGNOFF PARTIAL marimba_rlm_reset_eco (not signed off): 3 passed

``synth`` is the patched RTL's synthesis and ``final`` the ECO database's netlist. The verdict is
PARTIAL because ``--only`` leaves the other checks out; the full configuration's sign-off is the
released variant's. This replaces the Verilator try of run 015, which is not kept.

Proofs on core_open
-------------------

``scripts/core_open_check.py`` (``make eco-core-open``) reads the ECO netlist with the kit's TT
Liberty functions, leaves every flop output and every other input free, and proves two
properties of ``core_open_reg``'s D input with Yosys's SAT solver:

.. code-block:: text

   PASS  shift: D (net eco_reset_open_next_net) is 1 whenever scan_en = 1
   PASS  release: D (net eco_reset_open_next_net) is 0 whenever scan_en = 0 and _009968_ = 0
   CORE OPEN PASS: build/eco_reset/marimba_rlm.v

``_009968_`` is the QN output of ``u_clock_control.core_reset_sync.reset_reg``, so the second
property is the crossing's reason: outside shift D is 0 while the core's reset synchronizer holds
the reset. The self test (``make eco-core-open-selftest``) ties the patch's AO21 ``B`` input
(``scan_en``) low in one copy and its ``A2`` input high in another; each copy fails its own
property alone, as it must:

.. code-block:: text

   FAIL  shift: D (net eco_reset_open_next_net) can differ from 1 with scan_en = 1
   eco-core-open-selftest-shift: the spoiled netlist fails shift alone, as it must
   FAIL  release: D (net eco_reset_open_next_net) can differ from 0 with scan_en = 0 and _009968_ = 0
   eco-core-open-selftest-release: the spoiled netlist fails release alone, as it must

On the patched synthesis both properties pass too, and a copy with D wired to ``core_rst_n``
fails both. The proofs are combinational: that the synchronizer holds the reset for two
``core_clk`` edges after ``core_rst_n`` rises comes from its RTL (``reset_sync``), and no
simulation models metastability.

The ECO's hand-off and release run
----------------------------------

The ECO database's hand-off (``make handoff`` with the ECO's folders, the rule that ``make
eco-handoff`` calls) wrote a LEF and five Liberty views equal byte for byte to the committed
``views/reset_eco/``. The timing-view check (``make handoff-check handoff-check-selftest`` with the
ECO's folders, as ``make eco-handoff-check`` runs them) passed:

.. code-block:: text

   func_ss: 437 port checks, largest difference setup +2.9 ps (scan_in[9]), hold +4.1 ps (smp_data[0])
   func_ff: 437 port checks, largest difference setup -4.0 ps (smp_data[0]), hold +4.1 ps (smp_data[0])
   largest difference +4.1 ps (func_ff smp_data[0] hold), tolerance 10.0 ps
   abstract check PASS
   handoff-check-selftest: the spoiled fab_out_valid fails, as it must

``signoff run signoff/marimba_rlm_reset_eco.toml --release`` at a6a8356
(``build/signoff/reset_eco_release``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        12 of 12 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS marimba_rlm_reset_eco: 31 passed; not applicable: antenna, levels, faults

Its figures equal run 015's: setup +7.1 ps (func SS), +358.4 ps (shift SS), hold +6.9 ps, cells
added 11, removed 9, moved 0, resized 0, nets routed again 44, power 51.8 mW and IR drop 1.70% in
the search window. ``record`` compares 23 figures with the configuration's rows of
``runs/signoff.csv`` from run 015.

What this run did not do
------------------------

* ``make eco-signoff`` with ``--record`` was not run again: the configuration's rows of
  ``runs/signoff.csv`` are run 015's, and the release run's ``record`` check compares with them.
* The four-state simulation still runs on the patched RTL only; a four-state gate-level run of
  88,000 cells over the bench's 123 us is beyond the time of a session in Icarus.
* Nothing watches ``fab_in_ready`` or ``smp_rf_on`` during scan shift; review C10's property is
  proved at ``core_open_reg``'s input, not seen at the ports.
