Marimba-RLM interface
=====================

Marimba-RLM is the radio-link-monitoring block of the modem. At each DRX wake-up it captures the
serving cell's SSB burst from two antennas, finds the PSS by time-domain correlation, transforms the
four SSB symbols and reports signal and noise estimates, an SINR, a hypothetical PDCCH BLER and the
filtered in-sync and out-of-sync decision. This note gives everything that is seen at the ports:
signals, packets, configuration, reports, arithmetic, and the outcome wherever two requests meet.
The Python model in ``model/`` computes every report field from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.125 GHz core clock (888.9 ps); scan clock in shift mode
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``smp_clk``
     - in
     - 1
     -
     - DFE clock, 61.44 MHz, asynchronous to the others
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - sample domain reset, active low
   * - ``smp_data``
     - in
     - 64
     - smp_clk
     - one sample of both antennas
   * - ``smp_valid``
     - in
     - 1
     - smp_clk
     - ``smp_data`` holds a sample
   * - ``smp_rf_on``
     - out
     - 1
     - smp_clk
     - RF-on request to the DFE
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to the others
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric domain reset, active low
   * - ``fab_in_data``
     - in
     - 64
     - fab_clk
     - packet word from the L1 controller
   * - ``fab_in_valid``
     - in
     - 1
     - fab_clk
     - ``fab_in_data`` holds a word
   * - ``fab_in_ready``
     - out
     - 1
     - fab_clk
     - the block takes a word on this edge
   * - ``fab_out_data``
     - out
     - 64
     - fab_clk
     - report word to the L1 controller
   * - ``fab_out_valid``
     - out
     - 1
     - fab_clk
     - ``fab_out_data`` holds a word
   * - ``fab_out_ready``
     - in
     - 1
     - fab_clk
     - the L1 controller takes a word on this edge
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - scan shift enable; forces every regional clock gate on
   * - ``scan_in``
     - in
     - 10
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - per chain
     - scan chain outputs

Every output is driven by a register. ``scan_en`` is held low in functional operation.
``scan_out`` reads 0 in the RTL, where the chains are not yet stitched.

``smp_clk`` and ``fab_clk`` may stop while the block is idle, with ``smp_rf_on`` low and every
report taken. A wake-up then waits until ``smp_clk`` runs. All three clocks must run while a reset
is held, and after a ``core_rst_n`` pulse until ``fab_in_ready`` has risen again, because the
core enters reset only once the sample port has closed at an ``smp_clk`` edge.

Sample port
~~~~~~~~~~~

``smp_data`` packs antenna 0 I in bits 15:0, antenna 0 Q in 31:16, antenna 1 I in 47:32 and
antenna 1 Q in 63:48, each a 16-bit two's complement value. A sample is taken on a rising
``smp_clk`` edge at which ``smp_valid`` and ``smp_rf_on`` are high and ``smp_rst_n`` is not
asserted. Any other sample is dropped without a trace.
The capture path takes a sample in any ``smp_clk`` cycle (61.44 Msps), although the DFE sends
7.68 Msps in normal operation.

``smp_rf_on`` rises within 40 ``smp_clk`` cycles after a start packet is decoded and falls once
capture has stopped. The DFE may keep ``smp_valid`` high at any time. Only samples taken as
above enter the block, and the first of them in a wake-up is sample 0 of that wake-up.

Packet link
~~~~~~~~~~~

Both directions are 64-bit valid/ready links. A word moves on a rising ``fab_clk`` edge where
valid and ready are both high. A sender holds valid and data until the word moves. The block
never lowers ``fab_out_valid`` or changes ``fab_out_data`` before the word moves, and
``fab_in_ready`` may fall and rise at any time.

A packet is one header word followed by the number of payload words that the header gives.
The header keeps the type in bits 63:56 and the payload count in bits 55:48. Bits of an input
packet that are given no meaning below are ignored.

Input packets
-------------

.. list-table::
   :header-rows: 1

   * - type
     - name
     - payload
     - header fields
   * - 0x01
     - search configuration
     - 1
     -
   * - 0x02
     - link configuration
     - 1
     -
   * - 0x03
     - BLER table
     - 16
     -
   * - 0x04
     - PSS taps
     - 128
     -
   * - 0x10
     - start
     - 0
     - E in 10:0, filter restart in 12, tag in 47:32

