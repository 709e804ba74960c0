CI from a clean checkout, commit c778f16
========================================

We ran ``.ci/run`` from a fresh clone of commit c778f16 with an empty home folder, with
``FOLD_ALUS`` back at 8. It passed in 23 minutes 19 seconds on 15 cores shared with a top
placement run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Routing proofs
     - 12 claims pass
   * - Bench, both levels
     - lock and design pass, bench OPEN: 9 of 10 runs pass, ``stall`` is the listed miss
   * - Four-state run
     - pass
   * - Partition synthesis
     - 31,341 cells, 5,119 um2 with the banks
   * - Partition placement
     - 54% utilization, WNS -316.39 ps, TNS -168.3 ns at detailed placement, no repair
   * - Partition floorplan check and early sign-off
     - every check passes, SIGNOFF PARTIAL
   * - Top synthesis
     - 64,328 cells in the top's own logic
   * - Top floorplan check and early sign-off
     - every check passes, SIGNOFF PARTIAL; sensor at (89.424, 178.800) with its M4 pins on
       track

The partition's placed figures equal those of run lg-02 at detailed placement (-316 ps and
-168 ns), as the flow repeats at a fixed thread count. Bench figures are unchanged from run
ci-01.
