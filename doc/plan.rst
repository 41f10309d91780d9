Marimba-RLM design plan
=======================

Marimba-RLM is the radio-link-monitoring block of a low-power 5G NR modem. It wakes at each DRX
occasion, captures the serving cell's SSB burst from two antennas, finds the PSS by time-domain
correlation at three frequency hypotheses, transforms the four SSB symbols and turns PSS, SSS and
PBCH DMRS quality into an SINR, a hypothetical PDCCH BLER and a filtered in-sync or out-of-sync
decision. It is one flat block in ASAP7 with nine SRAMs, closed at 1.125 GHz on ``core_clk``.
What is seen at the ports is in the interface note (Marimba-RLM interface). This note gives the
structure, the floorplan, the clocking and the budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock region
     - contents
     - planned cells
   * - capture
     - smp, cg_cap
     - async FIFO (8 x 65), two-sample packer, one-word write buffer
     - 1,500
   * - ring buffer
     - cg_ring
     - four ``fakeram_256x128``, address and read registers beside each
     - macros
   * - sample fetch
     - cg_corr
     - even-aligned eight-sample fetch, 16-sample line and next line per antenna
     - 3,500
   * - tap path
     - cg_tap
     - ``fakeram7_256x32`` tap store, phase rotator, 8-bit rounding, broadcast registers, FFT load
     - 1,500
   * - correlator lanes
     - cg_corr
     - L lanes, one complex 8 x 8 multiply and one 25-bit accumulator a component each
     - 28,000
   * - post processor
     - cg_corr
     - snapshot, power over both antennas, maximum over hypotheses, window peak
     - 3,500
   * - window controller
     - free
     - wake-up sequence, windows, retrigger, filter, decision, gate enables
     - 1,500
   * - partial FFT
     - cg_fft
     - four ``fakeregfile_64x64`` banks, twiddle table, butterfly datapath
     - 6,000
   * - link quality
     - cg_lq
     - PSS, SSS and DMRS generators, descrambling, sums, SINR
     - 4,000
   * - packet port
     - fab, free, cg_cfg
     - two async FIFOs (8 x 64), decoder, configuration registers, BLER table, report encoder
     - 3,500
   * - clocking and reset
     - all
     - regional gates with their enable flops, reset and CDC synchronizers
     - 500

The total is about 53,500 cells at L = 16. The first synthesis came out at 82,000 to 89,000 cells
for 12 to 16 lanes, because the lanes, the post processor's squarers, the tap rotator and the
FFT butterfly each took about twice their budget. We therefore build 12 lanes, the count nearest
the planned size (the run record of the lane count has the figures). The lane count is the parameter ``LANES`` (even, 12 to
16). Each lane serves one lag and one antenna, so G = L/2 consecutive lags form a group.

Correlator pipeline
-------------------

Each cycle the tap path reads one tap p[n], rotates it for the current hypothesis, rounds it to
8 bits and broadcasts it through replicated registers to the lanes. Lane (g, a) adds
x_a[s + g + n] times the conjugate tap to its accumulator. A pass over the 256 taps takes 256
cycles, and the three hypotheses are three passes, so a group of G lags takes 768 cycles and one
lag takes 1,536 / L cycles. The requirements accept 12 to 16 lanes, which gives 128 to 96
cycles a lag.

* The sample line shifts by one sample a cycle and takes eight new samples every eight cycles.
  A fetch always starts at an even sample, so each of the four ring macros is read once, at its
  own address. Lane g takes line position g + (s mod 2), so a group may start on any lag.
* During the last 16 cycles of a pass a 16-sample next line is loaded with the first samples of
  the next pass or group. It replaces the line at the snapshot, so passes run back to back. A
  macro is read 33 times in a 256-cycle pass, which leaves 223 cycles for capture writes.
* At the end of each pass the accumulators are copied into the post processor's snapshot and
  restarted in the same cycle. Multiplier outputs are registered, and each accumulator closes in
  one cycle.
* The post processor works on at least two lags a cycle, so from the last product of a group to
  the registered retrigger decision takes at most 12 cycles. An assertion in the RTL and the
  search engine's unit test hold this.

