Marimba-RLM integration notes
=============================

Marimba-RLM is the radio-link-monitoring block of the modem, one flat ASAP7 block with nine SRAMs,
seven regional clock gates and ten scan chains, closed at 1.125 GHz on ``core_clk``. This note
gives what the modem top needs to place, clock, power, reset and test it. What the ports mean is in
the interface note (Marimba-RLM interface), and the reasons behind the floorplan and the clock tree
are in the plan (Marimba-RLM design plan).

Unless a table says otherwise, its figures come from the routed database of run 008
(commit ad6e143) and from the whole sign-off run on it (``build/signoff/full``). The block is
not signed off at that run, because the mutants check stays open while every other check passes
(see the README). A later rebuild replaces these figures, and each table names the run that it was
taken from.

Outline and layers
------------------

.. list-table:: Run 008, commit ad6e143
   :header-rows: 1

   * - item
     - value
   * - die
     - 227.664 x 153.36 um (34,915 um2), origin at the SW corner
   * - core
     - 223.344 x 149.04 um, 2.16 um inside the die on every side
   * - signal routing
     - M1 to M7 (M2 to M7 used)
   * - power
     - M8 and M9 only, block pins on M9
   * - signal pins
     - north edge on M5, east edge on M4, ``core_clk`` alone on the south edge on M5
   * - west edge
     - no pins

Pins
----

Every signal pin is 0.024 x 0.084 um on a 0.096 um pitch, with its center 0.042 um inside the die
edge (north pins at y = 153.318 um, east pins at x = 227.622 um). ``core_clk`` is 0.024 x 0.192 um
and touches the south edge. The bits of a bus are not placed in index order, so the place of each
bit must be taken from the LEF abstract or the DEF.

The budgets are those of ``constraints/func.sdc`` and ``constraints/shift.sdc``. An input budget
is the latest arrival at the pin after the clock edge, and an output budget is the time that the
modem needs after the pin. Both count from the clock edge as it arrives at the block's own
reference register (the register nearest the mean clock arrival, see Clocks below), not from
the edge at the clock pin. The minimum is 0 for every budget. Sign-off drives every input from a
``BUFx2_ASAP7_75t_R`` and adds an outside load of 4 fF on the east pins and 10 fF on the north
pins (none on ``core_clk``). Every output leaves a register through a ``BUFx2_ASAP7_75t_L`` port
buffer. The last column gives the capacitance that the modem's driver sees at each input (first
buffer and wire) and the wire inside the block behind each output, from the block's SPEF at SS.

.. list-table:: Pins, run 008 (commit ad6e143)
   :header-rows: 1

   * - pins
     - dir
     - edge, layer
     - position (um)
     - clock
     - budget max (ps)
     - outside load (fF)
     - inside (fF)
   * - ``core_clk``
     - in
     - S, M5
     - x 2.988
     - ``core_clk``, ``scan_clk`` in shift
     - clock
     - 0
     - 2.1 to 2.7
   * - ``smp_clk``
     - in
     - E, M4
     - y 79.644
     - ``smp_clk``
     - clock
     - 4
     - 5.6 to 5.9
   * - ``smp_valid``
     - in
     - E, M4
     - y 79.740
     - ``smp_clk``
     - 7,300
     - 4
     - 3.0 to 3.1
   * - ``smp_rst_n``
     - in
     - E, M4
     - y 79.836
     - asynchronous
     - reset, see Resets
     - 4
     - 2.8 to 2.9
   * - ``smp_rf_on``
     - out
     - E, M4
     - y 79.932
     - ``smp_clk``
     - 6,500
     - 4
     - 2.9
   * - ``smp_data[63:0]``
     - in
     - E, M4
     - y 80.028 to 86.076
     - ``smp_clk``
     - 7,300
     - 4
     - 0.7 to 11.3
   * - ``scan_en``
     - in
     - N, M5
     - x 76.380
     - none
     - held at 0 in func, 1 in shift
     - 10
     - 1.0 to 1.3
   * - ``scan_in[9:0]``
     - in
     - N, M5
     - x 100.476 to 101.340
     - see Scan
     - see Scan
     - 10
     - 0.7 to 8.7
   * - ``core_rst_n``
     - in
     - N, M5
     - x 101.436
     - asynchronous
     - reset, see Resets
     - 10
     - 3.3 to 3.4
   * - ``scan_out[9:0]``
     - out
     - N, M5
     - x 101.532 to 102.396
     - see Scan
     - see Scan
     - 10
     - 0.3 to 0.4
   * - ``fab_in_data[63:0]``
     - in
     - N, M5
     - x 113.916 to 119.964
     - ``fab_clk``
     - 1,300
     - 10
     - 0.8 to 10.4
   * - ``fab_in_ready``
     - out
     - N, M5
     - x 120.060
     - ``fab_clk``
     - 1,300
     - 10
     - 0.3
   * - ``fab_in_valid``
     - in
     - N, M5
     - x 120.156
     - ``fab_clk``
     - 1,300
     - 10
     - 0.7 to 0.9
   * - ``fab_out_data[63:0]``
     - out
     - N, M5
     - x 120.252 to 126.300
     - ``fab_clk``
     - 1,300
     - 10
     - 0.3 to 3.9
   * - ``fab_out_ready``
     - in
     - N, M5
     - x 126.396
     - ``fab_clk``
     - 1,300
     - 10
     - 1.5 to 1.6
   * - ``fab_out_valid``
     - out
     - N, M5
     - x 126.492
     - ``fab_clk``
     - 1,300
     - 10
     - 1.6
   * - ``fab_rst_n``
     - in
     - N, M5
     - x 126.588
     - asynchronous
     - reset, see Resets
     - 10
     - 2.1 to 2.2
   * - ``fab_clk``
     - in
     - N, M5
     - x 126.684
     - ``fab_clk``
     - clock
     - 10
     - 6.2 to 6.5
   * - ``VDD``, ``VSS``
     - inout
     - M9
     - see Power
     -
     -
     -
     -

