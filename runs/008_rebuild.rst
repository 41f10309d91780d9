Rebuild from the committed flow
===============================

The clock tree, route and ECO stages were rebuilt by ``make signoff`` from the committed scripts:
the trunk drawn at three times the minimum width on M6 and M7 by the clock tree stage, slew
repair in the route stage, and the ECO stage of run 007. The route stage took 53 min at 4
threads, with no router violation.

The ECO stage stopped three times with DRT-1231 on ``u_window_controller.filter_base[5]_reg/SE``,
a pin that the route stage had reached, at about 60% of the first pass of detailed routing.

* Catching the error, clearing the nets around that flop and routing again in the same session
  left 76 violations after 60 passes, away from the flop (mostly at the ``cg_lq`` leaf net that
  the ECO splits).
* Clearing, before the route, the nets of every cell within 1 um of a changed pin (5,231 nets)
  stopped on the same pin.
* Locking every cell that was there before during legalization cut the changed nets from 25 to
  5, and the route still stopped on the same pin.

What ended it was routing that pin's net (``net10653``, a scan enable branch with 577 loads)
again from its guides, which the ECO stage now does by name. Detailed routing then went from 87
violations to none in 7 passes.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 007
     - run 008
   * - setup WNS, func SS / TT / FF
     - +16.0 ps / +245 ps / +366 ps
     - +13.1 ps / +240 ps / +361 ps
   * - setup WNS, shift SS
     - +267.6 ps
     - +266.5 ps
   * - hold WNS, FF (func and shift)
     - +2.1 ps
     - +1.8 ps
   * - core_clk latency / skew (sign-off's figures)
     - 274.9 / 35.3 ps
     - 275.1 / 36.5 ps
   * - clock slew, worst
     - 51.8 ps
     - 50.6 ps
   * - power / IR drop, search window
     - 51.2 mW / 1.52%
     - 51.2 mW / 1.52% (10.6 mV)
   * - power / IR drop, symbol window
     - 39.7 mW / 2.56%
     - 39.7 mW / 2.56% (17.9 mV)
   * - cells placed / cell area
     - 85,693 / 11,409 um2
     - 85,691 / 11,409 um2

The whole sign-off (``make signoff``, ``build/signoff/full``) ends SIGNOFF OPEN: 27 checks pass
and mutants stays open at 25 of 30 (26 needed), as listed in ``signoff/pending``. Its figures are
recorded in ``runs/signoff.csv``. The project's own checks on this database:

* ``make check-final``: insertion 317.2 ps and skew 40.0 ps at SS by the flow's extraction, gated share 95.4% (8395 of 8799), SLVT 1.1% (929 of 85691 cells), all within target, and every one of the 8,812 core_clk register and SRAM clock pins in a region. With a 100 ps insertion target (``make check-final-selftest``) it fails, as it must.
* ``make check-floorplan``: core 223.34 x 149.04 um, 53.8% starting utilization, macros, keep-outs, port edges, top signal layer M7 and the scan flops all pass.
* ``make scan-sim``: all ten chains shift with their length and inversion on the final netlist. ``make scan-sim-selftest`` fails the three spoiled chains.
* ``make xsim``: no control output and no report field is unknown after power-up or after each reset alone.

The worst paths at sign-off (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``):

.. code-block:: text

   Startpoint: u_search_engine.post.snapshot[89]_reg
   Endpoint: u_search_engine.post.squares_carry[147]_reg      (func, SS, 33 stages)
                              -0.0250    1.1158   clock uncertainty
                              -0.0236    1.1208   library setup time
                                         1.1208   data required time
                                        -1.1077   data arrival time
                                         0.0131   slack (MET)

   Startpoint: u_symbol_engine.quality.log_rule.doubled[24]_reg
   Endpoint: u_symbol_engine.fft.datapath.sin_held[11]_reg    (func, FF, 24 stages)
                               0.0100    0.2111   clock uncertainty
                               0.0065    0.2055   library hold time
                                         0.2055   data required time
                                        -0.2073   data arrival time
                                         0.0018   slack (MET)

Not done: the hold margin at FF is under 2 ps, which leaves nothing for a change of the
extraction. The cell count (85,691 placed) is well above the plan's 50,000.
