Release 1.0 from a clean clone
==============================

``make signoff`` was run once from a clean clone of main at 77f808a, with an empty ``build/``
and the locked limits beside the checkout. It ended SIGNOFF FAIL with 28 checks passed. The one
failure was ``rebuilt``::

   FAIL  rebuilt  no file build/handoff/marimba_rlm.lef

``make signoff`` built the database and the GDS but not the hand-off views, which the
``[[rebuilt]]`` entries compare with the committed copies in ``views/``. The release run of
release 1.0 at b26f99c passed that check only because ``make handoff`` had been run by hand in
the same checkout before it. Release 1.0 is therefore not reproduced by ``make signoff`` alone.

Every other check passed with the figures of run 011, exactly:

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - this run
   * - setup WNS, func SS
     - +14.6 ps
     - +14.6 ps
   * - hold WNS, FF
     - +8.4 ps
     - +8.4 ps
   * - power, search window
     - 51.788 mW
     - 51.788 mW
   * - IR drop, search window
     - 1.55%
     - 1.55%
   * - cells after the ECO
     - 88,701
     - 88,701
   * - hold buffers at the clock tree
     - 1,478
     - 1,478

``lock`` passed against the locked limits. The figures above are those that the run printed.
Its logs and report were not kept with this record.

Fix
---

``make signoff`` now runs ``make handoff`` after the GDS and before the command, so the views
that sign-off compares are always built from the same database (release 1.1).
