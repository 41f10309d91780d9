Release 1.5: one clean build with the clock leaf at its flops, signed off
=========================================================================

Release 1.5 is the base build of the RTL frozen at ec47b0b with the three new steps of the clock
tree and ECO stages (runs 019 and 020). This run built it by ``make signoff`` in one clean clone
with an empty ``build/`` and an empty ``HOME``, signed it off and ran the release run. The clone
was made at 707f063 and took c331d41 and 78b2b3e while the route stage ran. Those two commits
change only the committed views and the pending list, which no stage reads, so every stage ran on
the inputs of 707f063. The release commit is a536a24, which adds the run's ``runs/signoff.csv``.

Figures come from the whole sign-off (``build/signoff/full``) and the project's own checks of
this run, unless another run is named.

A preview on run 020's database
-------------------------------

Run 020's routed database, with the ECO stage's leaf move of bf3c738 run on a copy, was taken
through the hand-off and the whole sign-off in a second clone at 707f063 while this run's early
stages ran, to find what the move changes before the clean build reached sign-off. Two checks
failed:

.. code-block:: text

   FAIL  rebuilt      1 of 6 items passed
           fail views/marimba_rlm_func_ss.lib: 4 entries differ from build/handoff/marimba_rlm_func_ss.lib:
                marimba_rlm/bus/scan_in[6]/timing/rise_constraint/values (226.2544 against 229.2600), ...
   FAIL  clocks       22 of 23 items passed
           fail pending/slew/*/TT: nothing fails under the pending row marimba_rlm:clocks:slew/*/TT: remove the row
   SIGNOFF FAIL marimba_rlm (not signed off): 27 passed; failed: clocks, rebuilt

The setup and hold constraints of ``scan_in[6]`` in the Liberty views move by 2.2 to 3.0 ps with
the leaf move, past the 0.5 ps that ``rebuilt`` allows. Every other entry
moves by 0.01 ps at most. The views were written again by ``make handoff-views`` and committed at
c331d41, and the pending row went at 78b2b3e. The preview's second sign-off at 78b2b3e passed 29
checks. Every other check passed in both, and the slack, power and IR figures equal this run's.

The build
---------

This run's route stage wrote a DEF equal byte for byte to run 020's, so the synthesis,
placement, clock tree and route are run 020's and its record holds for them. The ECO stage then
made run 020's repairs and the leaf move:

.. code-block:: text

   eco: _130601_ OR3x1_ASAP7_75t_R -> OR3x1_ASAP7_75t_L (61.3 ps stage, slack 2.75 ps)
   eco: place7761 (BUFx24_ASAP7_75t_L, 186 loads, 302.6 ps edge) gives 93 loads to place7761_copy
   eco: 1 hold buffers on the extracted wires
   eco: clkbuf_leaf_9_clk_lq moved to its 18 sinks, 26.4 um away
   eco: 11 routed nets changed
   cg_lq     181.8  303.9  311.1  320.7   16.8   946  u_symbol_engine.quality.signal_high[10]_reg/CLK
   insertion 333.6 ps, skew 44.5 ps, gated flops 8395 of 8793 (95.5%)
   worst slack max 9.67
   worst slack min 6.03

Synthesis to the power grid took 3.5 minutes, global placement 17, the spare and placement stages
4, the clock tree stage 8, the route stage 1 h 48 min, the ECO stage 29 minutes and the hand-off
about 20 minutes. The preview's sign-off ran beside the route stage. The ECO stage's DEF and
netlist equal the preview's byte for byte.

Sign-off
--------