A search waits until its samples are in the ring. At 7.68 Msps a sample comes every 146.5 cycles
and a lag takes 96, so a window is searched faster than it is captured, and the search start
waits for sample l + 279 of the window's last lag l.

Ring capacity
~~~~~~~~~~~~~

The widest window is 767 lags after its first lag, and the four SSB symbols take 3 x 274 + 256 =
1,078 samples from the peak. With the first lag at sample 0 at most 1,846 samples are needed, and
the ring holds 2,048. Capture writes each address at most once in a wake-up, so a retrigger at the
peak input rate can never overwrite samples that the search or the FFT still needs. The last
lag that the block searches is 970, the last whose symbols fit.

Partial FFT and link quality
----------------------------

The four banks hold 256 words of 64 bits, which is exactly one symbol of both antennas. The FFT
therefore loads, transforms and hands over one symbol at a time. The load takes one complex value
a cycle (512 cycles a symbol), derotated by the winning hypothesis through the tap path's
rotator. The 256-point radix-4 transform runs in place in four stages. A butterfly reads one word
from each bank and writes one word to each bank, because the bank is the digit sum of the index
modulo 4. A stage starts only after the previous stage's last write. Link quality then reads the
reference bins of the symbol and adds them to its running signal and noise sums before the next
load begins, so ``cg_fft`` stays open while link quality reads the banks.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - access
   * - ring buffer
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - 1RW, two samples of both antennas a word
   * - PSS taps
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - 1RW, one tap a word
   * - FFT banks
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - 1R1W, one point of both antennas a word

The kit's views of these macros are typical only, so sign-off derates them by 10%. Every read is
registered in a flop beside the macro before any logic, because the 218 ps clock-to-output of the
ring macros leaves too little of the period for logic behind it. The kit's model of
``fakeregfile_64x64`` has the wrong ports, so the project keeps its own model with the LEF's pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - setup uncertainty
   * - ``core_clk``
     - 888.9 ps
     - SW corner, south edge
     - 25 ps
   * - ``smp_clk``
     - 16,276 ps
     - east edge
     - 490 ps
   * - ``fab_clk``
     - 2,500 ps
     - north edge
     - 75 ps
   * - ``scan_clk``
     - 10,000 ps
     - on the ``core_clk`` pin, shift mode only
     - 25 ps

Hold uncertainty is 10 ps everywhere. The three functional clocks are asynchronous, and every
crossing goes through a synchronizer or an async FIFO with Gray pointers.

Regional gates
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate
     - region
     - open while
   * - ``cg_corr``
     - sample fetch, lanes, post processor
     - a search runs
   * - ``cg_ring``
     - ring macros and their registers
     - capture, search or FFT load
   * - ``cg_tap``
     - tap store, rotator and their registers
     - a search or an FFT load runs, or taps are written
   * - ``cg_fft``
     - FFT banks and butterfly
     - the FFT runs or link quality reads the banks
   * - ``cg_lq``
     - link quality
     - estimation runs
   * - ``cg_cfg``
     - configuration registers and BLER table
     - a configuration packet is applied
   * - ``cg_cap``
     - capture core side
     - the RF-on request is high or the write buffer is busy

Each gate is an ``ICGx*`` cell with SE tied to ``scan_en``, so shift mode forces every gate on.
The decoder, the window controller's state, the FIFO pointers and the synchronizers stay on the
free clock, about 5% of the core flops, so at least 85% of them sit behind a gate.

Each enable is made one cycle early and registered by a flop placed beside its gate, with nothing
between that flop and ENA but the inverter that turns the flop's QN into Q. The enable flops are ordinary leaves of the free tree. Every enable is
forced on while the synchronized core reset is asserted, and the reset is held two cycles after
the gates open, so every gated flop takes its synchronous reset.

Clock tree budget
~~~~~~~~~~~~~~~~~

The requirements allow 350 ps of insertion at SS to every flop and SRAM clock pin, and 80 ps of
skew. The trunk runs from the SW pin east along the lanes, then north-east to the ring, FFT,
packet and capture gates, as large LVT buffers on M6 and M7 at double width and spacing.

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ps)
   * - pin to root buffer
     - 30
   * - trunk to the farthest gate (about 300 um)
     - 140
   * - gate
     - 40
   * - three levels of regional tree
     - 110
   * - total at the leaves
     - 320

