Marimba-RLM integration notes
=============================

Marimba-RLM is the radio-link-monitoring block of the modem. It is one flat ASAP7 block with nine
SRAMs, seven regional clock gates and ten scan chains, closed at 1.125 GHz on ``core_clk``, and it
carries spare cells for fixes in the metal layers. This note gives what the modem top needs to
place, clock, power, reset and test it. What the ports mean is in the interface note (Marimba-RLM
interface), and the reasons behind the floorplan and the clock tree are in the plan (Marimba-RLM
design plan).

These notes describe release 1.5, a new base build from synthesis of the RTL frozen at ec47b0b.
The RTL mends wake-up aborts, sample accounting and two reset crossings, and a ``core_rst_n``
pulse now closes the input and sample ports through synchronizers (section Resets). It also
carries the per-report rejected-packet count that release 1.4 added as a metal-only ECO (section
Rejected-packet count). The outline, pin map, macro places, power grid and clock plan are those
of release 1.3, so the signal pins of the LEF abstract keep their shapes and places. Placement,
clock tree and routing are new. For the modem top, release 1.5 therefore differs from release
1.4 in its timing views and in every figure that rests on placement and routing, among them the
clock arrivals, port timing, scan chain lengths, power and IR drop.

Each table names the run that it was taken from. Release 1.5 is run 021, built by
``make signoff`` from a clean checkout, and its release commit is a536a24. Its whole sign-off
(``build/signoff/full``) gives SIGNOFF PASS with 29 checks passed. The figures that the new build cannot change, such as
the outline, the pin map and the supply pins, were checked on run 021 and are given as its
figures. An earlier run is named only where its figures are kept for comparison. Releases 1.1 to
1.4 are described by these notes as they stand at commits 913fbdc, a6a8356, 640b706 and 43e5ef6.

Outline and layers
------------------

.. list-table:: Outline, run 021 (commit a536a24)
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
and touches the south edge.

The pins are placed by a fixed map (``flow/pin_map.tcl``) at the floorplan and are never moved
by a later stage, so their places stay the same from release to release. Every bus is contiguous
and in index order, bit 0 first: from west to east on the north edge and from south to north on
the east edge. ``smp_data`` keeps the grouping of the interface specification (section Sample
bus). The floorplan check (``make check-floorplan``) holds every pin of the database to the map
by edge, layer, position and fixed status. In run 021 all 225 signal pins pass it, and the LEF
abstract is byte for byte that of release 1.1.

.. list-table:: Pin map, run 021 (commit a536a24)
   :header-rows: 1

   * - group, in order
     - edge, layer
     - position of the pin centers (um)
     - note

   * - ``core_clk``
     - south, M5
     - x 2.988
     - near the SW corner
   * - ``core_rst_n``, ``scan_en``
     - north, M5
     - x 100.476, 100.572
     -
   * - ``scan_in[0:9]``
     - north, M5
     - x 100.668 to 101.532
     - bit 0 first
   * - ``scan_out[0:9]``
     - north, M5
     - x 101.628 to 102.492
     - bit 0 first
   * - ``fab_in_data[0:63]``
     - north, M5
     - x 113.916 to 119.964
     - bit 0 first
   * - ``fab_in_valid``, ``fab_in_ready``
     - north, M5
     - x 120.060, 120.156
     -
   * - ``fab_clk``, ``fab_rst_n``
     - north, M5
     - x 120.252, 120.348
     - between the two links
   * - ``fab_out_data[0:63]``
     - north, M5
     - x 120.444 to 126.492
     - bit 0 first
   * - ``fab_out_valid``, ``fab_out_ready``
     - north, M5
     - x 126.588, 126.684
     -
   * - ``smp_clk``, ``smp_valid``, ``smp_rst_n``, ``smp_rf_on``
     - east, M4
     - y 79.644 to 79.932
     - in that order, south of the bus
   * - ``smp_data[0:15]``
     - east, M4
     - y 80.028 to 81.468
     - antenna 0 I
   * - ``smp_data[16:31]``
     - east, M4
     - y 81.564 to 83.004
     - antenna 0 Q
   * - ``smp_data[32:47]``
     - east, M4
     - y 83.100 to 84.540
     - antenna 1 I
   * - ``smp_data[48:63]``
     - east, M4
     - y 84.636 to 86.076
     - antenna 1 Q