A packet with any other type, or with a payload count other than the one in this table, is
rejected. Its header and all the payload words that its count gives are taken and discarded,
and the rejected-packet count rises by one. A bad packet is counted when its header is decoded,
so one that a reset cuts afterwards is still counted, and one that arrives during a wake-up shows
in the report of the next one (Rejected-packet count, under Report packet).

Search configuration payload

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset value
   * - 31:0
     - threshold: least peak metric of a valid peak
     - 0
   * - 40:32
     - drift D in samples
     - 0
   * - 56:48
     - retrigger widening W in samples
     - 0

Link configuration payload

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset value
   * - 15:0
     - Qin threshold on the filtered BLER, in units of 2^-16
     - 0
   * - 31:16
     - Qout threshold on the filtered BLER, in units of 2^-16
     - 0xFFFF
   * - 34:32
     - filter shift k
     - 0
   * - 39:36
     - evaluation period, in counted wake-ups (0 is taken as 1)
     - 1
   * - 48:40
     - N_ID1 (0 to 335)
     - 0
   * - 50:49
     - N_ID2 (0 to 2)
     - 0
   * - 54:52
     - i_SSB for the PBCH DMRS (TS 38.211, section 7.4.1.4.1)
     - 0

The cell identity is N_ID = 3 N_ID1 + N_ID2. N_ID1 above 335 or N_ID2 of 3 give whatever
sequences the formulas below give.

The BLER table payload word w holds entries 4w to 4w+3, entry 4w+i in bits 16i+9 to 16i. An entry
v is a BLER of v/1024. All entries are 0 after a core reset.

The PSS taps payload word w holds tap 2w in bits 31:0 and tap 2w+1 in bits 63:32, each with I in
the low 16 bits and Q in the high 16 bits. The taps are the serving cell's time-domain PSS,
p[0] to p[255]. The tap store is an SRAM and keeps its contents through every reset. Its contents
are undefined until a taps packet has been taken.

The start packet begins a wake-up when it is decoded, with the expected SSB position E (samples from sample 0) and a
16-bit tag that is returned in the report. Filter restart clears the filter and its wake-up count
when the start packet is decoded, even if the wake-up is then aborted.

The search and link configuration take effect when their payload word is decoded. Table and
tap words are written as they are decoded, so a table or taps packet cut by a reset leaves the
words before the cut written (a core reset then clears the table anyway).

Configuration is applied in packet order. A packet of any type that arrives while a wake-up runs
stays in the input FIFO, and the FIFO fills and lowers ``fab_in_ready``, until the wake-up's
report is in the report FIFO. A start packet during a wake-up therefore begins the next wake-up
after the current one ends, with the configuration that packets ahead of it left.

Report packet
-------------

One report is sent for each wake-up: a header and five payload words.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - header
     - 63:56
     - 0x80
   * - header
     - 55:48
     - 5
   * - header
     - 47:32
     - tag of the start packet
   * - header
     - 23:16
     - rejected-packet count since the previous report
   * - header
     - 0
     - miss: no valid peak after the retrigger
   * - header
     - 1
     - aborted: the wake-up ended by a sample domain reset
   * - header
     - 2
     - retriggered: the wider window was searched
   * - header
     - 3
     - decision valid: the wake-up count has reached the evaluation period
   * - header
     - 4
     - in sync
   * - header
     - 5
     - out of sync
   * - 1
     - 10:0
     - peak lag
   * - 1
     - 17:16
     - peak hypothesis (0, 1, 2 for -15, 0, +15 kHz)
   * - 1
     - 28:24
     - number of correlator lanes L
   * - 1
     - 63:32
     - peak metric
   * - 2
     - 47:0
     - signal sum S
   * - 3
     - 47:0
     - noise sum N
   * - 4
     - 7:0
     - SINR in half-dB steps, signed
   * - 4
     - 13:8
     - BLER table index
   * - 4
     - 25:16
     - BLER table entry
   * - 4
     - 48:32
     - filtered BLER, in units of 2^-16
   * - 5
     - 11:0
     - samples captured into the ring
   * - 5
     - 27:16
     - samples dropped after capture stopped (saturates at 4095)
   * - 5
     - 63:32
     - search cycles of the last window searched

Bits not listed are 0. For a miss, word 1 gives the best peak of the wider window, and words 2
and 3 and the SINR, index and BLER fields are 0. For an aborted wake-up, the miss and retriggered
flags and words 1 to 4 are 0 except the lane count and the filtered BLER, which is the
unchanged filter state, and the decision flags keep their last values.