The near gates are padded above the gate, so every gate's CLK arrives at about 170 ps and every
regional tree is built to one insertion. The flat 5% OCV derate falls only on segments that
launch and capture do not share. Paths inside one region lose about 10 ps to it and paths between
regions about 30 ps, so wide buses between regions (ring to fetch, tap store to lanes, ring to
FFT) are registered at both ends.

Enable timing
~~~~~~~~~~~~~

An enable flop is a leaf at about 320 ps, while its gate's CLK arrives at about 170 ps. The ENA
path therefore has

    888.9 - 150 (gate early) - 90 (clock to output) - 50 (gate setup) - 25 (uncertainty)
    - 15 (OCV) = about 560 ps

for one wire, which is why the flop is placed beside its gate.

OCV at the trunk's branches
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off applies the flat derate to every cell and wire. Late delays are multiplied by 1.05 and
early ones by 0.95, so a setup check takes the launch clock late and the capture clock early, and a
hold check the reverse (What is derating, and why does PrimeTime multiply delays by a margin?,
PDVerse STA Mentor Guide, section Technical Explanation). Up to the last pin that both clock paths
pass, launch and capture use the same cells and wires, and the gap that the derate opens there is
not real. Sign-off removes it, and the line "clock reconvergence pessimism" (CRPR) in each report
equals the late minus the early arrival at that pin. The derate that remains falls on the segments
below that pin, which launch and capture do not share.

The trunk of the routed database of run 011 goes from the pin through ``clk_trunk_0`` at the SW
corner and ``clk_trunk_1`` at (65, 45) um to three hub buffers at the die center
(127, 85 to 87 um):

* ``clk_trunk_2`` feeds ``cg_corr``, ``cg_ring`` and ``cg_cap``,
* ``clk_trunk_3`` feeds ``cg_lq``, ``cg_fft``, ``cg_cfg`` and the free branches beside ``cg_lq``
  and ``cg_cfg``,
* ``clk_trunk_4`` feeds ``cg_tap`` and the free branch beside ``cg_tap``.

Every gate and free branch except ``cg_corr`` then has its own chain of one to six ``BUFx2`` pad
buffers, which brings its arrival up to the others, and every regional tree starts on a
``BUFx24``. A path between two regions therefore shares the trunk only to ``clk_trunk_1/Y``, or to
the hub buffer's output when both gates hang on one hub buffer, and its pad chains, gates and
regional trees are unshared. A path inside one region shares the regional tree down to the lowest
buffer that its two flops have in common. That is the leaf's parent only when both flops hang on
one leaf buffer.

The table gives, for each mode, corner and check, the worst path in sign-off's reports of run 011
(commit 8db7877, ``build/signoff/full/timing``) that has a clock path on both sides. ``python3
scripts/ocv_table.py --rst`` prints it again from a later sign-off run. Shared is the launch
clock's arrival at the last common pin. The derate cost is an estimate. The reports print derated
delays, so the script backs out the nominal delay of each unshared segment (delay / 1.05 or / 0.95)
and takes the difference, which leaves out the change of slew.

