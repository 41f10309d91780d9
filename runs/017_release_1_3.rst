Release 1.3: the reset fix in the RTL, spare cells, a new base build
==================================================================

Release 1.3 is a new base build from the floorplan up. Its RTL carries release 1.2's fix for
short ``core_rst_n`` pulses (frozen at 9a42a6c), and a new stage after global placement adds 42
groups of spare cells for later metal-only fixes. Outline, pin map, macro places, power grid,
clock plan and every stage script other than the spare stage and the placement stage's input are
release 1.1's.

Cost of the spares
------------------

We judged the spares on release 1.1's netlist, where they are the only difference. Run 016's
clean rebuild of release 1.1 (``make signoff`` at a6a8356) gave the global placement, placement and
clock tree databases without spares. The spare stage at c017fe9 ran on that same global
placement, and the placement and clock tree stages of main followed it, with scripts that differ
from release 1.1's only in the placement stage's input. ``scripts/spare_cost.tcl`` measured the
cell utilization within 5 um of each group's center and the worst setup and hold slack of the
register and macro inputs within 10 um of it, with placement parasitics, ``func.sdc`` and, after
the tree, propagated clocks. The group sites are those of the spare database, applied to both.

.. list-table::
   :header-rows: 1

   * - figure
     - without spares
     - with spares (44 groups, 1,012 cells)
   * - global placement: utilization of the core
     - 53.8%
     - 54.1%
   * - placement: design area (``report_design_area``)
     - 18,098 um2
     - 18,202 um2
   * - placement: worst setup, flow constraints
     - +4.26 ps
     - +4.28 ps
   * - placement: global route usage and overflow
     - 15.49%, 0
     - 15.52%, 0
   * - placement: utilization around the groups, mean and largest
     - 48.2%, 61.8%
     - 50.8%, 64.2%
   * - placement: setup and hold at SS near the groups
     - +12.8 ps, +38.5 ps
     - +11.1 ps, +38.5 ps
   * - clock tree: insertion and skew at SS
     - 321.6 ps, 42.8 ps
     - 322.1 ps, 42.4 ps
   * - clock tree: utilization around the groups, mean and largest
     - 49.4%, 62.9%
     - 52.1%, 65.4%
   * - clock tree: setup at SS and hold at FF near the groups
     - +1.6 ps, +10.9 ps
     - +1.8 ps, +10.5 ps
   * - clock tree: whole block, setup at SS and hold at FF
     - +0.5 ps, +9.7 ps
     - +0.6 ps, +9.7 ps

A group takes 2.4 um2, so it raises the utilization of a 10 x 10 um window by about 2.4 points,
which is what the table shows. Global routing at placement has no overflow anywhere, with or
without spares, so there is none at the groups. Setup and hold near the groups move by under
2 ps, within what a different legalization gives, and the tree is the same to half a picosecond.
No spare moved between the spare stage and the clock tree, in this trial (1,012 cells) or in the
release run (966), because the stage fixes them before legalization.

A trial of the same database through routing was stopped in detailed routing, so that it would
not slow the release run. The routed cost of the spares is therefore judged on the release run
alone, against release 1.2, where the new global placement differs too.

The reset fix in the RTL
------------------------

The patches of release 1.2's ECO were applied to ``rtl/``, ``tb/`` and ``model/`` at 9a42a6c, the
new RTL freeze. The synthesis at 9a42a6c is byte for byte the netlist that release 1.2's
``make eco-synth`` wrote from the patched copy: 81,955 cells, 322 fewer than release 1.1's 82,277.
Before the release run, on that commit and the configuration at b1cbb76:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make bench``
     - 17 of 17 runs pass (twelve and the five pulse runs)
   * - ``make xsim xsim-selftest``
     - pass, with a pulse phase of two 6-cycle ``core_rst_n`` pulses (one after a search
       header, one during capture); its new self-test case, the fab side flushed on the pin
       again, fails in that phase, and the RTL at 3e5bca4 fails it too
   * - sign-off ``lock,design,bench,coverage,mutants``
     - pass: coverage 97.4% of lines and 96.4% of branches, mutants 27 of 30 and 17 of 20 in
       control with the pulse runs (26 of 30 by the twelve alone); survivors 21, 22, 29 and,
       in control, 92, 98, 104
   * - ``make core-open core-open-selftest`` on the synthesis
     - both proofs pass on the AO21 that drives ``core_open_reg``'s D; the self test sees the
       shift proof fail alone with B tied low, and the release proof fail alone with A2 or B
       tied high