The budgets are those of ``constraints/func.sdc`` and ``constraints/shift.sdc``. An input budget
is the latest arrival at the pin after the clock edge, and an output budget is the time that the
modem needs after the pin. Both count from the clock edge as it arrives at the block's own
reference register (the register nearest the mean clock arrival, see Clocks below), not from
the edge at the clock pin. The minimum is 0 for every budget. Sign-off drives every input from a
``BUFx2_ASAP7_75t_R`` and adds an outside load of 4 fF on the east pins and 10 fF on the north
pins (none on ``core_clk``). Every output leaves a register through a ``BUFx2_ASAP7_75t_L`` port
buffer. The last column gives the capacitance that the modem's driver sees at each input (first
buffer and wire) and the wire inside the block behind each output, as the block's Liberty view at
SS gives it.

.. list-table:: Pin budgets (capacitance inside from run 021, commit a536a24)
   :header-rows: 1

   * - pins
     - dir
     - edge, layer
     - clock
     - budget max (ps)
     - outside load (fF)
     - inside (fF)
   * - ``core_clk``
     - in
     - S, M5
     - ``core_clk``, ``scan_clk`` in shift
     - clock
     - 0
     - 2.7
   * - ``smp_clk``
     - in
     - E, M4
     - ``smp_clk``
     - clock
     - 4
     - 7.3
   * - ``smp_valid``
     - in
     - E, M4
     - ``smp_clk``
     - 7,300
     - 4
     - 3.2
   * - ``smp_rst_n``
     - in
     - E, M4
     - asynchronous
     - reset, see Resets
     - 4
     - 7.2
   * - ``smp_rf_on``
     - out
     - E, M4
     - ``smp_clk``
     - 6,500
     - 4
     - 2.8
   * - ``smp_data[63:0]``
     - in
     - E, M4
     - ``smp_clk``
     - 7,300
     - 4
     - 0.8 to 14.7
   * - ``scan_en``
     - in
     - N, M5
     - none
     - held at 0 in func, 1 in shift
     - 10
     - 0.8
   * - ``scan_in[9:0]``
     - in
     - N, M5
     - see Scan
     - see Scan
     - 10
     - 1.3 to 10.3
   * - ``core_rst_n``
     - in
     - N, M5
     - asynchronous
     - reset, see Resets
     - 10
     - 14.2
   * - ``scan_out[9:0]``
     - out
     - N, M5
     - see Scan
     - see Scan
     - 10
     - 0.3 to 0.4
   * - ``fab_in_data[63:0]``
     - in
     - N, M5
     - ``fab_clk``
     - 1,300
     - 10
     - 0.8 to 8.5
   * - ``fab_in_ready``
     - out
     - N, M5
     - ``fab_clk``
     - 1,300
     - 10
     - 1.4
   * - ``fab_in_valid``
     - in
     - N, M5
     - ``fab_clk``
     - 1,300
     - 10
     - 1.8
   * - ``fab_out_data[63:0]``
     - out
     - N, M5
     - ``fab_clk``
     - 1,300
     - 10
     - 0.3 to 3.0
   * - ``fab_out_ready``
     - in
     - N, M5
     - ``fab_clk``
     - 1,300
     - 10
     - 1.1
   * - ``fab_out_valid``
     - out
     - N, M5
     - ``fab_clk``
     - 1,300
     - 10
     - 0.4
   * - ``fab_rst_n``
     - in
     - N, M5
     - asynchronous
     - reset, see Resets
     - 10
     - 2.6
   * - ``fab_clk``
     - in
     - N, M5
     - ``fab_clk``
     - clock
     - 10
     - 6.1
   * - ``VDD``, ``VSS``
     - inout
     - M9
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

.. list-table:: Clock arrival in ps, sign-off of run 021 (commit a536a24)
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
     - 282.4
     - 224.8
     - 194.5
   * - ``smp_clk``
     - 16,276
     - 490
     - 133.9
     - 97.8
     - 79.1
   * - ``fab_clk``
     - 2,500
     - 75
     - 158.8
     - 114.9
     - 91.6