.. csv-table::
   :header: "mode", "corner", "check", "startpoint", "endpoint", "last common pin", "shared ps", "launch unshared ps", "capture unshared ps", "derate cost ps", "CRPR credit ps", "late - early at common pin ps", "slack ps"

   "func", "SS", "setup", "``u_search_engine.fetch.line[298]_reg``", "``u_search_engine.lanes[5].correlator.product_qi[15]_reg``", "``clkbuf_0_clk_corr/Y``", "199.4", "96.3", "75.6", "8.6", "29.7", "29.7", "14.6"
   "func", "SS", "hold", "``u_search_engine.post.partial_sum[33]_reg``", "``u_search_engine.post.snapshot[1]_reg``", "``clkbuf_0_clk_corr/Y``", "169.7", "84.5", "94.6", "9.0", "29.7", "29.7", "36.4"
   "func", "FF", "setup", "``u_sample_fifo.read_pointer[0]_reg``", "``u_capture.pair_first[5]_reg``", "``clk_trunk_1/Y``", "49.6", "145.7", "126.7", "13.6", "6.6", "6.5", "360.8"
   "func", "FF", "hold", "``u_search_engine.lanes[9].correlator.low_i[8]_reg``", "``u_search_engine.lanes[8].correlator.product_ii[10]_reg``", "``clkbuf_0_clk_corr/Y``", "114.5", "52.5", "73.9", "6.3", "18.6", "18.6", "8.4"
   "shift", "SS", "setup", "``u_clock_control.core_reset_fab_reset_sync.reset_reg``", "``u_packet_rx.fab_in_ready_reg``", "``clkbuf_1_1__f_fab_clk/Y``", "132.9", "36.5", "29.2", "3.3", "15.9", "15.9", "2260.9"
   "shift", "SS", "hold", "``u_search_engine.post.partial_sum[33]_reg``", "``u_search_engine.post.snapshot[1]_reg``", "``clkbuf_0_clk_corr/Y``", "169.7", "84.5", "94.6", "9.0", "29.7", "29.7", "36.4"
   "shift", "FF", "setup", "``u_clock_control.core_reset_fab_reset_sync.reset_reg``", "``u_packet_rx.fab_in_ready_reg``", "``clkbuf_1_1__f_fab_clk/Y``", "69.6", "25.3", "20.0", "2.3", "8.3", "8.2", "2340.8"
   "shift", "FF", "hold", "``u_search_engine.lanes[9].correlator.low_i[8]_reg``", "``u_search_engine.lanes[8].correlator.product_ii[10]_reg``", "``clkbuf_0_clk_corr/Y``", "114.5", "52.5", "73.9", "6.3", "18.6", "18.6", "8.4"

* Inside one region the worst setup path at SS (in ``cg_corr``) shares 199.4 ps down to the
  region's root buffer, and the derate on its last 76 to 96 ps costs 8.6 ps. CRPR gives back
  29.7 ps for the shared part.
* Between regions the worst path with a clock path on both sides is the FF setup row, from the
  sample FIFO to the capture unit. It shares the trunk only to ``clk_trunk_1/Y`` at 49.6 ps, and
  127 to 146 ps of each clock path is unshared. The derate costs 13.6 ps there, and CRPR gives back
  only 6.6 ps. The clock tree budget above expects about 10 ps inside one region and 30 ps between
  regions, and the paths in the table lose no more than that.
* The pad chains sit below the branch, so each pad buffer that evens out the gates' arrivals adds
  5% of its delay to every path that leaves its region.
* Both worst hold paths are scan hops (SI pins) inside ``cg_corr``, between two second-level
  branches of its tree, so they share the clock down to ``clkbuf_0_clk_corr/Y`` only. At SS the hop
  runs from ``post.partial_sum[33]`` to ``post.snapshot[1]``, at FF from a register of lane 9 to
  one of lane 8. At FF the derate takes 6.3 ps from a hop that has 8.4 ps left. Since the chains
  follow the clock regions, the five worst ``core_clk`` hold paths at FF all stay inside one
  region. Hops between regions remain, and at SS two of them, from the free branch beside
  ``cg_lq`` to those beside ``cg_tap`` and ``cg_cfg``, come within 0.5 ps of the worst (36.5 and
  36.9 ps). The hops are timed in both modes on the same tree, so the shift hold rows repeat the
  functional ones.
* The shift setup reports give the five worst paths of each group and hold no path of the
  ``core_clk`` pin with a clock path on both sides. The ``scan_clk`` group lists only scan port
  paths, and the worst path of all (``core_rst_n`` to ``u_clock_control.core_reset_fab_sync``,
  260.1 ps at SS) is a bound that ignores clock latency. The shift setup rows are therefore the
  worst ``fab_clk`` recovery path, with more than 2.2 ns of slack.

The flat derate ignores distance and depth. A distance-based derate looks its factor up from the
diagonal of the box around the path (How does distance-based POCV derating differ from
single-parameter POCV, and can the two combine?, PDVerse STA Mentor Guide, section Technical
Explanation), so it would charge the paths between regions, whose unshared clock runs from the die
center to gates up to 85 um away, more than the paths inside one region. A statistical derate adds
the stage sigmas in quadrature (Statistical Variation, DenseChip Static Timing Analysis course,
section Combining sigmas), so a six-buffer pad chain would carry less than six times the margin of
one buffer. Sign-off uses the flat 5% alone.

