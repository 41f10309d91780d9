Release 1.5: the mended RTL built from a clean checkout, and cg_corr's clock root among its branches
====================================================================================================

Release 1.5 is a new base build of the RTL frozen at ec47b0b, which mends wake-up aborts, sample
accounting and two reset crossings (run 019). This run built it with an empty ``HOME`` by ``make gds``,
``make handoff`` and ``make handoff-views`` at e2a213d, and ran ``make signoff`` at 87ad515, which
adds only the views that the build wrote. Synthesis to placement ran in a clean clone at 3e295e3
with an empty ``build/`` (build A below). Their folders were copied into the empty build folder of
a second clean clone at e2a213d, whose stage stamps took them as current, because no input of
those stages differs between the two commits, and the clock tree stage onward ran there. The
outline, pin map, macro places, power grid, clock plan and targets are release 1.3's. Sign-off
failed one check, ``clocks``, on one leaf of the clock tree, so release 1.5 is not yet signed off
or released.

The clock root of cg_corr
-------------------------

A first clean build at 3e295e3 (build A) repeated run 019's second trial exactly, down to the
global-route wire length of 548,883 um, and its tree again missed the insertion that the stage
warns at:

.. code-block:: text

   cg_corr   122.4  282.6  308.8  350.2   67.6  3666  u_search_engine.lanes[9].correlator.product_ii[4]_reg/CLK
   insertion 350.2 ps, skew 67.6 ps, gated flops 8395 of 8793 (95.5%)

The spread is all in the top of ``cg_corr``'s tree. Its root ``clkbuf_0_clk_corr`` drives 16
branch buffers over one net, and on global-route parasitics their inputs arrive from 208.0 ps
(east) to 258.4 ps (west), with a 203 ps edge at the far end. Every other gated region's branches
arrive within 1.4 ps. The tree builder spread the 16 branches over x = 15 to 115 um around a
middle at (65.4, 60.9) um, and the stage then moved the root beside the gate, which stands at the
centroid of the region's clock loads, at (84.6, 66.4) um. The region's flops crowd to the east
(the lanes), so that point is 20 um east of the branches' middle, and the western branches hang
70 to 95 um from the root.

Three placements of the root were judged on build A's tree with global-route parasitics. The
gate at the middle of its sinks' box, before the trunk, gave the same root and the same 352.7 ps,
because the builder's root stands there already. The root alone at the branches' middle gave a
spread of 20.5 ps but a region mean 19 ps later, through 25 um of wire from the gate. The root,
gate and enable flop together at the branches' middle gave 299.1 to 319.4 ps in ``cg_corr`` and
338.0 ps of insertion over the block. Moving every gated region that way made the ring 10 ps
later, because their roots were already balanced.

The clock tree stage now measures the spread of each gated root's branches after the tree is
built, and moves the root, gate and enable flop of a region whose branches arrive more than 20 ps
apart to the middle of those branches (e2a213d). The trunk reaches the gate by a longer last
wire. Only ``cg_corr`` moves:

.. code-block:: text

   cts: cg_corr root moved among 16 branches 50.4 ps apart
   cg_corr   124.6  299.3  307.8  319.5   20.3  3666  u_search_engine.post.metric[48]_reg/CLK
   insertion 337.7 ps, skew 46.2 ps, gated flops 8395 of 8793 (95.5%)

Build A went on through the route and ECO stages beside the release build, with the old stage,
as a comparison. Both builds take the same 23 padding buffers and move the same two ring flops
off inner buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - build A (3e295e3)
     - release build (e2a213d)
   * - clock tree: insertion / skew, global-route parasitics
     - 350.2 / 67.6 ps
     - 337.7 / 46.2 ps
   * - clock tree: setup / hold WNS after repair
     - -80.57 / +1.00 ps
     - -76.85 / +1.00 ps
   * - route: insertion / skew on the extracted wires
     - 338.4 / 61.4 ps
     - 332.6 / 43.4 ps
   * - route: ``cg_corr`` spread
     - 277.0 to 338.4 ps
     - 291.7 to 310.2 ps
   * - route: setup / hold WNS
     - +12.63 / +6.99 ps
     - +2.75 / +7.99 ps
   * - route: detailed routing violations after the first pass, wire length
     - 18,514, 417,326 um
     - 18,882, 414,985 um
   * - ECO stage: setup / hold WNS
     - +12.59 / +7.47 ps
     - +9.67 / +9.37 ps
   * - ECO stage: slew over 320 ps
     - 2 pins
     - none

Build A would not have passed sign-off either way. ``signoff run --only electrical,slack`` on its
ECO database failed ``electrical`` on one scan net, where the hold buffer ``hold13008``
(``HB4xp67``) drives ``u_search_engine.ring.read_data[28]_reg/SI`` 39 um away at 324.8 ps
against the 320 ps limit. That net is not in the release build, whose ECO stage reports no slew
miss. Nothing in the flow prevents a hold buffer from being placed far from its load again, and
the weak points list it.

The build and its sign-off
--------------------------

Synthesis to placement took 33 minutes (82,396 cells at synthesis, as in run 019), the clock tree
stage about 16, the route stage 1 h 30 min beside build A's, the ECO stage 30 minutes and the
hand-off 17. The ECO stage sized one cell for setup, copied one buffer for slew and added one hold
buffer:

.. code-block:: text

   eco: _130601_ OR3x1_ASAP7_75t_R -> OR3x1_ASAP7_75t_L (61.3 ps stage, slack 2.75 ps)
   eco: place7761 (BUFx24_ASAP7_75t_L, 186 loads, 302.6 ps edge) gives 93 loads to place7761_copy
   insertion 333.6 ps, skew 44.5 ps, gated flops 8395 of 8793 (95.5%)
   worst slack max 9.67
   worst slack min 9.37