Hold uncertainty is 10 ps on every clock. At SS the latest ``core_clk`` clock pin, the read clock
of FFT bank 3's register file (``u_symbol_engine.fft.banks[3].bank.regfile``), sees 333.6 ps with
the late derate and the flow's extraction, and the skew is 44.5 ps (the ECO stage's clock report of
run 021). Sign-off gives 31.7 ps of skew. The skew lies between two regions. The earliest pin,
``u_clock_control.smp_reset_delay[1]_reg`` at 289.1 ps, hangs on the buffer of ungated flops
beside ``cg_lq`` (``clk_free_cg_lq``), and the FFT region (``cg_fft``) runs from 304.2 ps to that
register file. No region spreads more than the FFT region's 29.4 ps. Sign-off's port skew at the
registers behind the ports is 17.1 ps on ``core_clk``, 5.5 ps on ``smp_clk`` and 9.3 ps on
``fab_clk`` at SS. The three functional clocks are asynchronous to one another, and every crossing
is inside the block.

Resets
------

Each reset is active low and asserted asynchronously. It is released through a two-flop
synchronizer in every domain that uses it. Apart from the synchronizers and three port registers
(``smp_rf_on``, ``fab_in_ready``, ``fab_out_valid``) and the flop ``core_open``, which reopens
the fab and sample ports after a ``core_rst_n`` pulse, every flop has a synchronous reset, so the
clocks must run while a reset is held. After a ``core_rst_n`` pulse they must also run until
``fab_in_ready`` has risen again, because the core enters reset only once the sample port has
closed at an ``smp_clk`` edge.

.. list-table:: Each reset alone (Marimba-RLM interface, section Resets)
   :header-rows: 1

   * - reset
     - at once
     - then
     - kept
   * - ``core_rst_n``
     - ``fab_in_ready`` and ``smp_rf_on`` fall after the third rising edge of their own clocks
     - once the core has seen the pin low for 15 ``core_clk`` cycles and both ports have closed,
       at most 80 cycles after the assertion, the core logic is reset: a running wake-up ends without a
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
as a reset. A start packet in the first cycle after any reset ends runs normally.

At power-up all three resets are asserted together and held for at least 40 ns, during which the
RTL needs all three clocks to run. The tap store comes up undefined and must be loaded with a taps
packet before the first wake-up.

The core logic alone decides whether a ``core_rst_n`` pulse is a reset: it takes the pulse as a
reset once it has seen the pin low for 15 ``core_clk`` cycles, enters reset when both ports have
closed, at most 80 cycles after the pulse began, and then stays in reset for at least 8 cycles. The fab and sample sides
follow that decision, so every pulse is either a core reset on all sides or no reset at all, and
a pulse of any length may come at any time, in mid-packet, during a wake-up or while a report
waits. ``fab_in_ready`` and ``smp_rf_on`` fall after the third rising edge of their own clocks
after the fall of the pin (the fourth when the fall meets the first edge), and words and samples
taken up to then are taken normally. They reopen once the core has decided on the pulse. The
ports close through synchronizers, so that the handshake and the FIFO pointers behind it change at
one clock edge.

.. list-table:: ``core_rst_n`` pulses (Marimba-RLM interface, section Short core reset pulse)
   :header-rows: 1

   * - low for
     - outcome
   * - less than 10 ``core_clk`` cycles (8.9 ns)
     - no reset. ``fab_in_ready`` rises again within 8 ``fab_clk`` cycles after the pulse ends;
       a packet partly taken continues with its next word, waiting reports are sent and a
       running wake-up goes on
   * - 10 to 13 ``core_clk`` cycles
     - either outcome, the same on every side
   * - 14 ``core_clk`` cycles (12.5 ns) or more
     - a core reset, as in the table above. ``fab_in_ready`` rises again within 11 ``fab_clk``
       cycles after the pulse ends or 38 after it began, whichever is later

The limits allow for the up to three cycles by which the synchronizers lengthen a pulse, and hold
for a pulse that begins at least 90 ``core_clk`` cycles after the previous one began, with
``core_rst_n`` high for at least 17 ``core_clk`` cycles before it; a second pulse within that
time can join the first into one reset (Marimba-RLM interface, section Short
core reset pulse).