Tying A1 (the ``gate_force`` term) either way fails neither proof, so ``core_open``'s
dependence on ``gate_force`` is covered by the pulse runs alone.

The release run
---------------

``make signoff`` ran from a clean clone at b1cbb76, beside the checkout, with an empty ``build/`` (a link to an empty folder outside the clone)
and an empty ``HOME``. It was stopped once, 35 minutes in, at the start of
the route stage, when a command meant for a trial route elsewhere on the machine ended this run's
route process too. ``make signoff`` was started again in the same clone at the same commit, with
no pull. It resumed at the route stage, and no finished stage ran again (the stage stamps had not
changed). The flow repeats exactly at 8 threads, so the result is the one a single run gives.
Synthesis to the clock tree took 32 minutes, route 1 h 32 min, the ECO stage 49 minutes (its
first attempt stopped on a pin without access point, ``fetch.next_line[476]_reg/SE``, and the
second routed its net again), the hand-off 18 minutes and the whole sign-off 34 minutes.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       22 of 22 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 43 of 31247 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS marimba_rlm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rebuilt`` had nothing to judge, because a new base has no committed views until its run writes
them. The views that ``make handoff`` built in this run were committed at 640b706 with the
``[[rebuilt]]`` entries, and the release run below compares them.

Figures against release 1.2
---------------------------

