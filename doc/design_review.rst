Design review
=============

The plan was reviewed against the requirements before design work began, and again later for
resets, crossings and power, and for the spare cells before release 1.3 was built (rows S1 to
S7, three late fixes worked through the plan on release 1.1's routed database), and for the
per-report rejected-packet count before its RTL was written (rows E1 to E11, on the proposed RTL
change, the interface note and the spares that the change takes from release 1.3's database), and
twice for release 1.5's mends of wake-up aborts and reset crossings, on their RTL before its
layout (rows A1 to A7). Each row gives the failing case that was shown, its severity, the
fix taken into the plan, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four 64 x 64 banks hold exactly one symbol of both antennas, so symbol k+1 overwrites
       symbol k and link quality sees only the last one.
     - high
     - One symbol at a time: load, transform, reduce to running sums, then the next load.
       ``cg_fft`` stays open while link quality reads.
     - bench run ``clean`` (report compared with the model field by field); symbol engine unit
       test (per-symbol sums)
   * - R2
     - At L = 16, the cycle after tap 255 needs samples that one eight-sample refill cannot
       supply, so each pass loses a cycle and a lag takes 96.375 cycles.
     - high
     - A 16-sample next line per antenna, loaded in the last 16 cycles of a pass and swapped in at
       the snapshot.
     - bench run ``workload`` (``lag_cycles``) and the throughput goal
   * - R3
     - A window starting at sample 321 needs words 40 and 41 of macro 0 in one cycle.
     - medium
     - Fetch from the even sample at or below the start; lane g takes position g + (s mod 2).
     - bench run ``odd_start``; RTL assertion that no macro is read twice in a cycle
   * - R4
     - After power-up or a core reset, regions whose gate was closed never see an edge and keep
       random state.
     - high
     - Every enable is forced on while the core reset is asserted, and the reset is held two cycles
       after the gates open.
     - bench run ``reset_core``; gate-level runs from three random starts and from all ones on
       the synthesized and final netlists (sign-off ``gatesim``, runs/007 and runs/008); the
       four-state simulation after each reset (``make xsim``)
   * - R5
     - Enable flops at the trunk taps arrive 150 to 260 ps before the leaves and break the skew
       limit.
     - high
     - Enable flops are balanced leaves beside their gates; near gates are padded above the gate.
     - clock report with the enable flops among the leaves (``make check-final``) and sign-off
       gating and clock checks in both modes (runs/008)
   * - R6
     - A reset of one domain leaves the other domains' ports open: table words are lost, a report
       stops half sent, a capture gap gives a wrong SINR.
     - high
     - Synchronized copies of each reset close the ports in every domain; reports are published
       whole; a sample reset ends the wake-up with an aborted report.
     - bench runs ``reset_core``, ``reset_smp``, ``reset_fab``
   * - R7
     - Samples left in the capture FIFO after a wake-up start the next one eight samples late.
     - medium
     - The sample side pushes only while its copy of the request is high; the core side discards
       FIFO output when no capture runs.
     - bench run ``back_to_back`` (DFE streaming between wake-ups)
   * - R8
     - At 61.44 Msps the ring wraps during a retrigger and overwrites samples still needed.
     - high
     - Each address is written at most once a wake-up; capture stops after address 2,047.
     - bench runs ``retrigger`` and ``miss`` at the peak input rate
   * - R9
     - With D = 4 the peak always falls in an edge group, so every small window retriggers.
     - medium
     - Compare the peak's own lag with the window's first and last lag; lags beyond the window take
       no part.
     - bench runs ``small_window`` and ``retrigger`` (peak on the last lag)
   * - R10
     - A side hypothesis wins but the FFT sees underotated samples and loses about 1.9 dB near Qout.
     - medium
     - The FFT load derotates by the winning hypothesis through the tap path's rotator.
     - bench run ``side_hyp``
   * - R11
     - Sign-off adds the macro power on top of the Liberty's, counting 7.16 mW for each ring macro.
     - medium
     - 0.85 mW is added to each ring macro only, so a macro clocked every cycle counts 4.0 mW.
     - sign-off ``power`` and ``ir`` with the search window stated in the configuration
       (runs/008)
   * - S1
     - A core reset in mid-packet returns the decoder to its header state while the L1 controller
       goes on with the rest of the packet, so payload words are decoded as headers.
     - high
     - The fab side tracks packet length through a core reset and drops the rest of a cut packet
       before the FIFO; a fab reset clears the core decoder's partial packet.
     - bench run ``reset_core`` (reset during a taps packet, next packet decoded normally)
   * - S2
     - A reset copy that asserts asynchronously changes inside the setup window of running state
       flops, and ``fab_in_ready`` stays high for up to one fab cycle after the core is reset.
     - high
     - Running logic sees other domains' resets only through plain two-flop synchronizers, and the
       input port closes before the core logic enters reset.
     - sign-off ``crossings`` on the scan netlist; bench check that ``fab_in_ready`` is low at
       every ``fab_clk`` edge while a core or fab reset is asserted
   * - S3
     - After a core reset the core writes a new report from FIFO address 0 over the report that the
       fab side is still sending.
     - high
     - Report FIFO pointers are cleared only by a fab reset; after a core reset the core waits for
       a synchronized drained level before it writes again.
     - bench run ``reset_core`` (reset while a report is held by ``fab_out_ready``)
   * - S4
     - The IR run covers only a search, when the FFT banks are not clocked and the north band is
       barely loaded.
     - medium
     - Static IR is also run on a window covering an FFT load and transform, and the straps are
       sized from the worse window.
     - second sign-off ``power`` and ``ir`` pass on the symbol window, which gives the larger
       drop (``-D window=symbols``, runs/008)
   * - C1
     - ``scan_en`` has no fanout bound. Timing repair left one branch of 577 SE pins across the
       die, and the ECO stage's router stopped three times (DRT-1231) on a pin of that net.
     - medium
     - The placement stage builds ``scan_en`` as a tree by location, 32 SE pins to a leaf buffer
       and 16 buffers above (plan, section Scan). The ECO stage names no net; a pin that the
       router reports without access point has its net routed again in a second attempt.
     - run 011 (place log, ECO log) and sign-off ``electrical`` and ``routing``
   * - C2
     - Synthesis leaves one tie-high cell for 272 pins across the die, with a 6.4 ns edge.
     - medium
     - Every load gets its own tie cell beside it in the placement stage.
     - run 011 and sign-off ``electrical``
   * - C3
     - The tree builder's cluster diameter is not a hard bound, and one leaf net of ``cg_lq``
       came out 95 um long with a 70 ps edge at its far end at TT.
     - medium
     - The clock tree stage cuts any leaf net wider than 50 um into runs, each on its own buffer.
     - run 011 (clock tree log) and sign-off ``clocks`` and ``electrical``
   * - C4
     - Hold at FF passed by 1.8 ps, set by a hold margin chosen by guess, where a block should
       keep 4 to 6 ps for flat timing at the modem top.
     - medium
     - The route stage's hold margin comes from the table of flow against sign-off slack.
     - run 010 (table), run 011 (sign-off ``slack``)
   * - C5
     - The worst hold paths are scan hops between two clock regions, whose whole skew counts as
       hold time; chains stitched by location crossed region boundaries many times.
     - medium
     - Chains follow the clock regions and cross a boundary only where a region ends.
     - run 011 (place log, sign-off ``slack`` in shift and func)
   * - C6
     - The outline was derived from each netlist, so cells added by later stages could move it.
     - low
     - The floorplan stage takes the outline frozen with the RTL as fixed figures.
     - sign-off ``goals`` (die area and core aspect) in run 011
   * - C7
     - A ``core_rst_n`` pulse shorter than the core's 15-cycle reset delay, given in mid-packet,
       drops the rest of the packet on the fab side while the core still waits for it, so the
       link jams and no wake-up starts; a report waiting in the FIFO is also lost.
     - medium
     - The core alone decides: the fab side drops and flushes only on a synchronized copy of
       ``rst``, both port clears release only after the core's decision (``core_open``), and
       ``rst`` lasts at least 8 cycles once entered. Release 1.2 made this change as a
       functional ECO, and the RTL carries it from release 1.3. Releases up to 1.1 allow a short
       pulse only while the block is idle.
     - bench run ``reset_core`` (8-cycle pulse before the first start); the pulse runs
       ``reset_pulse_packet``, ``reset_pulse_report``, ``reset_pulse_band``,
       ``reset_pulse_queue`` and ``reset_pulse_lengths``, each failing on the RTL of releases up
       to 1.1, in the sign-off configuration's second bench list and, through its variant
       ``runs=pulse``, in sign-off ``gatesim`` on the synthesized and final netlists
       (``make gatesim-pulse``); the four-state simulation's pulse phase
   * - C8
     - The route stage repairs on global-route parasitics, and once extracted one path missed
       setup by 0.5 ps and one buffer of 89 loads had a 324.6 ps edge against 320 ps.
     - high
     - The ECO stage mends setup, slew and hold on the extracted wires (one stage a path, a copy
       of a slow buffer, hold buffers under 8 ps), with the incremental global route started
       before any cell is added, so that the new nets get guides.
     - run 011 (tries 2 to 4) and sign-off ``slack``, ``electrical``, ``routing`` and ``lvs``
   * - C9
     - With the fix, the sample side's copy of the core reset still came from a two-flop
       synchronizer on the pin. A 13 ns pulse that falls just after an ``smp_clk`` edge and rises
       before the next is never sampled there, while the core sees 14 or 15 cycles and is reset.
     - medium
     - ``core_reset_smp`` is taken from the sample side's reset synchronizer, which is set at the
       fall of every pulse and released with ``rf_on_clear``. The plain synchronizer is removed.
     - pulse run ``reset_pulse_queue`` places a 14-cycle pulse between two ``smp_clk`` edges
       during capture. It passes with the old wiring too, because ``smp_rf_on`` is held low over
       the same time and blocks every push, so no run tells the two apart.
   * - C10
     - With the fix, the asynchronous sets of the two port reset synchronizers follow
       ``core_open``, whose input follows ``rst``. In scan shift ``rst`` carries chain data, so
       the port clears pulse and clear ``fab_in_ready`` and ``smp_rf_on``.
     - medium
     - ``scan_en`` holds ``core_open`` high in shift. The flop has an asynchronous clear, so the
       scan stage leaves it off the chains, as it does the synchronizer flops.
     - ``make core-open`` proves on the final netlist that the flop's D input is 1 whenever
       ``scan_en`` is 1, whatever the flops hold. Its self test ties each input of the cell
       that drives D, found from the netlist, and must see this proof fail alone on one of
       those copies. The scan shift simulation runs through every chain of the final netlist,
       and ``core_open_reg`` is on none. No simulation watches ``fab_in_ready`` or ``smp_rf_on``
       in shift
   * - C11
     - With the fix, the fab side learns of a core reset up to 9 ``fab_clk`` cycles after the
       assertion, instead of 2. A report whose header loads in that time is sent, and a wake-up
       ending within the reset delay may write its report, but the note still said that reports
       not begun are dropped and a running wake-up has no report.
     - medium
     - Text. The ``core_rst_n`` row of the interface note gives both windows. The core has
       committed every report that is sent, so the sides still agree.
     - none, a testbench cannot place a report edge within those windows
   * - C12
     - The proposed note said that the ports stay low until the core has decided. Two 1-cycle
       pulses 15 cycles apart reopen the port between them, a start can be taken, and the second
       pulse then joins the first into a reset that drops it.
     - medium
     - Text. The note says that the ports reopen once the core has decided on that pulse, and that
       a second pulse within 17 cycles can still make the pair a reset, which drops what was
       taken in between.
     - pulse run ``reset_pulse_band`` (two 5-cycle pulses in mid-packet whose falls are 14
       cycles apart). The pair outcome is given as either, so the run holds both sides to one
       outcome but not to a reset.
   * - S1
     - A fix that reaches a spare 40 um away costs about 100 ps at SS, not the 80 ps that the plan
       gave: the x1 driver loses 39 ps to 7.4 fF of new wire, a spare AND2x2 into 8 fF takes
       52.6 ps and a 40 um leg on M2 is 1.85 kOhm. A ``BUFx2`` on one leg makes it 113 ps.
     - medium
     - The plan gives about 60 ps inside a quarter and 100 ps at 40 um, and a ``BUFx2`` only on a
       leg over about 80 um.
     - the three worked fixes (estimates on release 1.1's routed database); ``make spare-cost``
       gives the slack near each group in the release run
   * - S2
     - A mux on a configuration bit placed in front of ``entries[41][0]``, from the AO22x1 and INV
       of the nearest group (13.7 um), leaves -39.4 ps at SS, about -55 ps with the new wire's
       load. 703 of the 743 configuration registers have under 100 ps of setup slack at D, while
       their outputs have over 400 ps.
     - medium
     - The plan puts a fix on a configuration bit on the register's output side, and gives the
       slack at the control registers' D pins. No setup reserve is built in, because it would
       cost every one of those 885 paths.
     - none before a fix is made; every fix is timed before it is taken (plan, section Spare
       cells)
   * - S3
     - The trial database has 88 unclocked register pins (the spare flops) and 704 gates with
       constant outputs, and the floorplan rule that every spare output is open fails as soon as
       a spare is used.
     - medium
     - Sign-off's ``constrained`` check takes tied clock pins (``--early`` on the trial spare
       database passed), and ``structure`` judges constant outputs at ports only (it passed on
       the trial database with 2 listed port bits). The floorplan check treats a spare with a pin
       on a design net as in use and no longer counts its group as full.
     - ``signoff --early`` in CI on the spare stage's database; the whole sign-off of the release
       run; ``make check-floorplan``, which fails when a used spare leaves a control quarter
       without a full group
   * - S4
     - A spare DFF with an INV has no synchronous reset, and the plan named no clock for a used
       spare flop. In a worked retiming the nearest leaf of the loads' region left 14.5 ps of hold
       at FF after 21 ps of net skew.
     - low
     - A NAND2 of the data and ``rst_n`` in front of the flop gives the reset and the true
       polarity. A used flop is clocked from the nearest leaf of its loads' region and its hold is
       checked at FF.
     - none before a fix is made
   * - S5
     - Control cells are counted by name, and the flat netlist names only registers, so the
       threshold of 40 means 40 registers (``u_window_controller`` shows 237 named cells against
       about 1,500 planned).
     - low
     - Text: the plan says named cells, in practice registers.
     - ``make check-floorplan`` counts the same names
   * - S6
     - "within 40 um of a full group" is open to reading as tile groups only, over which the
       worst site is 55.6 um away (38.1 um over all groups).
     - low
     - Text: any full group, of either kind.
     - ``make check-floorplan`` (distance over every full group)
   * - S7
     - The plan said nothing stands between an enable flop and ENA, but ASAP7's flops give QN only
       and every enable passes an INVx1. The ENA paths keep 376 ps or more at SS.
     - low
     - Text: the inverter that turns QN into Q is named.
     - the clock tree stage stops unless each ENA comes from a flop on ``core_clk`` through
       buffers and inverters only; sign-off's gating checks
   * - E1
     - The ``rejected[7:0]`` registers are clocked from ``clknet_leaf_6`` of ``clk_free_cg_cfg``.
       If a regional gate on that branch were closed in the cycle in which ``report_done`` is
       high, the clear would be lost (one bad packet, report 1 gives 1, then a wake-up with no bad
       packet, report 2 gives 1 instead of 0), and equivalence could not see it.
     - high
     - None needed. ``clk_free_cg_cfg`` is the free branch of the configuration region: its path
       in release 1.3's database runs from the trunk through buffers only (``clk_pad_24``,
       ``clk_free_cg_cfg``, ``clkbuf_0``, ``clkbuf_1_0``, ``clkbuf_leaf_6``), and ``done_reg`` is on
       ``clkbuf_leaf_4`` of the same branch, so both are clocked in every cycle.
     - the ECO's bench runs with a wake-up that has no bad packet after one that had, on the
       patched RTL and on the ECO netlist (gatesim)
   * - E2
     - The proposed note said that every rejected packet is counted by exactly one report, but a
       fabric or core reset empties the input FIFO, so a bad packet waiting there is never
       decoded and never counted.
     - medium
     - Text. The count is of packets decoded. The note says that packets emptied by a reset, and
       the rest of a packet cut by a core reset, are never counted, and has a row for them.
     - the ECO's bench runs with resets while bad packets wait
   * - E3
     - The new paths from ``done_reg`` through the AND2 (and for bits 2 to 6 the INV) to the
       count registers were not timed, and the plan's figures give about 100 ps at SS for bits
       2 to 6, not 90. The remaining loads of ``net9767`` and ``net9710`` get faster.
     - medium
     - The ECO database is timed as a whole from its own extraction before it is taken, and
       ``make eco-paths`` reports setup at SS and hold at FF from ``done_reg`` and ``rst_reg`` at
       every changed pin. A ``BUFx2`` of group 37 in the ``done_n`` leg is held in reserve for
       hold.
     - ``make eco-paths``; sign-off slack in both modes at SS and FF on the ECO database
   * - E4
     - The proposed rule would turn the floorplan check into a listing once any spare is in use,
       so a later change could leave a control quarter's nearest spare of a needed kind 37 um
       away and no check would fail.
     - medium
     - Plan and check. The group rules hold for the groups as the spare stage placed them. With
       spares in use, every site must lie within 40 um of an unused spare of each kind of the mix
       (``AO21x1`` and ``OA21x2`` count as ``AND2x2``), and the check lists each control quarter
       whose nearest spare of a kind lies beyond 20 um, and the spares in use by group.
     - ``make check-floorplan`` on the ECO database, and its self test
   * - E5
     - The proposed note split a report in flight at a fabric reset into a rewritten and a lost
       case by internal core cycles, which a testbench cannot tell apart at the ports.
     - medium
     - Text. A report not fully sent at ``fab_rst_n`` either arrives whole with its count or is
       lost with it, and in both cases the next report counts the bad packets decoded after the
       start packet of the wake-up whose report was in flight.
     - the ECO's bench run that asserts ``fab_rst_n`` across a report and checks the next report
       exactly
   * - E6
     - The core reset row counted a bad packet decoded in the first core cycle after the reset,
       which the ports cannot place, and the table had no row for a pulse that the core may or may
       not take as a reset.
     - low
     - Text. The row names the first ``fab_clk`` cycle with ``fab_in_ready`` high after the
       reset, and a new row keeps or clears the count together with the configuration.
     - the ECO's bench run with a core reset and a bad packet at the first ready cycle
   * - E7
     - The bit-by-bit argument holds only if each of the eight gates that take the reset drives
       its own bit alone and ``done_reg`` is itself cleared by ``rst``.
     - low
     - Checked in the ECO script, which stops unless each moved pin's gate reaches only its own
       count register. ``done_reg`` is cleared by ``rst`` in the RTL.
     - sign-off ``equiv`` of the ECO netlist against the patched RTL's synthesis; the four-state
       simulation of the patched RTL
   * - E8
     - A header taken in the cycle in which ``report_done`` is high would be lost without trace,
       because the clear has priority. The note says it cannot occur, and no port run shows it.
     - low
     - An assertion in the patched ``packet_decoder`` that ``header_take`` and ``report_done``
       are never high together, beside the RTL's other checks. A copy whose window controller is
       idle in the cycle of ``report_done`` stops ``rejects_saturate`` on it.
     - every bench run of the ECO's bench
   * - E9
     - Spare budget: group 37 holds one ``AND2x2`` and three ``INVx1``, and the change takes one
       of each. No register is needed, because ``done`` is already a registered pulse in the
       cycle after the commit.
     - low
     - None.
     - ``make check-floorplan`` on the ECO database; sign-off DRC, LVS and antennas
   * - E10
     - The extra load on ``done_reg``'s output (about 3.6 fF) adds about 20 ps at SS and only adds
       to its 16.3 ps of hold to a scan input.
     - low
     - None.
     - sign-off slew, capacitance and slack on the ECO database
   * - E11
     - The other rows of the note can be run from the ports: bad packets during a wake-up, the
       report of an aborted wake-up, 255 and more rejects, a burst across a start packet, a short
       pulse and committed reports dropped by a fabric reset. The same-cycle reject and the
       rewrite from the header cannot be made on purpose (E5, E8).
     - low
     - None.
     - the ECO's bench runs
   * - A1
     - With the ports closed through synchronizers, a ``core_rst_n`` pulse under 10 cycles that
       starts 50 to 88 ns before a capture stops let ``smp_rf_on`` rise for one more ``smp_clk``
       cycle after the capture had left its stopped state, from a request already fallen but
       still in the synchronizer. Captured plus dropped came out one short (555 for 556), or the
       next wake-up took that sample as its sample 0.
     - medium
     - The sample side returns ``request_seen | smp_rf_on`` from a flop, and the capture leaves
       its stopped state only when that echo is seen low and the FIFO is empty.
     - bench run ``pulse_near_stop``
   * - A2
     - A core reset of 14 to 22 cycles during a capture, then a start in the first cycle with
       ``fab_in_ready`` high. The input port reopened before the sample port had closed, so the
       new wake-up took the old wake-up's samples, at 7.68 Msps its marked sample 0.
     - high
     - The core enters reset only once the close acknowledges of both ports have been seen
       (A3), so the ports reopen after the sample port has closed.
     - bench runs ``reset_restart`` and ``reset_restart_slow``
   * - A3
     - Samples were taken at the port for up to three ``smp_clk`` edges while ``rst`` was high,
       against the rule that no port accepts a transfer while the logic behind it is in reset.
     - medium
     - Each side raises an acknowledge at the edge that clears its port, and ``rst`` waits for
       both, which moves the entry into reset up to 80 ``core_clk`` cycles after the fall. The
       interface note gives the new bounds for reports, wake-ups and the reopen.
     - bench run ``reset_in_capture`` and the order check of every run (``fab_in_ready`` rises
       after a reset only once ``smp_rf_on`` has fallen)
   * - A4
     - Two pulses 0 to 66 ns apart. The acknowledge of the first close was still high while that
       close's release went through the synchronizer, so ``rst`` was entered on it while the
       sample port opened for a cycle. A dead wake-up raised ``smp_rf_on``, samples and words
       were taken during ``rst``, and one word taken then misframed the link.
     - high
     - The acknowledge is the AND of every stage of the close synchronizer (``close_sync``), so
       it falls two edges before a release can reach the port.
     - bench run ``reset_pair`` (24 pairs, 13 of which fail on the RTL before the fix); the
       second review's sweeps of pulse pairs with late synchronizer edges
   * - A5
     - With ``smp_clk`` stopped, which the note allows while idle, a ``core_rst_n`` pulse is
       taken as a reset but never entered, because the sample acknowledge needs ``smp_clk``
       edges, and ``fab_in_ready`` stays low.
     - medium
     - Text. The clocks must run after a ``core_rst_n`` pulse until ``fab_in_ready`` has risen
       again.
     - none; the interface note states the rule
   * - A6
     - The note's reset figures no longer held: entry 15 cycles after the fall, a report begun
       within 9 ``fab_clk`` cycles kept and later ones dropped, reopen within 11 cycles after
       the pulse, and pulses 17 cycles apart.
     - medium
     - Text: entry at most 80 cycles after the fall, reports begun within 15 cycles kept and 16
       to 32 either, reopen within 11 cycles after the pulse or 38 after its fall, pulses 90
       cycles apart.
     - the bench's reopen checks at the new limits; the second review's bounds with one late
       edge at each synchronizer
   * - A7
     - The sample FIFO read reset's hold, the abort of a start decoded in a sample reset, the
       restart at decode, the cleared flags of an aborted report and DRAIN waiting for link
       quality were each worked through for every reset length from 40 ns and every phase.
     - low
     - None.
     - bench runs ``abort_*``; the reviews' sweeps of 4,536 sample resets