This behaviour is in the RTL from release 1.3. Release 1.2 has it as a functional ECO on
release 1.1's routed database, and releases up to 1.1 keep the older rule. Releases up to 1.4
clear ``fab_in_ready`` and ``smp_rf_on`` at once on ``core_rst_n`` and reopen them two cycles
sooner than the table gives. There a pulse shorter
than 10 ``core_clk`` cycles is allowed only while the block is idle (no wake-up running, no
packet partly taken and every report taken), a pulse from 10 cycles to 40 ns is never allowed,
and a pulse of 40 ns or more is a core reset. A short pulse in mid-packet jams the input link
there, because the fab side drops the rest of the cut packet while the core, which is not reset,
still waits for it.

Rejected-packet count
---------------------

From release 1.4 the rejected-packet count in bits 23:16 of a report's header gives the packets
rejected since the previous report, or since the last core reset for the first report after it.
It still saturates at 255. Releases up to 1.3 count from the last core reset, so their count
saturates for good after 255 bad packets and the modem's software must subtract the previous
report's value. From release 1.4 the software takes each report's count as it stands. A report
takes the count when its header is written and clears it once the report is committed, and no
packet is decoded in between, so the report of wake-up n counts the bad packets decoded between
the start packets of wake-ups n - 1 and n. Packets that a fabric or core reset empties from the
input FIFO are never counted. A report lost to ``fab_rst_n`` or to a core reset takes its count
with it, and the next report counts from that report's wake-up as usual. The interface note
(Marimba-RLM interface, section Report packet) gives the outcome of every case where a reject
meets a report or a reset.

Release 1.4 made the change in the metal layers alone, with two spare cells on release 1.3's
routed database (run 018). From release 1.5 it is part of the RTL, and the build uses no spare
cell.

Scan
----

In shift mode ``scan_en`` is held high, which also forces every regional gate on through the
gates' SE input. Chains 0 to 7 shift on ``scan_clk``, at 100 MHz on the ``core_clk`` pin, while
``smp_clk`` and ``fab_clk`` run as in functional operation and shift chains 8 and 9. Every stage
is an ``SDFH`` flop, which has only a QN output, so a chain of odd length returns its input
inverted.

The chains follow the clock regions, because a hop from one region to another sees the whole
skew between the two regions as hold time. The global placement stage orders the registers of
each clock region by region from west to east, and inside a region down and up strips about 14 um
wide, and then cuts the list into chains. In run 021 a ``core_clk`` chain crosses between regions
at most three times (chain 5), and the ``smp_clk`` and ``fab_clk`` chains never do. The chains
below were traced from ``scan_out`` back to ``scan_in`` through the final netlist
(``build/eco/marimba_rlm.v``) and agree with the order in ``build/global_place/scan_chains.txt``.
The hops are those that the global placement log reports.

.. list-table:: Scan chains, run 021 (commit a536a24)
   :header-rows: 1

   * - chain
     - clock in func
     - clock in shift
     - length
     - hops between regions
     - ``scan_out`` gives
     - budget max in / out (ps)
   * - 0
     - ``core_clk``
     - ``scan_clk``
     - 1,096
     - 1
     - true
     - 300 func, 4,000 shift
   * - 1
     - ``core_clk``
     - ``scan_clk``
     - 1,096
     - 0
     - true
     - 300 func, 4,000 shift
   * - 2
     - ``core_clk``
     - ``scan_clk``
     - 1,097
     - 0
     - inverted
     - 300 func, 4,000 shift
   * - 3
     - ``core_clk``
     - ``scan_clk``
     - 1,096
     - 1
     - true
     - 300 func, 4,000 shift
   * - 4
     - ``core_clk``
     - ``scan_clk``
     - 1,096
     - 0
     - true
     - 300 func, 4,000 shift
   * - 5
     - ``core_clk``
     - ``scan_clk``
     - 1,116
     - 3
     - true
     - 300 func, 4,000 shift
   * - 6
     - ``core_clk``
     - ``scan_clk``
     - 1,096
     - 1
     - true
     - 300 func, 4,000 shift
   * - 7
     - ``core_clk``
     - ``scan_clk``
     - 1,097
     - 1
     - inverted
     - 300 func, 4,000 shift
   * - 8
     - ``smp_clk``
     - ``smp_clk``
     - 545
     - 0
     - inverted
     - 4,000
   * - 9
     - ``fab_clk``
     - ``fab_clk``
     - 627
     - 0
     - inverted
     - 1,300