``make signoff`` ran the whole sign-off with ``--record`` (``build/signoff/full``, 33 minutes, with
the hand-off check beside it):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS marimba_rlm: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst flop clock edge at TT is 43.8 ps, at ``u_search_engine.tap.broadcast[3].copy[10]_reg``,
and no clock pin is over the 60 ps limit. The committed views (c331d41) equal the ones that this
run wrote byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 018)
     - run 020, before the leaf move
     - release 1.5 (run 021)
   * - setup WNS, func SS
     - +16.7 ps
     - +9.7 ps
     - +9.7 ps
   * - hold WNS, FF
     - +8.7 ps
     - +9.4 ps
     - +6.0 ps (``arrival_data[36]`` to ``arrival_data[40]/SI``)
   * - worst flop clock edge at TT (limit 60 ps)
     - not recorded
     - 60.5 ps
     - 43.8 ps
   * - insertion / skew at SS, latest leaf (``make check-final``)
     - 333.3 / 71.0 ps
     - 333.6 / 44.5 ps
     - 333.6 / 44.5 ps
   * - sign-off's clock latency / skew
     - 277.2 / 65.3 ps
     - not recorded
     - 282.4 / 31.7 ps
   * - IR drop, search / symbol window
     - 1.67% / 2.57%
     - 1.59% / 2.57%
     - 1.59% / 2.57%
   * - power, search / symbol window
     - 51.7 / 40.0 mW
     - 52.0 / 40.1 mW
     - 52.0 / 40.1 mW
   * - cell area, wire length
     - 11,812.1 um2, 411,160 um
     - 11,838 um2, 415,000 um
     - 11,838.4 um2, 415,000 um

The leaf move costs 3.3 ps of hold at FF, whose worst path is now a scan hop between two
``arrival_data`` flops of ``cg_lq``. Setup is unchanged.

The symbol-window pass gave 40.1 mW and 2.57% (18.0 mV on ``VDD`` at FFT bank 2). The project's
own checks then passed in ``make signoff``:

.. code-block:: text

   ok: 42 spare groups of 23 cells, 42 full, 0 spares in use, every site within 38.5 um of a group, control quarters (20) within 18.6 um
   check_floorplan: all checks pass
   check-floorplan-selftest: the swapped pins fail, as they must
   check-floorplan-selftest: the removed spare group fails, as it must
   cells 89112, SLVT 817 (0.9%), spares 966 apart
   check_final: every target met
   chain 5  core_clk  length 1116  seen 1116 true      PASS
   SCAN PASS
   XSIM PASS at 146851.1 ns, 7 reports
   CORE OPEN PASS: build/eco/marimba_rlm.v
   CORE OPEN SELFTEST PASS: each property fails alone with one input of _151148_ tied
   LEF PINS PASS: 225 signal pins of build/handoff/marimba_rlm.lef equal tests/cases/release_1_1_lef_pins.txt
   check-lef-pins-selftest: the swapped pins fail, as they must

The extra runs passed on both netlists (``make gatesim-pulse``: 16, 24 and 2 gate-level items for
the ``pulse``, ``aborts`` and ``pairs`` tables). ``make mode-slack`` gives +9.67 ps setup at SS
in the functional mode and +6.03 ps hold at FF in both modes on the flow's extraction. The layout
picture, the clock trunk picture and the clock report were written from this run's database (``runs/layout.png``,
``runs/clock_trunk.png``, ``runs/clock_report.txt``). ``make signoff`` took 4 h 50 min from the
empty build folder.

Release run
-----------

Commit a536a24 adds the ``runs/signoff.csv`` that ``--record`` wrote, and ``signoff run
signoff/marimba_rlm.toml --release -j 6 --out build/signoff/release`` ran there in the same clone,
beside the project's own checks (44 minutes):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS marimba_rlm: 30 passed; not applicable: frozen, antenna, levels, faults

``make handoff-check handoff-check-selftest`` ran in the same clone after the hand-off:

.. code-block:: text

   func_ss: 437 port checks, largest difference setup +3.1 ps (scan_in[5]), hold +3.0 ps (smp_data[62])
   func_ff: 437 port checks, largest difference setup -2.9 ps (smp_data[62]), hold +3.2 ps (smp_data[62])
   largest difference +3.2 ps (func_ff smp_data[62] hold), tolerance 10.0 ps
   abstract check PASS
   handoff-check-selftest: the spoiled fab_out_valid fails, as it must

Not run, and weak points
------------------------

* CI passed from a clean clone of ac18148 with an empty HOME in 29 min 5 s. Its first 14 minutes
  ran beside the last of this run's own checks, so that is not a time alone.
* The span cut of the clock tree stage is still not mended at its cause. The ECO stage's move
  mends its result, and in this build it moved one buffer.
* The integration notes' figures were taken by one extraction script on the preview's build and
  on this run's, and its output is the same for both apart from the paths.
* Release 1.4's metal ECO was not run again. It runs at 43e5ef6.