Resets and crossings
--------------------

Each domain has its own active-low reset, asserted asynchronously and released through a
two-flop synchronizer in its domain. All other flops use synchronous reset, because ASAP7 has no
scan flop with an asynchronous reset. The reset synchronizers are not scanned.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - samples, smp to core
     - async FIFO, Gray pointers through two-flop synchronizers
   * - RF-on request, core to smp
     - level through a two-flop synchronizer, then the output register
   * - RF-on acknowledge, smp to core
     - level through a two-flop synchronizer
   * - packets in, fab to core
     - async FIFO
   * - reports out, core to fab
     - async FIFO, published a whole report at a time
   * - report FIFO drained, fab to core
     - level through a two-flop synchronizer
   * - each reset into the other domains
     - two-flop synchronizer
   * - core reset decision (``rst``), core to fab
     - level held at least 8 ``core_clk`` cycles, through a two-flop synchronizer
   * - port close and release (``core_open``), core to fab and smp
     - asynchronous set of each side's core reset synchronizer, then a two-flop synchronizer
   * - sample FIFO write pointer reset, smp to core
     - level held at least two ``smp_clk`` periods, through a two-flop synchronizer

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one period of the faster
clock and has ``set_false_path -hold``.

A reset copy that asserts asynchronously is used only where the logic behind it is being reset
too (FIFO pointers that are cleared together). Logic that keeps running, such as the window
controller when the sample domain is reset, sees the other domain's reset only through a plain
two-flop synchronizer, so it never samples a changing reset. Both ports close before the core
logic enters reset, and the fab side tracks packet boundaries through a core reset, so a packet
cut by the reset is dropped whole.

The core alone decides whether a ``core_rst_n`` pulse is a reset. It takes the pulse as a reset
after 15 cycles of the pin low, but enters reset only when each side's close acknowledge, a flop
set at the edge that clears the port, has come back through a two-flop synchronizer. The sample
side needs up to four ``smp_clk`` edges for that, so ``rst`` can follow the pin by up to 80
cycles. It then holds ``rst`` for at least 8 cycles, long enough to empty the input FIFO and to
be seen by the fab side's synchronizer. The fab side drops a cut packet and
flushes waiting reports only on its synchronized copy of ``rst``. Both ports close on the core
flop ``core_open``, which ``core_rst_n`` clears at once and which rises only after the core has
let the pulse pass or left its reset, so a pulse shorter than the delay closes the ports and
resets nothing. ``scan_en`` holds ``core_open`` high in shift, because ``rst`` carries chain data
there.

Each side holds the fall of ``core_open`` in a reset synchronizer, which keeps even the shortest
pulse until two edges after its end, and passes that through a two-flop synchronizer. Only the
second synchronizer's output closes the port, so ``fab_in_ready``, ``smp_rf_on`` and the pushes
that they gate change at edges of their own clocks, and a FIFO's binary pointer, Gray pointer and
memory always take the same push. A core reset does not clear the packet and sample FIFOs'
pointers, so an asynchronous close could leave them apart for good. The cost is two cycles of
each port's clock when it closes and again when it reopens, and the later entry into reset.

The sample side returns ``request_seen | smp_rf_on`` to the core from a flop, and the capture
leaves its stopped state only when that echo is low and the sample FIFO is empty. The echo falls
at least one ``smp_clk`` edge after the last push, so the last sample's pointer has crossed by
then, and it stays high while a close that ends can still raise ``smp_rf_on`` once more from a
request that has already fallen.

The sample FIFO's read side enters reset four cycles after the core sees ``smp_rst_n``, so the
samples pushed just before the reset are still read and counted as dropped. It leaves that reset
only once it has seen the end of the write side's pointer reset, whatever the reset's length and
phase, so it never compares its cleared pointer with an old write pointer.

Floorplan
---------