``make handoff-views`` wrote new Liberty views and a LEF abstract equal to release 1.3's, and the
views were committed at 87ad515. ``make signoff`` there ran the whole sign-off with ``--record``
(``build/signoff/full``, 41 minutes beside the hand-off check):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  crossings    11 of 11 items passed
   FAIL  clocks       20 of 22 items passed
           fail slew/func/TT: 60.487 ps (at most 60), u_symbol_engine.quality.arrival_data[6]_reg/CLK; 3 of 9978 pins over
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF FAIL marimba_rlm (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The failure stopped ``make signoff`` before the symbol-window pass and the project's own checks,
which did not run on this build. ``make handoff-check handoff-check-selftest`` ran in the same
clone and passed, with a largest difference of 3.2 ps (``smp_data[62]`` hold in ``func_ff``), and
the spoiled view failed as it must.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 018)
     - run 020
   * - setup WNS, func SS
     - +16.7 ps
     - +9.7 ps
   * - hold WNS, FF
     - +8.7 ps
     - +9.4 ps
   * - insertion / skew at SS, latest leaf (ECO stage's report)
     - 333.3 / 71.0 ps
     - 333.6 / 44.5 ps
   * - IR drop, search window
     - 1.67%
     - 1.59%
   * - power, search window
     - 51.7 mW
     - 52.0 mW
   * - cells at synthesis
     - 82,094 (patched synthesis)
     - 82,396
   * - cell area
     - 11,812.1 um2
     - 11,838 um2
   * - wire length
     - 411,160 um
     - 415,000 um
   * - coverage with the extra runs (the twelve runs alone)
     - 97.5%, 96.5% (patched copy)
     - 98.2%, 97.4% (97.1%, 96.5%)
   * - mutants with the extra runs (the twelve runs alone)
     - 90.0%, 85% in control (86.7%)
     - 90.0%, 85% in control (86.7%)

The cells and area grow with the mends (``close_sync``, the echo flop, the wider ``DRAIN``
condition), and the skew falls by 26.5 ps with the two clock tree steps. Setup ends 7 ps below
release 1.4's, within the range of earlier builds.

The clock slew miss
-------------------

Sign-off's clock-pin slew limit at TT is 60 ps on ASAP7. Every clock pin over 45 ps hangs on one
leaf net, ``clknet_leaf_9_clk_lq``, whose 18 flops (``u_symbol_engine.quality.arrival_data``) lie
at x = 205 to 219 um, while its ``BUFx12`` stands at x = 179 um, 26.4 um outside their box. The
clock tree stage's span cut made it: the leaf's sinks spread over more than 50 um, so the stage
cut them into runs, gave the far run a new buffer at its centroid and left the nearer run on the
old buffer, which it did not move. No other leaf buffer of the database stands more than 5 um
outside its sinks.

The ECO stage now moves a leaf buffer that stands more than 10 um outside the box of its sinks to
the middle of that box (bf3c738). Mending the span cut in the clock tree stage would rebuild the
tree and route, while the ECO stage reruns on the routed database alone. The miss is listed in
``signoff/pending`` until that database is signed off.

The ECO stage with the move ran on a copy of run 020's routed database, in a clone at bf3c738
(build folder copied from run 020's, so every earlier stage is run 020's own). It moved only that
buffer and routed 11 nets again, with no router violation:

.. code-block:: text

   eco: clkbuf_leaf_9_clk_lq moved to its 18 sinks, 26.4 um away
   eco: 11 routed nets changed
   cg_lq     181.8  303.9  311.1  320.7   16.8   946  u_symbol_engine.quality.signal_high[10]_reg/CLK
   insertion 333.6 ps, skew 44.5 ps, gated flops 8395 of 8793 (95.5%)
   worst slack max 9.67
   worst slack min 6.03

``cg_lq``'s latest leaf moved off the ``arrival_data`` flops, and its spread fell from 18.9 to
16.8 ps. Hold at FF on the flow's extraction fell from +9.37 to +6.03 ps, still met, and setup is
unchanged. ``signoff run --only clocks`` on that database passed all 22 items,
and its worst clock-pin edge at TT is now 43.8 ps (``u_search_engine.tap.broadcast[3].copy[10]_reg``),
against 60.5 ps before. That run is no sign-off: the hand-off, the whole sign-off and the release
run of this database are the next run.

Not run
-------

* The project's own checks (floorplan and spares, clock and cell mix, four-state simulation,
  proofs on ``core_open``, the extra runs on the netlists, pictures and clock report) did not
  run through ``make``, because ``make signoff`` stops at a failed sign-off. Outside it, on this
  build's files: the floorplan check passed (225 pins, 42 full spare groups, none in use), the
  scan shift simulation passed all ten chains, the LEF pins equal release 1.1's, and the
  symbol-window pass (``--only power,ir -D window=symbols``) gave 40.1 mW and 2.57%.
* The hand-off, sign-off and release run of the database with the leaf moved.
* The integration notes, ``runs/layout.png`` and the clock report stay release 1.4's. The layout
  picture of this build's ECO database, before the leaf move, is ``runs/020_layout.png``, drawn by
  ``flow/picture_shapes.py`` and ``flow/picture_draw.py`` (the first half of ``make pictures``).
* The span cut of the clock tree stage is not mended at its cause, since that changes the tree.
  The ECO stage's move mends its result, and no other leaf buffer stands more than 5 um outside
  its sinks in this build.
* CI was not timed alone; the landing's CI run at 3e295e3 took 33 min 11 s.
