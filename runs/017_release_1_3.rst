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