The chains hold 9,962 of the 9,978 registers. The 16 left out have an asynchronous set or clear,
which no ASAP7 scan flop has. They are the twelve flops of the six reset synchronizers (two of
them the held stages through which a core reset closes the fab and sample ports), the port
registers of ``smp_rf_on``, ``fab_in_ready`` and ``fab_out_valid``, and ``core_open``. The two
modes are functional and shift, and no separate capture mode is constrained.

``scan_en`` drives 9,970 pins. They are the SE pins of the 9,962 scan flops and of the seven
regional gates, and one input of the gate in front of ``core_open``'s data pin, which keeps
``core_open`` high in shift. The placement stage builds its tree by location: the pins are cut
into groups of at most 32 along the longer side of their box, each group gets a
``BUFx4_ASAP7_75t_L`` at its centroid, and the buffers are grouped the same way, at most 16 to a
``BUFx8_ASAP7_75t_L``.

.. list-table:: ``scan_en`` tree, run 021 (commit a536a24)
   :header-rows: 1

   * - level
     - cell
     - buffers
     - loads each
   * - leaf
     - ``BUFx4_ASAP7_75t_L``
     - 312
     - 31 or 32 pins
   * - second
     - ``BUFx8_ASAP7_75t_L``
     - 20
     - 15 or 16 leaf buffers
   * - top
     - ``BUFx8_ASAP7_75t_L``
     - 2
     - 10 second-level buffers each

The port buffer, a ``BUFx2_ASAP7_75t_L``, drives the two top buffers directly. ``scan_en`` is
held constant in both modes and is not timed, so sign-off checks only the slew and capacitance of
its tree, and the time that it needs to settle before the first shift edge or a capture edge is
not signed off. We timed the tree in OpenSTA outside the flow, on the database and SPEF of run 021
at SS with the 5% late derate and a ``BUFx2_ASAP7_75t_R`` driver with 10 fF outside. The latest SE
pin (``u_clock_control.enable[1]_reg/SE``) switches 464.3 ps after the pin, and the driver adds
38.5 ps ahead of the pin. The same pin has the worst slew, 223.8 ps, against a limit of 320 ps.
In run 008, whose ``scan_en`` was buffered by timing repair alone, the latest SE pin switched
2,300 ps after the pin, with 283 ps of slew.

Spare cells
-----------

From release 1.3 the block carries 42 groups of spare cells (966 cells, run 021), so that a late
fix can be made in the metal layers alone, without a new base. Each group holds two
``DFFHQNx1``, three ``INVx1``, one ``BUFx2``, two each of ``NAND2x1``, ``NOR2x1`` and
``XNOR2x1``, one each of ``AND2x2``, ``OR2x2``, ``AO21x1``, ``OA21x2``, ``AO22x1`` and
``XOR2x1``, all LVT, and five ``TIELOx1`` cells that tie every input low. Outputs are open, and
the flops' clock pins are tied low, so no spare switches, is timed or is on a scan chain or clock
net. The spares are not counted in the block's cell figures.

Groups stand on a grid of 37.2 x 37.3 um tiles over the core, and every 18.6 um quarter tile that
holds much of the control logic (packet port, report path, configuration, clock control, window
controller, search sequencer and link quality) has a group of its own. In run 021 that is 22
tile groups and 20 quarter groups, and every quarter group stands in the north half. Every
standard-cell site lies within 38.5 um (Manhattan) of a group, and every site of a control
quarter within 18.6 um. The layout picture in the README marks each group.

A metal-only change uses them as follows:

* Names start with ``spare_``: ``spare_<group>_<cell>_<index>``, with tie nets
  ``spare_<group>_tie_<index>_net``. A ``[frozen]`` table that keeps the base layers names them
  under ``except`` where the change rewires them.
* The spares are fixed (FIRM) and ``dont_touch``, apart from the flops. A change clears
  ``dont_touch`` on the cells and tie nets that it rewires, disconnects their inputs from the tie
  net and connects the new nets, then routes only the nets whose pins changed.
* A fix costs a path about 60 ps at SS inside a quarter and about 100 ps with a group 40 um away.
  A fix on a configuration bit goes on the register's output side, because most configuration
  registers have little setup slack at their inputs. A used flop takes its data through a
  ``NAND2`` with ``rst_n`` for the synchronous reset, and its clock from the nearest leaf buffer
  of its loads' region, and its hold is checked at FF.
