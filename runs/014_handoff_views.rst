Hand-off views from the block's own timing
==========================================

Release 1.0's Liberty views (run 011's database, written by ``write_timing_model``) missed
``make handoff-check`` on two inputs at 30 ps:

.. code-block:: text

   func_ss: 434 port checks, largest difference setup +38.8 ps (fab_in_valid), hold +25.3 ps (scan_in[5])
   FAIL func_ss: fab_in_valid setup slack 394.6 ps on the view, 355.8 ps flat
   FAIL func_ss: smp_valid setup slack 7820.0 ps on the view, 7783.7 ps flat

``write_timing_model`` moves every timing derate aside before it times the block, and it writes
only the late clock-to-output delay and one setup and hold figure at a single input slew. Inputs
with long paths inside the block therefore read better than flat by 5% of the path, and output
hold reads better by the whole spread between late and early arrivals.

Cause and fix
-------------

We now write the tables ourselves (``flow/handoff/view.tcl``), one session a mode and corner,
from the routed block under sign-off's constraints with their derates. Every port delay is zero,
so the slack at a port is the arc that the view must carry. Inputs are swept over seven slews
and outputs over eight loads. Outputs get a late and an early ``rising_edge`` group, told apart
by ``sdf_cond``, because OpenSTA drops one of two groups that differ in their tables alone. The
resets get setup arcs without clock latency, as their ``set_max_delay -ignore_clock_latency``
bound has, so they are compared now too.

Three traps came up on the way:

* OpenSTA keeps a net's reduced parasitics when ``set_load`` changes after timing. An output
  swept from 0.5 to 1 fF did not move at all, and at 10 fF its slew read 62.0 ps against 73.8 ps
  in a fresh session. The view reads a SPEF of the 77 output nets again at each load, which
  gives the fresh session's figures exactly.
* A timer adds an output pin's own capacitance to its load, so the output tables are indexed by
  the outside load plus that capacitance.
* The hand-off SDC derates every cell at the top, the view's instance included, so the view's
  already derated arcs read 5% late there (``fab_out_valid`` 269.9 ps for 257.0 ps). The check's
  top sets the block's instance to a derate of 1.0, as the modem must.

Results
-------

.. code-block:: text

   func_ss: 437 port checks, largest difference setup +3.1 ps (scan_in[5]), hold +2.2 ps (smp_rf_on)
   func_ff: 437 port checks, largest difference setup -1.7 ps (smp_data[39]), hold +2.1 ps (smp_data[39])
   largest difference +3.1 ps (shift_ss scan_in[5] setup), tolerance 10.0 ps
   abstract check PASS

.. list-table:: ``make handoff-check`` on release 1.0's database
   :header-rows: 1

   * - figure
     - before (write_timing_model)
     - after
   * - tolerance
     - 30 ps, resets left out
     - 10 ps, every port
   * - largest setup difference, SS / FF
     - +38.8 / +21.9 ps (``fab_in_valid``)
     - +3.1 ps (``scan_in[5]``) / -1.7 ps (``smp_data[39]``)
   * - largest hold difference, SS / FF
     - +25.3 / +14.7 ps (``scan_in[5]``)
     - +2.2 ps (``smp_rf_on``) / +2.1 ps (``smp_data[39]``)
   * - failing port checks at 10 ps, each SS / FF view
     - 289 / 30
     - 0 / 0
   * - ``make handoff``, 4 sessions of 1 thread
     - 2 min 19 s
     - 5 min 23 s
   * - ``make handoff-check``, 4 sessions of 1 thread
     - 1 min 6 s
     - 1 min 22 s

``make handoff-check-selftest`` moves ``fab_out_valid``'s arcs by 15 ps, and the comparison fails
there (setup -15.3 ps, hold +16.9 ps). The area in the views is now 18,474.9 um2, the exact sum of
the cells' Liberty areas. ``write_timing_model`` summed them in single precision, which gave
18,469.4 um2.

What was not run or stays open
------------------------------

* The TT views are written but not compared with flat timing.
* The views were read by OpenSTA (OpenROAD and ``sta``), not yet by sign-off. The committed
  views in ``views/`` are still release 1.0's, so ``[[rebuilt]]`` fails until the next release
  commits the new ones.
* The clock pins are not swept, and their arcs hold at sign-off's driver slew.