Release 1.2's figures are run 015's (its ECO sign-off). Release 1.3's come from the whole
sign-off of this run (``build/signoff/full``), its symbol-window pass and ``make check-final``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - cause of the difference
   * - setup WNS, func SS / shift SS
     - +7.1 / +358.4 ps
     - +16.7 / +359.2 ps
     - a new placement (see below); the route stage ended at +16.65 ps against +8.71
   * - hold WNS, FF (both modes) / SS
     - +6.9 / +35.7 ps
     - +8.7 / +33.2 ps
     - the same repairs on a new placement; both within a few ps, as between earlier builds
   * - insertion at SS, latest leaf / sign-off latency
     - 319.1 / 273.3 ps
     - 333.3 / 277.2 ps
     - ring bank 0's clock pin, the latest leaf, ends 19 ps later
   * - skew at SS, every leaf / sign-off
     - 42.0 / 38.5 ps
     - 71.0 / 65.3 ps
     - one ring register on a second-level buffer, and the later ring macro (below)
   * - gated share
     - 95.4% (8,395 of 8,800)
     - 95.4% (8,395 of 8,800)
     - none
   * - SLVT share
     - 0.9% (778 of 88,498)
     - 0.8% (739 of 88,696)
     - fewer repairs swapped to SLVT on this placement
   * - IR drop, search / symbol window
     - 1.70% / 2.57%
     - 1.67% / 2.57%
     - noise; the grid and the activity are the same
   * - power, search / symbol window
     - 51.8 / 40.0 mW
     - 51.7 / 40.0 mW
     - noise
   * - cells at synthesis / placed
     - 81,955 / 88,498
     - 81,955 / 88,696 and 966 spares
     - the same netlist; 198 more repair and hold buffers (4,076 hold buffers at route against
       3,914 in release 1.1's build)
   * - cell area / utilization
     - 11,682.7 um2 / 56.3%
     - 11,812.1 um2 / 56.6%
     - 99.8 um2 of spares (0.30 points) and 29.6 um2 of repair cells
   * - wire length
     - 414,750 um
     - 411,160 um
     - a new placement

Every figure changes with the placement, and the placement changed for two reasons. The RTL's 11
added and 9 removed cells give global placement another start, so every cell lands elsewhere
(release 1.2 kept release 1.1's placement, since it was an ECO). The spares then add 99.8 um2 of
fixed cells, whose cost on an unchanged global placement the first section gives.

The skew is the one figure that moved by more than a build-to-build change. The clock tree stage
left ``u_search_engine.ring.macro_data[7]_reg`` on ``clkbuf_1_0__f_clk_ring``, a second-level
``BUFx24`` of the ring's tree with 12 leaf buffers, where it is clocked at 262.3 ps at SS, 29 ps
ahead of every other ring leaf (291.5 ps and later). Ring bank 0's clock pin, hung on the register
tree after the tree is built, ends at 333.3 ps against 314.5 ps for release 1.2's latest ring
leaf. The two ends make the ring's own spread 71.0 ps, while every other region
stays within 31 ps. Release 1.2's ring spread 34.0 ps (280.5 to 314.5 ps). The trial on release 1.1's netlist with the same spares gave 42.4 ps, so the
spares do not cause it. The target of 80 ps is met, and hold at FF ended 1.8 ps better than
release 1.2's, so the early register costs no margin. A clock tree stage that moves any register
off a non-leaf buffer onto the nearest leaf would remove it, and is left to the next base build.

Setup and hold both end above release 1.2's, so no margin was given away, and nothing was tried
on them.

Own checks, hand-off and release run
------------------------------------

``make signoff`` ran the project's own checks on the final database after the command. All
passed:

.. code-block:: text

   ok: 42 spare groups of 23 cells, 42 full, 0 spares in use, every site within 38.5 um of a full group, control quarters (19) within 18.5 um
   check-floorplan-selftest: the removed spare group fails, as it must
   cells 88696, SLVT 739 (0.8%), spares 966 apart
   chain 8  smp_clk   length  541  seen 541 inverted   PASS
   XSIM PASS at 146831.1 ns, 7 reports
   PASS  release: D (net _015766_) is 0 whenever scan_en = 0 and _009967_ = 0
   CORE OPEN SELFTEST PASS: each property fails alone with one input of _150207_ tied
   PASS  gatesim      10 of 10 items passed
   LEF PINS PASS: 225 signal pins of build/handoff/marimba_rlm.lef equal tests/cases/release_1_1_lef_pins.txt

The floorplan check of b1cbb76 has no test of the spares' places. Main's version, which holds
every spare to the place that the spare stage gave it, was run by hand on the final database and
passed. ``make spare-cost`` gave setup +0.8 ps at SS and hold +10.6 ps at FF near the groups after
the tree (placement parasitics), and cell utilization around them of 52.8% on average (main's
version of the script, by hand). The layout picture was drawn again by main's picture script,
which frames the spare groups; the clock trunk picture it draws is equal to the run's.

``make handoff-check handoff-check-selftest`` in the same clone:

.. code-block:: text

   func_ss: 437 port checks, largest difference setup +3.1 ps (scan_in[4]), hold +3.6 ps (scan_in[3])
   func_ff: 437 port checks, largest difference setup -2.9 ps (scan_in[3]), hold +3.5 ps (scan_in[3])
   largest difference +3.6 ps (func_ss scan_in[3] hold), tolerance 10.0 ps
   handoff-check-selftest: the spoiled fab_out_valid fails, as it must

The views of ``build/handoff`` were committed at 640b706 (``views/``, as ``make handoff-views``
copies them), with the ``[[rebuilt]]`` entries and this run's ``runs/signoff.csv``. Between
b1cbb76 and 640b706 no input of any stage changed, only the views, the configuration's
``[[rebuilt]]`` entries, checks and reports that no stage reads, and documents. ``signoff run
signoff/marimba_rlm.toml --release`` in a clone at 640b706 on this run's build:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS marimba_rlm: 30 passed; not applicable: frozen, antenna, levels, faults

At a release sign-off counts only the design's own twelve runs for coverage and mutants (97.4%,
96.4%, 26 of 30 and 17 of 20), since the pulse runs are ``[[extra_bench]]``.

What this run did not do
------------------------

* The routed cost of the spares on an unchanged placement: the trial through routing was stopped.
* A simulation that watches ``fab_in_ready`` or ``smp_rf_on`` during shift.
* A fix with a spare: the review's three fixes are estimates on release 1.1's database.

CI
--

CI took 27 min 27 s at efe96ab, against 14 min 16 s at ba4fef1. Timed step by step at efe96ab
(on a busy machine), the flow part was the critical path and global placement 57% of it: its
first timing-driven pass rebuffered all 79,849 driver pins on one thread, 562 s of a 933 s
placement. No file that CI reads changed between ba4fef1 and efe96ab, and the single-thread
steps (synthesis and scan insertion, 164 s against run 011's minute) show the slower machine.
The checks after placement, 468 s one after another, now run side by side. At 1ca5d76, with the
spare stage and the pulse runs added, CI passed from a clean clone with an empty HOME, alone on
the machine, in 27 min 33 s:

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - synthesis, scan, floorplan and power grid
     - 4 min 43 s
   * - global placement
     - 17 min 41 s
   * - spare stage
     - 25 s
   * - checks after it, side by side
     - 4 min 44 s

It stays over the 20 minutes aimed at. A faster global placement changes the database, so it is
left to the next base build.