* ``make check-floorplan`` counts a spare with a pin on a design net as in use, and its group no
  longer counts as full. It holds every site within 40 um of an unused spare of each kind, and
  lists the spares in use by group, the full groups left and each control quarter that lost its
  own full group.
* No spare is in use in release 1.5, and all 42 groups are full (run 021).

The plan (Marimba-RLM design plan, section Spare cells) gives the reasons for the mix and the
grid.

Power
-----

The block has two rails, ``VDD`` and ``VSS``, each brought out as 26 M9 straps across the full
height of the core. The modem's bumps are taken to stand 50 um apart for each rail, ``VDD`` at
(25 + 50i, 25 + 50j) um and ``VSS`` halfway between, each with a 16 um pad that joins every
strap of its rail beneath it. Sign-off feeds the grid at three points along the pad on each such
strap (``[power]`` in ``signoff/marimba_rlm.common.toml``, written by
``scripts/bump_sources.tcl``).
These bump positions are our assumption and must be checked against the modem's bump map.

.. list-table:: M9 supply pins and feed points, run 021 (commit a536a24)
   :header-rows: 1

   * - rail
     - strap centers x (um)
     - strap width, pitch (um)
     - y (um)
     - bumps
     - feed points
   * - ``VDD``
     - 8.48 to 224.48
     - 1.6, 8.64
     - 2.15 to 151.21
     - 15
     - 81
   * - ``VSS``
     - 4.16 to 220.16
     - 1.6, 8.64
     - 2.15 to 151.84
     - 12
     - 72

The specification limits the static IR drop to 3% on each rail. That is the block's own share,
because the modem's grid above it has its own budget and the two drops add. Sign-off computes power
at TT from the activity of the testbench's sustained workload and runs two windows, the search
(ring macros clocked every cycle) and the symbol window (FFT banks clocked as well).

.. list-table:: Power and static IR drop at TT, sign-off of run 021 (commit a536a24)
   :header-rows: 1

   * - window
     - total (mW)
     - macros (mW)
     - clock (mW)
     - leakage (mW)
     - ``VDD`` drop
     - ``VSS`` drop
   * - search
     - 52.0
     - 19.8
     - 6.8
     - 1.2
     - 7.4 mV (1.05%)
     - 11.1 mV (1.59%)
   * - symbols
     - 40.1
     - 30.1
     - 3.2
     - 1.2
     - 18.0 mV (2.57%)
     - 14.6 mV (2.08%)

Sign-off takes the percentages against 0.7 V, the TT supply. Against the specification's 0.63 V
at SS the worst drop (18.0 mV in the symbol window, at an FFT bank) is 2.86%, still within 3%.
In the search window the worst drop is on ``VSS`` at a clock buffer of the ring's tree (at 167,
29 um).
The symbol window is run as ``signoff run --only power,ir -D window=symbols``
(``build/signoff/symbols``).

DFE abutment
------------

The DFE abuts the east edge at x = 227.664 um. All 68 of its signals (``smp_clk``, ``smp_valid``,
``smp_rst_n``, ``smp_rf_on`` and ``smp_data[63:0]``) sit on M4 between y = 79.644 and 86.076 um,
and no other signal pin is on that edge. The nearest supply straps are ``VDD`` at x = 224.48 um
and ``VSS`` at 220.16 um, both inside the die. ``smp_clk`` comes from the DFE with its data, so
the 7,300 ps input budget and the 6,500 ps output budget count from the DFE's own clock as it
arrives at the block's reference register (133.9 ps after the pin at SS). Sign-off assumes the
DFE drives each pin from a ``BUFx2_ASAP7_75t_R`` with 4 fF of wire.

Hand-off views
--------------

``make handoff`` writes the hand-off files into ``build/handoff/`` from the ECO stage's routed
database and SPEF as they stand, without starting a layout stage (``make gds`` builds those).
Every file is written in an OpenROAD session of its own, one for the layout files and one for
each mode and corner of the constraints and the timing views, because with several corners
loaded the fast view takes the slow clock-to-output delays. ``make handoff-views`` copies the LEF
abstract and the five Liberty views into ``views/``, where they are committed, and sign-off holds
the committed copies equal to the built ones. Release 1.5's views are those that run 021 wrote from
its database. Their LEF is byte for byte release 1.1's. In their Liberty views ``core_rst_n``
times against ``core_clk`` only, because the pin reaches no register but the core's reset
synchronizer and ``core_open``. ``smp_rst_n`` and ``fab_rst_n`` time against their own clock and
``core_clk``.