The same budgets hold in shift mode, where ``smp_clk`` and ``fab_clk`` run as in functional
operation. A reset pin has an arrival of 0 on its own clock and a bound of 888.9 ps, which
ignores clock latency, to every register it reaches, and it has no hold check.

Clocks
------

``core_clk`` enters at the SW corner and reaches the trunk's first buffer (``clk_trunk_0``, a
``BUFx24_ASAP7_75t_SL``) 3 um north of the pin. The trunk runs to the die center and branches
there to the regional gates (Marimba-RLM design plan, section Clocks). In shift mode ``scan_clk``
(10 ns) comes in on the same pin and takes the same tree.

The spine balances this block at the mean arrival below, which is sign-off's own figure. It is the
midpoint of the early and late arrival at each register clock pin, averaged over the registers of
the clock (SRAM clock pins are left out). The specification allows 350 ps of ``core_clk`` insertion
at SS.

.. list-table:: Clock arrival in ps, sign-off of run 008 (commit ad6e143)
   :header-rows: 1

   * - clock
     - period (ps)
     - setup uncertainty (ps)
     - SS
     - TT
     - FF
   * - ``core_clk``, ``scan_clk``
     - 888.9, 10,000
     - 25
     - 275.1
     - 216.1
     - 184.7
   * - ``smp_clk``
     - 16,276
     - 490
     - 130.4
     - 94.2
     - 74.9
   * - ``fab_clk``
     - 2,500
     - 75
     - 158.5
     - 112.0
     - 86.8

Hold uncertainty is 10 ps on every clock. At SS the ``core_clk`` leaves span 277.2 to 317.2 ps with
the late derate and the flow's extraction (40.0 ps of skew, ``make check-final``), and sign-off
gives 36.5 ps of skew. Sign-off's port skew at the registers behind the ports is 14.1 ps on
``core_clk``, 8.6 ps on ``smp_clk`` and 6.3 ps on ``fab_clk`` at SS. The three functional clocks
are asynchronous to one another, and every crossing is inside the block.

Resets
------

Each reset is active low and asserted asynchronously. It is released through a two-flop
synchronizer in every domain that uses it. Apart from the synchronizers and three port registers
(``smp_rf_on``, ``fab_in_ready``, ``fab_out_valid``), every flop has a synchronous reset, so the
clocks must run while a reset is held.

.. list-table:: Each reset alone (Marimba-RLM interface, section Resets)
   :header-rows: 1

   * - reset
     - at once
     - then
     - kept
   * - ``core_rst_n``
     - ``fab_in_ready`` and ``smp_rf_on`` fall, samples are dropped
     - after 15 ``core_clk`` cycles the core logic is reset: a running wake-up ends without a
       report, configuration, BLER table, filter and rejected-packet count return to their reset
       values, the input FIFO is emptied (a cut packet is dropped whole) and reports not yet
       begun are dropped
     - tap store, a report that the fab side has begun
   * - ``smp_rst_n``
     - ``smp_rf_on`` falls, samples are dropped
     - a running wake-up ends with an aborted report, which the filter does not count
     - configuration, BLER table, filter
   * - ``fab_rst_n``
     - ``fab_in_ready`` and ``fab_out_valid`` fall
     - both link FIFOs are emptied, a packet partly decoded is dropped, reports not yet sent are
       lost, and a running wake-up goes on and reports after the reset
     - configuration, BLER table, filter