The core is a 1.5:1 rectangle, wider than tall, at 54% starting utilization (synthesized cells
and macros over the core area). The macros take 4 x 1,404.5 + 351.1 + 4 x 234.1 = 6,905 um2. The plan
counted about 6,500 um2 of synthesized cells, which gives about 24,800 um2, or 193 x 129 um.

The RTL was frozen at commit 3e5bca4 for releases 1.0 to 1.2, and the outline comes from that
netlist. At 12 lanes it has 10,998 um2 of cells after scan insertion (82,277 cells), so the core is (10,998 + 6,905) / 0.54 = 33,150 um2, and
sqrt(33,150 / 1.5) = 148.7 um tall by 223.0 um wide. Rounding the width up to the 0.432 um site
and the height up to the 2.16 um row pair gives a core of 223.344 x 149.04 um at 53.8%, and a ring
of 2.16 um brings the die to 227.66 x 153.36 um (34,915 um2). Since the freeze the floorplan stage
takes these as fixed figures rather than deriving them from each netlist, so buffers and tie cells
added by later stages cannot move the outline. Sign-off holds the die area between 34,880 and
34,950 um2 and the core aspect between 1.49 and 1.51, and ``make check-floorplan`` checks the ratio
and the utilization.

Release 1.3's RTL is frozen at commit 9a42a6c. It carries release 1.2's fix for short
``core_rst_n`` pulses in the RTL itself, since the five ``reset_pulse_*`` runs fail on 3e5bca4 (run
015). Its synthesis has 81,955 cells, 322 fewer than 3e5bca4's, and the outline stays as derived
above.

Release 1.5's RTL is frozen at commit ec47b0b. It carries release 1.4's per-report rejected
count, made as a metal ECO there, and the mends of wake-up aborts and reset crossings (design
review rows A1 to A7). Its synthesis has 82,396 cells and 9,978 flops, and the outline stays as
derived above.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - reason
   * - lanes, post processor, window controller
     - west half, south of the top band
     - most flops, nearest the clock pin
   * - ring macros
     - center, flush with the south edge, pins facing the lanes
     - 512-bit fetch into the lanes
   * - tap store
     - between the lanes and the ring, pins facing the lanes
     - tap broadcast
   * - FFT banks and butterfly
     - north band, center
     - loads from the ring, feeds link quality
   * - link quality
     - north band, west of the FFT
     - small, reads the FFT banks
   * - packet port
     - north band, east
     - short port paths to the fabric pins
   * - capture
     - east edge
     - short port paths to the DFE

Pins: ``core_clk`` on the south edge within 5 um of the SW corner; ``smp_*`` on the east edge,
where the DFE abuts; ``fab_*``, ``core_rst_n`` and ``scan_*`` on the north edge. The west and
south edges carry no other pin. The pins follow a fixed map (the integration notes, section Pins),
set at the floorplan and never moved by a later stage, because the DFE and the fabric's repeaters
are drawn against it. Each bus is contiguous and in index order at a 0.096 um pitch. The sample
bus stands level with the top of the ring, next to the capture logic, and the fabric links stand
west of the FFT banks, whose north edge carries no pin. Set at the floorplan, the pins cost the
fabric inputs 19 ps of setup slack at global placement against pins placed after a first
placement, out of 390 ps left (release 1.1, run 013). Macro pins are all on one edge on M4. Channels beside them leave
room for pin escape and about five hold buffers an input. Signals route on M1 to M7, and routing
may cross the macros on M5 to M7.

Scan
----

Ten chains are stitched after global placement: eight on ``core_clk`` of about 1,100 flops each,
one on ``smp_clk`` and one on ``fab_clk``. A hop from one clock region to another sees the whole
skew between the two regions as hold time, so the flops are ordered region by region, regions
west to east, and the list is cut into eight equal chains. Inside a region the order runs down
and up vertical strips about 14 um wide, four rows at a time in alternate directions, because one
serpentine across a whole region lengthened the scan wires and cost 17 ps of setup after the
clock tree. A chain then crosses a region boundary only where a region ends: run 011's chains
cross 0 to 2 times, six times in all.