Rejected-packet count
~~~~~~~~~~~~~~~~~~~~~

Each report gives the number of packets rejected since the previous report, or since the last
core reset for the first report after it. The count saturates at 255. A report takes the count in
the cycle in which its header is written into the report FIFO, and clears it in the cycle after
the report is committed there, that is, once its last word is written and the whole report is
visible to the fab side. No packet is decoded between these two cycles, because packets wait in
the input FIFO while a wake-up runs and the report ends the wake-up. At the ports, the report of
wake-up n therefore counts the bad packets decoded between the start packets of wake-ups n - 1
and n, and every rejected packet is counted by exactly one report unless a reset drops that
report. Packets that a fabric or core reset empties from the input FIFO are never decoded and
never counted, and neither is the rest of a packet cut by a core reset.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a packet rejected in the cycle in which a report takes the count
     - cannot occur, because no packet is decoded from the start packet until the report is
       committed
   * - a bad packet that arrives while the report's later words are written
     - waits in the input FIFO and is counted by the next report
   * - a report that is not fully sent when ``fab_rst_n`` is asserted
     - the report either arrives after the reset, whole and with its count, or is lost with its
       count, and either may happen. A report that the reset cuts off while it is written is
       written again from its header with the same count, because the count is cleared only at
       the commit, and a committed report that the reset empties from the report FIFO is lost.
       In both cases the next report counts the bad packets decoded after the start packet of
       the wake-up whose report was in flight
   * - bad packets waiting in the input FIFO when a fabric or core reset is asserted
     - are emptied by the reset and counted by no report
   * - the report of a wake-up aborted by a sample domain reset
     - takes and clears the count as any other report
   * - 255 or more bad packets before one report
     - the report gives 255, and the next report counts from 0 the packets rejected after it
   * - a core reset between two reports
     - the count returns to 0, and the next report counts the bad packets decoded after the
       reset, a bad packet offered in the first ``fab_clk`` cycle in which ``fab_in_ready`` is
       high after the reset included. A report dropped by the core reset takes its count with it
   * - a ``core_rst_n`` pulse that is no reset (Short core reset pulse)
     - the count is kept
   * - a ``core_rst_n`` pulse, or a pair of pulses, that the core may or may not take as a reset
       (Short core reset pulse)
     - the count is kept or cleared together with the configuration and the filter
   * - a burst of bad packets that spans two reports
     - each packet is counted once, those ahead of the start packet by that wake-up's report and
       those behind it by the next one

Captured, dropped and search cycles depend on the timing of the sample stream. The rules are:
captured plus dropped equals the number of samples taken at the port during the wake-up; for a
valid peak P, captured is at least the smaller of 2,048 and P + 1,078 rounded up to an even
number; for a miss, captured is at least the smaller of 2,048 and l + 280 rounded up to an even
number, with l the last lag of the wider window. Search cycles are exactly 768 times the number
of lag groups of the last window (each group is L/2 lags), because a search starts only when its
samples are in the ring. Search cycles are 0 when no window was searched, and a search that a
sample reset interrupts runs to its end.

Wake-up
-------

Windows
~~~~~~~