Every reset must be held for at least 40 ns, which is the shortest pulse that the block honours
as a reset. A ``core_rst_n`` pulse shorter than 10 ``core_clk`` cycles (8.9 ns) only closes the
input link for a moment and keeps the core's state. It is allowed only while the block is idle.
A start packet in the first cycle after any reset ends runs normally.

At power-up all three resets are asserted together and held for at least 40 ns, during which the
RTL needs all three clocks to run. The tap store comes up undefined and must be loaded with a taps
packet before the first wake-up.

The following are not settled:

* The order of release. The interface note does not state it. The testbench and the four-state
  simulation both release ``core_rst_n``, then ``smp_rst_n``, then ``fab_rst_n``, each at its own
  clock, and no other order has been simulated.
* Clocks during reset. The RTL needs them, as above, but the interface note does not say so, and
  a power-up with a clock stopped has not been simulated.
* A ``core_rst_n`` pulse from 10 ``core_clk`` cycles to 40 ns may or may not reset the core.

Scan
----

In shift mode ``scan_en`` is held high, which also forces every regional gate on through the
gates' SE input. Chains 0 to 7 shift on ``scan_clk``, at 100 MHz on the ``core_clk`` pin, while
``smp_clk`` and ``fab_clk`` run as in functional operation and shift chains 8 and 9. The chains
below were traced from ``scan_out`` back to ``scan_in`` through the final netlist
(``build/eco/marimba_rlm.v``) and agree with ``build/place/scan_chains.txt``. Every stage is an
``SDFH`` flop, which has only a QN output, so a chain of odd length returns its input inverted.

.. list-table:: Scan chains, run 008 (commit ad6e143)
   :header-rows: 1

   * - chain
     - clock in func
     - clock in shift
     - length
     - ``scan_out`` gives
     - budget max in / out (ps)
   * - 0
     - ``core_clk``
     - ``scan_clk``
     - 1,097
     - inverted
     - 300 func, 4,000 shift
   * - 1
     - ``core_clk``
     - ``scan_clk``
     - 1,098
     - true
     - 300 func, 4,000 shift
   * - 2
     - ``core_clk``
     - ``scan_clk``
     - 1,097
     - inverted
     - 300 func, 4,000 shift
   * - 3
     - ``core_clk``
     - ``scan_clk``
     - 1,098
     - true
     - 300 func, 4,000 shift
   * - 4
     - ``core_clk``
     - ``scan_clk``
     - 1,108
     - true
     - 300 func, 4,000 shift
   * - 5
     - ``core_clk``
     - ``scan_clk``
     - 1,098
     - true
     - 300 func, 4,000 shift
   * - 6
     - ``core_clk``
     - ``scan_clk``
     - 1,098
     - true
     - 300 func, 4,000 shift
   * - 7
     - ``core_clk``
     - ``scan_clk``
     - 1,103
     - inverted
     - 300 func, 4,000 shift
   * - 8
     - ``smp_clk``
     - ``smp_clk``
     - 543
     - inverted
     - 4,000
   * - 9
     - ``fab_clk``
     - ``fab_clk``
     - 624
     - true
     - 1,300

The chains hold 9,964 of the 9,979 registers. The 15 left out have an asynchronous set or clear,
which no ASAP7 scan flop has. They are the twelve flops of the six reset synchronizers and the port
registers of ``smp_rf_on``, ``fab_in_ready`` and ``fab_out_valid``. The two modes are functional
and shift, and no separate capture mode is constrained. ``scan_en`` is held constant in both modes
and is not timed, so the time that it needs to settle before the first shift edge or a capture edge
is not established. Its net is slow (283 ps of slew at the worst SE pin at SS, against a limit of
320 ps).

Power
-----

The block has two rails, ``VDD`` and ``VSS``, each brought out as 26 M9 straps across the full
height of the core. The modem's bumps are taken to stand 50 um apart for each rail, ``VDD`` at
(25 + 50i, 25 + 50j) um and ``VSS`` halfway between, each with a 16 um pad that joins every
strap of its rail beneath it. Sign-off feeds the grid at three points along the pad on each such
strap (``[power]`` in ``signoff/marimba_rlm.toml``, written by ``scripts/bump_sources.tcl``).
These bump positions are our assumption and must be checked against the modem's bump map.

.. list-table:: M9 supply pins and feed points, run 008 (commit ad6e143)
   :header-rows: 1

   * - rail
     - strap centers x (um)
     - strap width, pitch (um)
     - y (um)
     - bumps
     - feed points
   * - ``VDD``
     - 7.68 to 224.48
     - 1.6, 8.64
     - 2.15 to 151.21
     - 15
     - 81
   * - ``VSS``
     - 3.36 to 220.16
     - 1.6, 8.64
     - 2.15 to 151.84
     - 12
     - 72