``scan_en`` drives 9,971 pins (every SE pin of the scan flops and of the regional gates). Run 008
left its buffering to timing repair, which kept one branch of 577 SE pins spread across the die,
and the router stopped three times on a pin of that net in the ECO stage. The global placement
stage now builds the net as a tree by location: the loads are cut into groups of at most 32 along the longer
side of their box, each group gets a ``BUFx4`` at its centroid, and the 312 leaf buffers are
grouped the same way, at most 16 to a ``BUFx8``, which gives 20 and then 2 buffers under the port
buffer. The net is held constant in both sign-off modes, so only slew and capacitance limits apply
to it.

Spare cells
-----------

A fix found after the base build should go into the layout by a change of the metal layers
alone, so the base carries spare cells. They are placed in groups over the whole standard-cell
area, closer together where the control logic is, because that is where late fixes land. Spares
are counted apart from the design: they are not part of its cell estimate or its size, and
reports give them on a line of their own.

Mix
~~~

One group covers one small fix of the kinds that this block is likely to need. The mix follows
from the gates that each of them takes:

.. list-table::
   :header-rows: 1

   * - fix
     - gates
   * - a counter's clear
     - NAND2 or NOR2 into the next count, or AO21 with an inverter
   * - one more term in an enable
     - AND2 or OR2, or AO21 or OA21 where the term meets a clear
   * - an inverted polarity
     - INV
   * - one more flop of delay
     - DFF behind a NAND2 of the data and ``rst_n``, which gives the design's synchronous reset
       and the true polarity at QN (ASAP7's flops give QN only)
   * - a mux on a configuration bit
     - AO22 with an INV on the select, on the register's output side
   * - a small compare (2 or 3 bits)
     - XNOR2 or XOR2 for each bit, then NAND2 and NOR2 or AND2 to reduce
   * - a new wire longer than about 20 um at SS
     - BUF

A group holds the cells below, all LVT, the flavour of the design's flops, so that a spare on a
tight path is no slower than the gate that it joins:

.. list-table::
   :header-rows: 1

   * - cell
     - count
   * - ``DFFHQNx1``
     - 2
   * - ``INVx1``
     - 3
   * - ``BUFx2``
     - 1
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - ``AND2x2``, ``OR2x2``, ``AO21x1``, ``OA21x2``, ``AO22x1``
     - 1 each
   * - ``XNOR2x1``
     - 2
   * - ``XOR2x1``
     - 1
   * - ``TIELOx1`` (ties)
     - 5

That is 18 gates and flops with 36 inputs, and with the ties 23 cells, 8.8 um of row and 2.4 um2 a
group. Two flops allow a two-bit retiming or a flop with an inverted copy. Three inverters cover a
QN to Q turn, a mux select and one polarity fix in the same group. A flop with reset takes one of
the two NAND2 gates, so a group serves one retimed bit and a counter's clear at once, and a second
retimed bit with reset takes its NAND2 from the next group.

Groups and their places
~~~~~~~~~~~~~~~~~~~~~~~

The core is cut into 6 x 4 tiles of 37.2 x 37.3 um, and each tile gets a group at its center.
Each quarter tile (18.6 x 18.6 um) that holds at least 40 named cells of the control logic at
global placement gets a group of its own at its center, and a tile whose four quarters all have
one needs no center group. Synthesis gives gates numbers and keeps the RTL's names on registers,
so the named cells are in practice registers. The control logic is the packet port and report
path (``u_packet_*``, ``u_report_*``), the configuration registers, the clock control, the search
sequencer, the window controller and link quality. In release 1.1's global placement these lie in the north
half, and the rule gives about 44 groups, of which about 20 stand on quarters: a pitch of about
18.6 um over the control logic and 37.2 um over the lanes, the ring and the FFT datapath.

A group's target is moved to the nearest free sites where a macro, its halo or a channel's
edge covers it, so every standard-cell site must lie within 40 um (Manhattan) of the center of
some full group, of either kind, and every site of a quarter with its own group within 20 um.
Release 1.1's placement gives at most 38.5 um. Over the tile centers alone it would be 55.6 um.

Using a spare
~~~~~~~~~~~~~

A fix that reaches a spare 40 um away and comes back adds two legs of new wire. On M2 a leg is
about 1.85 kOhm and 7 fF, which costs the driving x1 gate about 40 ps at SS (5.6 ps/fF) and the
wire about 8 ps, and the spare gate itself takes about 50 ps into 8 fF. A fix inside one quarter
therefore costs a path about 60 ps at SS, and one at 40 um about 100 ps. A ``BUFx2`` pays only on
a leg over about 80 um, where it joins two groups. In release 1.1 at SS, 885 of the 3,323
registers of the control logic have less than 100 ps of setup slack at their D pins, among them
703 of the 743 configuration registers (worst 7.1 ps), while their outputs have over 400 ps. A
fix on a configuration bit therefore goes on the register's output side.

A spare flop is clocked from the nearest leaf buffer of the region of its loads, so that it shares
their clock down to the leaf, and its hold is checked at FF before the change is taken. Outside
these rules every fix is timed as a whole before it is taken.

Building them
~~~~~~~~~~~~~

The spare stage (``flow/spares.tcl``) runs after global placement and scan stitching and before
timing repair. It finds the tile and quarter centers and the control logic by query, places each
cell of a group on the nearest free sites around its target and fixes it there (FIRM), so that
legalization, the clock tree and the ECO stage place the design around the spares and never move
them. Every name starts with ``spare_``: ``spare_<group>_<cell>_<index>``, and the tie nets are
``spare_<group>_tie_<index>_net``. Inputs are tied low through the group's own ``TIELOx1`` cells
at most 8 loads each, and outputs stay open. Gates, ties and tie nets are ``dont_touch``, so
repair neither sizes nor buffers them. The flops are not, because the tree builder stops on a
``dont_touch`` register. Their clock pins are tied low, so no clock net reaches them and the tree
never takes them. No spare is in a scan chain, since the chains are stitched before the stage.

The floorplan check holds the spares to this section: the groups and their mix, the distance
rule, every input on a spare tie within the fanout of 8, every output open, placement fixed,
none in a chain and none on a clock net. The distance rules hold for the groups as the spare
stage placed them. A spare with a pin on a net of the design is in use: the check leaves its
pins to the change that used it, and its group is no longer full. Once spares are in use,
every site must still lie within 40 um of an unused spare of each kind of the mix, with
``AO21x1`` and ``OA21x2`` counting as ``AND2x2`` (their third input stays on its tie). The check
lists the spares in use by group, the full groups left, each control quarter whose own group is
no longer full with the distance from its farthest site to a full group, and each control
quarter whose nearest spare of some kind lies beyond 20 um.

Power
-----

Signals use M1 to M7, and M8 and M9 carry power only: M1 and M2 rails, M5 and M6 straps, M7
straps tied to an M8 and M9 mesh, and block pins on M9. Macro power pins are M4 straps, reached
by M5 straps over each macro. Feed points stand where the modem's bumps sit, 50 um apart for each
rail, spread over the pad's width on the M9 straps.

The limit is 3% of 0.63 V, 18.9 mV, on each rail. This is the block's own share: the modem's grid
above it has a budget of its own, and the two drops add. The requirements take 4.0 mW for each
ring macro, 1.5 mW for the tap store and 1.2 mW for each FFT bank at full rate. The fakeram Liberty
already gives 3.16 mW for a macro clocked every cycle, so sign-off adds 0.85 mW to each ring macro.
The tap store and the FFT banks exceed their estimates from Liberty alone and get nothing added.

Two windows load the grid differently:

* during a search the ring, tap store and lanes are clocked, about 4 x 4.0 + 3.16 = 19 mW of
  macro power, mostly in the south half,
* during an FFT load and transform the ring, tap store and FFT banks are clocked, about 19 +
  4 x 6.2 = 44 mW of macro power, of which about 25 mW is in the north band.

The straps are sized from the worse of the two. These powers are estimates, because the macros
have only typical views.

Verification
------------

The Python model computes every report field from the samples and the configuration, and writes
the testbench's vectors. The self-checking testbench is written from the interface note, and its
runs cover a clean wake-up, an odd window start, a small window, a retrigger, a miss, a side
hypothesis winning, configuration during a wake-up, two back-to-back wake-ups with backpressure,
each reset alone in mid-traffic with an access right after it ends, and the sustained workload
at 7.68 Msps, which prints the lane count and the cycles a lag.