With E' the smaller of E and 970, a window of half-width h covers the lags from max(0, E' - h)
to min(970, E' + h). The first window has h = min(D, 383). The wider window has
h = min(D + W, 383). Lag 970 is the last whose four symbols fit in the ring.

Correlation
~~~~~~~~~~~

x_a[n] is sample n of antenna a as captured, and x8 is its top 8 bits (bits 15:8 of each of I and
Q, not rounded). For hypothesis h (0, 1, 2) the tap n is rotated by the angle 2 pi (h - 1) n / 512:
with k = (h - 1) n mod 512 and C, S from the table below,

* ri = (pi C[k] - pq S[k] + 8192) >>> 14 and rq = (pi S[k] + pq C[k] + 8192) >>> 14,
* ti = sat8((ri + 128) >>> 8) and tq = sat8((rq + 128) >>> 8).

``>>>`` is an arithmetic shift (floor division by a power of two), and sat8 limits to -128 to 127.
For lag s, hypothesis h and antenna a,

* AI = sum over n of (xi ti + xq tq) and AQ = sum over n of (xq ti - xi tq), n from 0 to 255, with
  x = x8_a[s + n],
* the peak metric is M(s, h) = sum over both antennas of (AI >>> 10)^2 + (AQ >>> 10)^2.

C[k] = floor(16384 cos(2 pi k / 512) + 0.5) and S[k] = floor(16384 sin(2 pi k / 512) + 0.5).

The peak of a window is the (s, h) with the largest M over the window's lags and the three
hypotheses. On equal metrics the lower lag wins, then the lower hypothesis. A peak is valid when
M is at least the threshold.

Sequence
~~~~~~~~

1. The start packet is taken. The block raises ``smp_rf_on`` and writes samples into the ring
   from sample 0.
2. Once samples 0 to l + 279 are in the ring (or all 2,048), where l is the window's last lag, the
   first window is searched.
3. If its peak is not valid, or lies on the window's first or last lag, the wider window is
   searched once it is in the ring, and the report says retriggered. The peak of the wider window
   is final whether or not it lies on an edge. If it is not valid, the wake-up is a miss. A
   window clipped at lag 0 or 970 still has that lag as its edge, and when the wider window
   equals the first (W = 0, or both clamped) it is searched again all the same.
4. Capture stops once samples 0 to P + 1,077 of the final peak P are in the ring, or after
   sample 2,047, or at a miss. ``smp_rf_on`` then falls. Samples taken after the stop are counted
   as dropped and discarded.
5. Each of the four symbols k = 0 to 3, with its 256 samples starting at P + 274 k, is derotated by
   the winning hypothesis, transformed and reduced to the signal and noise sums.
6. SINR, table index and BLER are computed, the filter is updated, and the report is written once
   the sample side has lowered ``smp_rf_on``, every sample taken has been counted and link quality
   has finished. The report header is written at most 203,000 ``core_clk`` cycles (180.4 us) after
   ``smp_rf_on`` falls at the end of the capture, when the report FIFO has room. So long a wait
   comes only from searches that are still running when the capture stops, as with two windows of
   767 lags at 61.44 Msps. When the last search has ended before the fall, the header is written
   within 20,500 cycles.

The ring is written at most once per address in a wake-up, and no sample of an earlier wake-up
is ever used.

Partial FFT
~~~~~~~~~~~

For symbol k and antenna a, y[m] = x_a[P + 274 k + m] rotated by -2 pi (h - 1) m / 512, with
q = (h - 1) m mod 512:

* yi = sat16((xi C[q] + xq S[q] + 8192) >>> 14), yq = sat16((xq C[q] - xi S[q] + 8192) >>> 14).

The transform is a 256-point radix-4 decimation in frequency, in place, in four stages. In stage
s (0 to 3) the blocks are N = 256 / 4^s points long, with span N/4. For each block start B and
each j from 0 to span - 1 the inputs a0 to a3 are the points at B + j + q span (q = 0 to 3), and

* b0 = a0 + a1 + a2 + a3, b1 = a0 - j a1 - a2 + j a3, b2 = a0 - a1 + a2 - a3,
  b3 = a0 + j a1 - a2 - j a3, in full precision,
* r = sat16((b + 2) >>> 2) for each component,
* with t = q j (512 / N) mod 512, the point B + j + q span becomes
  (sat16((ri C[t] + rq S[t] + 8192) >>> 14), sat16((rq C[t] - ri S[t] + 8192) >>> 14)).

sat16 limits to -32768 to 32767. After the fourth stage, bin b is found at the base-4 digit
reversal of b. The bin of SSB subcarrier c (0 to 239) is (c + 136) mod 256.

Link quality
~~~~~~~~~~~~

The reference resource elements (REs) of the SSB, in this order, are:

.. list-table::
   :header-rows: 1

   * - set
     - symbol
     - subcarriers
     - sequence
   * - PSS
     - 0
     - 56 to 182
     - d_PSS(n), n = c - 56 (TS 38.211, section 7.4.2.2)
   * - DMRS
     - 1
     - 4i + v, i = 0 to 59
     - r(m), m = 0 to 59
   * - SSS
     - 2
     - 56 to 182
     - d_SSS(n), n = c - 56 (TS 38.211, section 7.4.2.3)
   * - DMRS
     - 2
     - 4i + v below 48 or from 192 up
     - r(m), m = 60 to 83
   * - DMRS
     - 3
     - 4i + v, i = 0 to 59
     - r(m), m = 84 to 143

v is N_ID mod 4. The PBCH DMRS r(m) has c_init = 2^11 (i_SSB + 1) (floor(N_ID / 4) + 1) +
2^6 (i_SSB + 1) + (N_ID mod 4) and the Gold sequence c(n) of TS 38.211, section 5.2.1.

For each RE and antenna with FFT value Y, the descrambled value z is d Y for PSS and SSS
(d = +1 or -1) and Y (d0 - j d1) for DMRS, with d0 = 1 - 2c(2m) and d1 = 1 - 2c(2m + 1).
The 24 DMRS REs of symbol 2 form one set. Within each set the REs are paired in order, (0, 1), (2, 3) and so on; the last RE of an odd set
is unused. For each pair and antenna, u = (za + zb) >>> 2 and w = (za - zb) >>> 2 per component,
S grows by ui^2 + uq^2 and N by wi^2 + wq^2. Each wake-up has 198 pairs an antenna.

The SINR in half-dB steps is

* 127 if N = 0, else -128 if S <= N,
* else sat8(floor((d 385 + 512) / 1024)), with d = L(S - N) - L(2N).

For x >= 1, L(x) = 16 e + F[f], where e is the position of the leading one of x, f is the four
bits below it (zeros below bit 0), and F = 0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15.
The table index is SINR + 40 limited to 0 to 63, and the BLER is that table entry.

Filter and decision
~~~~~~~~~~~~~~~~~~~

The filter holds f (17 bits, units of 2^-16) and a count of wake-ups (saturating at 15), both
cleared by a core reset and by filter restart. Each wake-up that is not aborted takes
b = BLER x 64, or 65,536 for a miss, and sets f to f + ((b - f) >>> k) and the count to count + 1.
The decision is valid once the count is at least the evaluation period. Then in sync is f < Qin
and out of sync is f > Qout; otherwise both are 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a packet of any type during a wake-up
     - held in the input FIFO until the report of the wake-up is in the report FIFO, then applied
       in order
   * - a capture write and a search read of one ring macro in the same cycle
     - the read goes first; the write waits in the one-word write buffer, which is emptied before
       the next pair of samples is complete, so no sample is lost
   * - two fetches of one macro in one cycle
     - never happen, because a fetch starts at an even sample and reads each macro once
   * - a report while the report FIFO has no room for six words
     - the wake-up waits, and with it every later packet, until there is room
   * - ``fab_out_ready`` low while a report is sent
     - the word stays valid and unchanged until taken
   * - a taps packet and a search
     - cannot meet, because configuration waits for the end of the wake-up

Resets
------

Each reset is asynchronous and active low. ``smp_rst_n`` and ``fab_rst_n`` must be held for at
least 40 ns, and a ``core_rst_n`` pulse of any length is taken as given under Short core reset
pulse below. At power-up all three are asserted together, and they may be released in any order.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - ``core_rst_n``
     - ``fab_in_ready`` falls after the third rising ``fab_clk`` edge after the assertion, or the
       fourth when the assertion meets the first edge, and words move normally at those edges.
       It stays low until the core is out of reset and the input FIFO is empty. ``smp_rf_on``
       falls after the third (or fourth) rising ``smp_clk`` edge after the assertion, and
       samples are taken normally while it is high. A packet cut by the reset is discarded whole:
       its remaining words are taken after the reset and dropped, and the next header is decoded
       normally. A running wake-up ends with no report, except that one ending before the core
       enters reset, at most 80 ``core_clk`` cycles (71 ns) after the assertion, may or may not be
       reported. Configuration registers, the BLER table, the filter and the rejected-packet
       count return to their reset values; the tap store keeps its contents. A report that the fab side has begun to send,
       or begins within 15 ``fab_clk`` cycles after the assertion, is finished intact. One that
       begins 16 to 32 ``fab_clk`` cycles after it is either finished intact or dropped. Later
       reports not begun are dropped, and no new report is written until the fab side has
       emptied the report FIFO.
   * - ``smp_rst_n``
     - ``smp_rf_on`` falls as soon as the reset is asserted and samples are dropped. A running
       wake-up ends with an aborted report, which the filter does not count. Once ``smp_rf_on``
       has fallen at the end of its capture, a wake-up may end aborted or report normally. A
       start packet taken while ``smp_rst_n`` is asserted either ends at once with an aborted
       report, without raising ``smp_rf_on``, or runs normally with its own first sample as
       sample 0. Configuration and the filter are unchanged.
   * - ``fab_rst_n``
     - ``fab_in_ready`` and ``fab_out_valid`` fall as soon as the reset is asserted. Both FIFOs
       of the packet link are emptied, a packet partly decoded is discarded, and reports not yet
       sent are lost. A running wake-up goes on and sends its report after the reset.
       Configuration and the filter are unchanged.

Where the resets of two domains overlap, each report that is sent is whole and correct, and the
cycle limits given for one reset alone do not apply.

After any reset ends, the first word offered on ``fab_in_data`` is taken as a header, unless a
core reset cut a packet, in which case the rest of that packet is dropped first. A start packet
in the first cycle after a reset ends is taken and runs normally, and a sample in the first
``smp_clk`` cycle with ``smp_rf_on`` high is sample 0.

Short core reset pulse
~~~~~~~~~~~~~~~~~~~~~~

The core logic decides whether a ``core_rst_n`` pulse is a reset. It takes the pulse as a reset
once it has seen the pin low for 15 ``core_clk`` cycles, enters reset when both ports have
closed, at most 80 cycles after the pulse began, and then stays in reset for at least 8 cycles,
which empties the input FIFO. The fab side and the sample side follow that decision. They drop a cut
packet and flush waiting reports only when the core is reset, so every pulse is either a core
reset on all sides or no reset at all. A pulse of any length may come at any time, in mid-packet,
during a wake-up or while a report waits.

``fab_in_ready`` and ``smp_rf_on`` fall after every pulse begins, whatever its outcome, at the
edges given for ``core_rst_n`` under Resets, and stay low until the core has decided on that
pulse. Until they fall both ports work normally, so ``smp_rf_on`` can also rise at those edges
for a wake-up that has just started. After a reset, ``fab_in_ready`` rises again only once
``smp_rf_on`` has fallen. After a pulse that is no reset, ``smp_rf_on`` can be high for one more
``smp_clk`` cycle for a capture that stopped during the pulse, and a sample taken then is counted
as dropped.

.. list-table::
   :header-rows: 1

   * - ``core_rst_n`` low for
     - outcome
   * - less than 10 ``core_clk`` cycles (8.9 ns)
     - no reset. ``fab_in_ready`` rises again within 8 ``fab_clk`` cycles after the pulse ends. A
       packet partly taken continues with its next word, and reports waiting or in transfer are
       sent. A running wake-up goes on. If its capture is running, ``smp_rf_on`` rises again
       within 6 ``smp_clk`` cycles and the capture continues with the samples taken.
   * - 10 to 13 ``core_clk`` cycles
     - either outcome, the same on every side
   * - 14 ``core_clk`` cycles (12.5 ns) or more
     - a core reset, as given for ``core_rst_n`` under Resets. ``fab_in_ready`` rises again
       within 11 ``fab_clk`` cycles after the pulse ends or 38 after it began, whichever is
       later.

The synchronizers lengthen a pulse by up to three cycles, and the limits above allow for it. The
limits hold for a pulse that begins at least 90 ``core_clk`` cycles (80 ns) after the previous
one began, with ``core_rst_n`` high for at least 17 ``core_clk`` cycles (15 ns) before and after
it. Two pulses closer together may be taken as one reset, even when each is
shorter than 10 cycles. The ports reopen once the core has decided on the first pulse, so a
word can be taken between the two. If the second pulse then makes the pair a reset, that word
is dropped with the rest of the input FIFO.

The L1 controller cannot tell which outcome a pulse of 10 to 13 cycles, or such a pair, had.
After one it should send the configuration and the BLER table again and set filter restart in
the next start packet.

Every release up to 1.4 clears ``fab_in_ready`` and ``smp_rf_on`` at once when ``core_rst_n`` is
asserted, and release 1.5 closes them through synchronizers as given under Resets. Releases
1.3 and 1.4, and release 1.2 as a functional ECO on release 1.1's routed database, decide pulses
as above and reopen the ports two cycles earlier, within 6 and 9 ``fab_clk`` cycles and
4 ``smp_clk`` cycles. Releases up to 1.1 behave by an earlier rule, in which the fab side drops
the cut packet and the waiting reports at every pulse while the core ignores one shorter than 10
cycles. There a ``core_rst_n`` pulse shorter than 40 ns is allowed only while the block is idle,
with no packet partly taken and every report taken.