.. list-table:: Hand-off files
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``build/handoff/marimba_rlm.gds``
     - the routed block with the kit's cells. The fakeram macros are empty cells, because the
       kit has no layout for them
   * - LEF abstract
     - ``views/marimba_rlm.lef``
     - outline, every signal pin on its layer at the die edge, the M9 supply pins, and one
       obstruction over the core on each of M1 to M7
   * - Liberty timing views
     - ``views/marimba_rlm_func_ss.lib``, ``_func_tt``, ``_func_ff``, ``_shift_ss``,
       ``_shift_ff``
     - port timing of the routed block with its SPEF and sign-off's derates, one view for each
       mode and corner
   * - netlist
     - ``build/handoff/marimba_rlm.v``
     - without taps, fill and decaps (LEF classes CORE WELLTAP and CORE SPACER)
   * - netlist with physical cells
     - ``build/handoff/marimba_rlm_physical.v``
     - every cell, for LVS at the top
   * - DEF
     - ``build/handoff/marimba_rlm.def``
     - placement and routing
   * - SPEF
     - ``build/handoff/marimba_rlm.spef``
     - one extraction for every corner, because the kit's extraction rules hold one RC corner
   * - SDC
     - ``build/handoff/marimba_rlm_func_ss.sdc`` and the same four names as the Liberty views
     - the mode's constraints standing alone. Every port delay is a plain number from the edge
       at the clock pin, with the reference register's arrival at that corner added (late for
       ``-max``, early for ``-min``), so each corner has its own copy

The Liberty views are not written by ``write_timing_model``, because that command sets every
timing derate aside and keeps only the late clock-to-output delay. We write the tables from the
routed block's own timing instead, in a session with one corner loaded and sign-off's constraints,
derates included. There every port delay is zero and every input has an ideal slew in place of a
driving cell, so the slack at a port is the room that the view's arc must carry. A view contains:

* a setup and a hold arc from each data input to its clock, for data rising and falling, indexed
  by the slew at the pin,
* a setup arc from each reset input to every clock whose synchronizers it reaches. It carries the
  path and the check without clock latency, because the reset's bound ignores latency as well,
* a late and an early clock-to-output arc on each output, indexed by the load,
* the earliest and the latest clock insertion at the block's registers, as ``min_clock_tree_path``
  and ``max_clock_tree_path`` arcs of each clock pin,
* the capacitance of each pin's net inside the block, and the cell area (18,603.5 um2 in run 021,
  the sum of the cells' Liberty areas, with the 966 spares included).

Every arc includes the 5% derates and the SRAM macros' 10%, so the modem must not derate the
block's instance again. At the top this takes two lines (``u_block`` stands for the instance):

.. code-block:: tcl

   set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
   set_timing_derate -cell_delay -late 1.0 [get_cells u_block]

The late and early arcs of an output are two ``rising_edge`` timing groups from the same clock
pin. OpenSTA keeps only one of two timing groups that differ in their tables alone, so they are
told apart by ``sdf_cond`` ("late" and "early"). A timer that keeps both takes the larger delay
for setup and the smaller for hold. A timer adds an output pin's own capacitance to the load on
it, so each output table is indexed by the outside load plus the pin's capacitance.

The tables span the slews and loads that the modem top can present at the two signal edges. The
DFE abuts the east edge, so its drivers see little more than the block's own pin, while the
fabric's repeaters on the north edge drive some wire. Sign-off's own ``BUFx2_ASAP7_75t_R`` with
4 fF or 10 fF of wire gives 41 to 160 ps at SS and 18 to 68 ps at FF at the data inputs of
run 021, and 188 ps at SS and 80 ps at FF at ``core_rst_n``. Outside the range a timer
extrapolates.

