Partition: rebuilt from an empty build folder for the top of run top-13
=======================================================================

The frozen partition RTL with the partition flow of commit 8bcdc1f (unchanged in 4520d2a, where
the run started), built from an empty build folder by ``make -j1 lg-abstract lg-abstract-cts
lg-eco lg-views`` and signed off by ``make signoff SIGNOFF_BUILDS=lg-signoff SIGNOFF_SCRIPTS="scan-lg
targets-lg"`` on commit 847083b, whose changes touch only the top. Steps ran at 4 threads, detailed
route and ECO at 8. The whole build took 2 h 14 min, from 22:02 to 00:16 UTC.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placed abstract, tree abstract
     - written 8 and 12 minutes after the start
   * - Detailed route
     - 13,377 violations after the first pass, 0 after iteration 7, 4,902 s
   * - ECO, in the session
     - before: -170.8 ps slow, 70 slew pins; after repair: -19.7 ps slow, 8 slew pins
   * - ECO, route and final report (extracted)
     - 6,378 violations to 0; setup -116.3 ps slow, TNS -13.78 ns over 1,159 endpoints (the
       flow's own mode); hold +26.8 ps slow, +8.5 ps fast; 40,380 cells, SLVT 4.1%, 57.3% of
       the rows beside the banks
   * - Sign-off command, full run (part lg-signoff, 967 s)
     - SIGNOFF OPEN: 25 checks pass, record among them; open slack (-115.86 ps at SS on
       ``sq_in_first`` to ``xo_data[213]``, 41 of 14,082 endpoints; output setup -5.8 ps),
       electrical (12 slew pins) and clocks (115.86 ps on one clock pin at TT); power 45.03 mW
   * - Our scripts
     - scan shift passes; physical targets fail on utilization (57.3% against 46%); SLVT 4.1%,
       IR drop 0.62% on VDD and 0.51% on VSS against 1%

Every figure equals run lg-12's. The verdicts and the open items' lines are in
``lg-13-signoff.txt``.

During the partition's ECO the top's detailed route of run top-13, started at 6 threads beside
it, was killed by the kernel's out-of-memory guard at 28.9 GB (see run top-13).
