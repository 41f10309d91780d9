Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 001 lane count
     - 3e5bca4
     - synthesis
     -
     -
     -
     -
     -
     -
   * - 002 trial placement
     - 5e2b013
     - placement
     - +6.0
     - 0
     - not timed
     - 0
     - not run
     - 18,126
   * - 003 first clock tree
     - 4e7e53b
     - clock tree
     - -64.8
     - -5,705
     - -4.0
     - not routed
     - not run
     - not measured
   * - 004 clock tree, SLVT buffers
     - 6c2d47b
     - clock tree
     - -49.7
     - -4,202
     - -4.2
     - not routed
     - not run
     - not measured
   * - 005 first route
     - 6c2d47b
     - route, GDS
     - +18.5
     - 0
     - -0.47
     - 0
     - 0 router violations; deck not run
     - not measured
   * - 006 first sign-off
     - 80f715d
     - route, GDS, sign-off
     - +16.2
     - 0
     - +4.3
     - 0
     - 12 (M6.W.3)
     - 11,395
   * - 007 ECO
     - c7e182b
     - ECO, GDS, sign-off
     - +16.0
     - 0
     - +2.1
     - 0
     - 0
     - 11,409
   * - 008 rebuild
     - ad6e143
     - ECO, GDS, sign-off
     - +13.1
     - 0
     - +1.8
     - 0
     - 0
     - 11,409
   * - 009 mutant survivors
     - 34f7081
     - bench and mutants only
     -
     -
     -
     -
     -
     -
   * - 010 flow against sign-off
     - a80dd63 (on run 008's database)
     - slack tables only
     - +13.1
     - 0
     - +1.8
     -
     -
     -
   * - 011 clean rebuild and closure
     - fd5def7 to route, 8db7877 ECO and sign-off, b26f99c release
     - clean rebuild, ECO, GDS, sign-off PASS, release PASS
     - +14.6
     - 0
     - +8.4
     - 0
     - 0
     - 11,710
   * - 012 release 1.0 from a clean clone
     - 77f808a
     - clean rebuild, sign-off FAIL (rebuilt: views not built)
     - +14.6
     - 0
     - +8.4
     - 0
     - 0
     - 11,710
   * - 013 release 1.1, fixed pin map
     - 913fbdc (adfd422 stopped in its ECO stage)
     - clean rebuild, ECO, GDS, sign-off PASS, release PASS
     - +7.1
     - 0
     - +6.9
     - 0
     - 0
     - 11,683
   * - 014 hand-off views
     - e2b22b7 (on run 011's database)
     - hand-off views and their check only
     -
     -
     -
     -
     -
     -
   * - 015 release 1.2, reset ECO on release 1.1's database
     - 57a9b5f rebuild, 7694d02 ECO, a057778 ECO sign-off, 34f3e96 release
     - clean rebuild, sign-off PASS; ECO, GDS, ECO sign-off PASS, release PASS
     - +7.1
     - 0
     - +6.9
     - 0
     - 0
     - 11,683
   * - 016 release 1.2 rebuilt on a new machine, pulse runs on the ECO netlist
     - a6a8356 rebuild, ECO and release run; c0bdb75 pulse runs and proofs
     - clean rebuild, sign-off PASS; ECO, views equal to the committed ones, release PASS
     - +7.1
     - 0
     - +6.9
     - 0
     - 0
     - 11,683
   * - 017 release 1.3, reset fix in the RTL, spare cells
     - b1cbb76 rebuild, 640b706 views and release run
     - clean rebuild, sign-off PASS, hand-off check PASS, release PASS
     - +16.7
     - 0
     - +8.7
     - 0
     - 0
     - 11,812 (99.8 of spares)
   * - 018 release 1.4, metal-only ECO for the per-report rejected count
     - c63a6dc rebuild, 3a64911 and 66331d2 ECO and checks, 43e5ef6 release run
     - clean rebuild PASS, ECO sign-off PASS, hand-off check PASS, release PASS
     - +16.7
     - 0
     - +8.7
     - 0
     - 0
     - 11,812 (99.8 of spares, 2 in use)
   * - 019 release 1.5's RTL, abort and reset-crossing mends, first layouts
     - 0cf376c, ec47b0b and dfd4d71 trials
     - detailed routing begun; global route 0 overflow, setup +0.1, hold +15.1 after its repairs
     - not routed
     - not routed
     - not routed
     - 0
     - not run
     - not measured
   * - 020 release 1.5 built, sign-off fails clocks (one leaf's TT slew)
     - e2a213d (views 87ad515); build A at 3e295e3
     - sign-off, 28 checks pass, clocks fails (60.5 ps against 60 ps at TT)
     - +9.7
     - 0
     - +9.4
     - 0
     - 0
     - 11,838
   * - 021 release 1.5, clean build with the clock leaf moved, signed off
     - 707f063 build (views c331d41, pending 78b2b3e), a536a24 release run
     - sign-off PASS, hand-off check PASS, release PASS
     - +9.7
     - 0
     - +6.0
     - 0
     - 0
     - 11,838 (99.8 of spares, none in use)
