Rejected-packet count vectors
=============================

The runs of the count's ECO use the case files of ``tests/cases`` in the layout given there in
``README.rst``. Their files are written by the patched generator
(``build/eco_model/model/make_vectors.py``, made from ``model/`` and ``eco/model.diff`` by
``make eco-vectors``). The release's own files are never written again, so release 1.3 still
passes its bench with them.

Under the new count the second report of ``back_to_back`` gives 0 instead of 1. The patched
generator therefore writes that run as ``back_to_back_rejects``, and the patched testbench reads
those files when it runs ``back_to_back``. Every other released run gives the same files under
both meanings, which the patched model test checks.

New kinds
---------

.. list-table::
   :header-rows: 1

   * - field
     - kind
     - meaning
   * - 3, report
     - 4
     - the report runs to its end but waits whole at the port until the fabric reset of the next
       wake-up (reset kind 12) cuts it after four words, so it has no expected words. It was
       committed before its first word was offered, so it must not arrive again.
   * - 3, report
     - 5
     - the report is in flight at the fabric reset of its own wake-up (reset kind 12), so it
       either arrives whole or is lost with its count. Its words are in the expect file.
   * - 5, reset
     - 11
     - the report ahead of this wake-up waits whole at the port and this report waits for room.
       Once the capture has ended and the report is due, the testbench takes four words of the
       report ahead, which makes that room. The words behind this start are held back until
       then, and the first of them moves on the edge of the fourth word.
   * - 5, reset
     - 12
     - as kind 11, but a fabric reset is asserted field 6 ps after the fourth word and held for
       40 ns. The words behind this start (field 7) are offered from the first cycle after it.
       The report of this wake-up is of kind 5.

A report of kind 5 is checked as a full report when it arrives. When it is missing, the report in
its place carries the tag of a later one, and the testbench goes on to the next expected report.
A report of kind 5 that arrives in part or twice, or whose fields differ from the expected ones,
fails the run, and so does a case file whose last report is of kind 5.

A ``core_rst_n`` pulse of kind 6 may also come at a packet boundary, with the header in field 7
offered during the pulse, which is how a bad packet meets the first cycle after a core reset.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - wake-ups
     - what it holds
   * - ``rejects_saturate``
     - 4
     - a burst of 306 bad packets across the first start, so that the first report gives 255 and
       the second counts the six queued behind the start. The second wake-up is of kind 11, and
       the 255 bad packets behind its start make the third report give 255 exactly. The fourth
       counts from 0 again.
   * - ``rejects_resets``
     - 6
     - an idle 9-cycle ``core_rst_n`` pulse that keeps the count, then an idle 16-cycle pulse
       that resets the core, each with a bad header offered during the pulse. A wake-up aborted
       by ``smp_rst_n`` reports and clears its count, and a report that is never taken is
       dropped by a fabric reset in the next wake-up, whose report counts from the dropped
       one.
   * - ``rejects_report_write``
     - 6
     - two reports of kind 4, each followed by a wake-up of kind 12 with the fabric reset 3.0 ns
       and 5.5 ns after the fourth word. The reports of those wake-ups (tags f203 and f205) are
       of kind 5. If one arrives, it must give the count of the packets since the cut report's
       start. Whether f205 arrives or not, f206 must give 7, the bad packets behind f205's
       start, which are offered from the first cycle after the second reset.

The bad packets are single headers of unknown types, except every fourth, which is a search
configuration with two payload words. Consecutive reports give different counts, so a packet
counted by the wrong report shows.