The specification limits the static IR drop to 3% on each rail. That is the block's own share,
because the modem's grid above it has its own budget and the two drops add. Sign-off computes power
at TT from the activity of the testbench's sustained workload and runs two windows, the search
(ring macros clocked every cycle) and the symbol window (FFT banks clocked as well).

.. list-table:: Power and static IR drop at TT, sign-off of run 008 (commit ad6e143)
   :header-rows: 1

   * - window
     - total (mW)
     - macros (mW)
     - clock (mW)
     - leakage (mW)
     - ``VDD`` drop
     - ``VSS`` drop
   * - search
     - 51.2
     - 19.8
     - 6.1
     - 1.2
     - 7.7 mV (1.10%)
     - 10.6 mV (1.52%)
   * - symbols
     - 39.7
     - 30.1
     - 2.8
     - 1.2
     - 17.9 mV (2.56%)
     - 14.5 mV (2.07%)

Sign-off takes the percentages against 0.7 V, the TT supply. Against the specification's 0.63 V
at SS the worst drop (17.9 mV in the symbol window, at an FFT bank) is 2.84%, still within 3%.
The symbol window is run as ``signoff run --only power,ir -D window=symbols``
(``build/signoff/symbols``).

DFE abutment
------------

The DFE abuts the east edge at x = 227.664 um. All 68 of its signals (``smp_clk``, ``smp_valid``,
``smp_rst_n``, ``smp_rf_on`` and ``smp_data[63:0]``) sit on M4 between y = 79.644 and 86.076 um,
and no other signal pin is on that edge. The nearest supply straps are ``VDD`` at x = 224.48 um
and ``VSS`` at 220.16 um, both inside the die. ``smp_clk`` comes from the DFE with its data, so
the 7,300 ps input budget and the 6,500 ps output budget count from the DFE's own clock as it
arrives at the block's reference register (130.4 ps after the pin at SS). Sign-off assumes the
DFE drives each pin from a ``BUFx2_ASAP7_75t_R`` with 4 fF of wire.

Hand-off views
--------------

``make handoff`` writes the hand-off views into ``build/handoff/`` from the routed database, and
the LEF abstract and the Liberty timing abstract go into ``views/``, where they are committed.
The target is new, so the file names, the targets and every figure in this section are to be
confirmed by its first complete run.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - target
     - contents
   * - GDS
     - ``build/eco/marimba_rlm.gds``
     - ``make gds``
     - the routed block with the kit's cells and macros
   * - LEF abstract
     - ``views/marimba_rlm.lef``
     - ``make handoff``
     - outline, every signal pin on its layer at the die edge, the M9 supply pins and
       obstructions on M1 to M7
   * - Liberty timing abstract
     - ``views/marimba_rlm_func_ss.lib`` and the other corners
     - ``make handoff``
     - the block's port timing from the routed database and its SPEF, written with no driving
       cell on any input, because the modem adds its own driver
   * - netlist
     - ``build/handoff/marimba_rlm.v``
     - ``make handoff``
     - without taps, fill and decaps
   * - netlist with physical cells
     - ``build/handoff/marimba_rlm_physical.v``
     - ``make handoff``
     - every cell, for LVS at the top
   * - DEF
     - ``build/handoff/marimba_rlm.def``
     - ``make handoff``
     - placement and routing
   * - SPEF
     - ``build/eco/marimba_rlm.spef``
     - ``make eco``
     - parasitics of the one RC rule set
   * - SDC, func and shift
     - ``build/handoff/marimba_rlm_func_ss.sdc`` and the other modes and corners
     - ``make handoff``
     - the mode's constraints standing alone, without ``/opt/signoff/sdc.tcl``, each port delay
       written as a number from the edge at the clock pin (the reference register's arrival
       added), one copy for each corner

Estimates and unchecked items
-----------------------------

* The SRAM macros have typical views only. Sign-off derates their cell delays by 10% at every
  corner, and their power is what Liberty gives plus 0.85 mW on each ring macro. Every timing
  figure through a macro, the power and the IR drop are therefore estimates.
* The kit has no antenna rules, so antennas are not checked.
* One RC rule set serves every corner, so the wire capacitance is 63.66 pF at SS and at FF.
* Power comes from a simulation without cell delays, so glitch power is left out.
* The drivers, loads and bump positions above are assumptions of this block, not the modem's
  figures.
* Hold at FF has 1.8 ps of margin at sign-off, on a scan hop between two regions.
* ``scan_en`` is not timed, and no capture mode is constrained.
* The hand-off views have not yet been built and checked by ``make handoff``.