.. list-table:: Range of the Liberty views' tables
   :header-rows: 1

   * - axis
     - points
     - range covers
   * - input slew at the pin
     - 5, 10, 20, 40, 80, 160, 240 ps
     - a ``BUFx12_ASAP7_75t_R`` on a short wire at FF (about 9 ps) up to a ``BUFx2_ASAP7_75t_R``
       on 10 fF of wire at SS (188 ps at ``core_rst_n``, a 14.2 fF pin), with room above
   * - load outside an output pin
     - 0.5, 1, 2, 4, 7, 10, 15, 20 fF
     - one small gate input (0.5 fF for a ``BUFx2`` input) up to a repeater input
       (2.2 fF for a ``BUFx12f``) with 18 fF of wire

The clock pins are not swept. Their arcs hold at the slew that sign-off's driver gives at each
clock pin, and the modem's clock tree must reach the pins with a similar slew.

``make handoff-check`` places each of the four SS and FF views in an empty top, times its ports
under the hand-off constraints with sign-off's drivers and loads and with the block's instance not
derated, and compares the setup and hold slack at every port with that of the flat block under
sign-off's constraints. A difference of more than 10 ps fails. The reset ports are compared as
well. ``make handoff-check-selftest`` moves the clock-to-output arcs of ``fab_out_valid`` by
15 ps in a copy of the SS view and must see the comparison fail there. The TT view is written in
the same way but is not compared.

On run 021's database the check passes, with the largest difference 3.2 ps (``smp_data[62]`` hold
at FF), and its self test fails the spoiled ``fab_out_valid``. The ``write_timing_model`` views of
the tag release-1.1 fail it at 30 ps on three inputs (``smp_valid`` 40.3 ps, ``fab_in_valid``
39.6 ps and ``fab_out_ready`` 30.2 ps better on the SS view than flat, run 013). The table gives
the largest difference of each view (view slack less flat slack, so a positive figure reads better
on the view). Before is ``write_timing_model``'s views of run 011 with the reset ports left out.
Counted with the resets at 10 ps, those views failed 289 port checks of each SS view and 30 of
each FF view. Now is the view script's views of run 021.

.. list-table:: ``make handoff-check``, largest difference per view (ps), runs 011 and 021
   :header-rows: 1

   * - view
     - setup before
     - setup now
     - hold before
     - hold now
   * - func_ss
     - +38.8 (``fab_in_valid``)
     - +3.1 (``scan_in[5]``)
     - +25.3 (``scan_in[5]``)
     - +3.0 (``smp_data[62]``)
   * - func_ff
     - +21.9 (``fab_in_valid``)
     - -2.9 (``smp_data[62]``)
     - +14.7 (``scan_in[5]``)
     - +3.2 (``smp_data[62]``)
   * - shift_ss
     - +38.8 (``fab_in_valid``)
     - +3.1 (``scan_in[5]``)
     - +25.3 (``scan_in[5]``)
     - +3.0 (``smp_data[62]``)
   * - shift_ff
     - +21.9 (``fab_in_valid``)
     - -2.9 (``smp_data[62]``)
     - +14.7 (``scan_in[5]``)
     - +3.2 (``smp_data[62]``)

What remains is that the top's driver sees each input pin as one lumped capacitance rather than
the wired net behind it, and that a timer interpolates between the grid points. The modem needs
no margin for the views beyond these few picoseconds.

Estimates and unchecked items
-----------------------------

* The SRAM macros have typical views only. Sign-off derates their cell delays by 10% at every
  corner, and their power is what Liberty gives plus 0.85 mW on each ring macro. Every timing
  figure through a macro, the power and the IR drop are therefore estimates.
* The kit has no antenna rules, so antennas are not checked.
* One RC rule set serves every corner, so the wire capacitance is 66.78 pF at SS and at FF
  (run 021).
* Power comes from a simulation without cell delays, so glitch power is left out.
* The drivers, loads and bump positions above are assumptions of this block, not the modem's
  figures.
* Hold at FF has 6.0 ps of margin at sign-off of run 021, on the scan path from
  ``u_symbol_engine.quality.arrival_data[36]_reg`` to the SI pin of ``arrival_data[40]_reg``.
* ``scan_en`` is not timed by sign-off (464.3 ps at SS in run 021 from one query outside the
  flow, see Scan), and no capture mode is constrained.
* The Liberty views are compared with flat timing at SS and FF only, and only as OpenSTA reads
  them. The TT view is not compared, and sign-off has not yet read the views written this way.
* The views' clock pins hold at sign-off's driver slew only (see Hand-off views).
