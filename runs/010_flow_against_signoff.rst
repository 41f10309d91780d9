Flow slack against sign-off
===========================

We compared the flow's own timing with sign-off's on run 008's final database (ad6e143), to set
the route stage's repair margins from figures instead of by guess. ``make mode-slack`` loads the
ECO stage's database and its extracted SPEF in one OpenROAD session per mode and corner, with one
corner loaded at a time as sign-off does. The flow row reads the functional constraints with
``constraints/flow.sdc`` on top, which is what the clock tree, route and ECO stages time.

.. list-table:: Worst slack on run 008's database (ps)
   :header-rows: 1

   * - mode, corner
     - flow, extracted
     - sign-off
   * - flow constraints, SS (setup / hold)
     - +13.07 / +14.13
     - not a sign-off mode
   * - flow constraints, FF (setup / hold)
     - +360.95 / +1.79
     - not a sign-off mode
   * - func, SS (setup / hold)
     - +13.07 / +14.13
     - +13.07 / +14.13
   * - func, FF (setup / hold)
     - +360.95 / +1.79
     - +360.95 / +1.79
   * - shift, SS (setup / hold)
     - +275.14 / +14.13
     - +266.48 / +14.13
   * - shift, FF (setup / hold)
     - +524.73 / +1.79
     - +530.96 / +1.79

On the extracted wires the flow and sign-off agree to the hundredth of a picosecond in func and in
hold. Shift setup differs by up to 9 ps because sign-off adds its own port arrivals to the shift
constraints, and it has over 260 ps to spare either way. The worst hold path is the same in every
mode, because the ``SI`` pin of a scan flop has its hold check whatever ``scan_en`` holds.

The gap that matters lies between the stage's estimate and the extracted wires:

.. list-table:: Worst slack through run 008's route and ECO stages (ps, SS setup, FF hold)
   :header-rows: 1

   * - point
     - setup
     - hold
   * - route stage, after repair on global-route parasitics
     - +0.09
     - +9.72
   * - route stage, extracted
     - +13.10
     - +4.36
   * - ECO stage, extracted
     - +13.07
     - +1.79
   * - sign-off
     - +13.07
     - +1.79

The global-route estimate read hold 5.4 ps better and setup 13 ps worse than the extracted wires.
The ECO cost another 2.6 ps of hold, through the tie cells and the split leaf net that it added
next to routed flops. Both have since moved upstream (tie cells to placement, leaf span to the
clock tree), so the ECO no longer adds cells beside registers unless the route leaves a slew miss.

The hold margin of the route stage's repair goes from 10 to 16 ps. With the 5.4 ps that extraction
takes, that aims at about +10 ps at sign-off, and a block should keep 4 to 6 ps of hold for flat
timing at the modem top. Setup keeps a margin of zero at global route, since extraction gives back
about 13 ps. The figures of the rebuild with this margin are in the closure record.
