CI from a clean checkout, commit 6c4d3c1
========================================

We ran ``.ci/run`` from a fresh clone of commit 6c4d3c1 with an empty home folder. It passed in
20 minutes 2 seconds on 15 cores shared with other runs. This is the first run with
``FOLD_ALUS`` = 4.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Routing proofs
     - 12 claims pass, 13 s
   * - Bench, both levels
     - lock and design pass, bench OPEN: 9 of 10 runs pass, ``stall`` is the listed miss
   * - Four-state run
     - pass after 188 cycles
   * - Partition synthesis
     - 29,570 cells, 4,968 um2 with the banks
   * - Partition placement
     - 53% utilization, WNS -367.67 ps, TNS -155.9 ns at detailed placement, no repair
   * - Partition floorplan check and early sign-off
     - every check passes, SIGNOFF PARTIAL
   * - Top synthesis
     - 63,979 cells in the top's own logic
   * - Top floorplan check and early sign-off
     - every check passes, SIGNOFF PARTIAL; channels 8.046 and 7.806 um, strips 9.744 and
       9.696 um, spine 56.184 um

Bench figures: ``gather_epc`` 16, ``gather_transpose_epc`` 4.15, ``gather_bitreverse_epc``
4.15, ``slide_bpc`` 1,012.1, ``compress_bpc`` 1,024, ``slide_latency`` 8.

The worst partition paths::

   sq_in_sew64 (port) -> stages 0 to 2 -> xo_data[251]     -367.67 ps
   sq_gnt_row[2] (port) -> g_bank[0].u_bank.u_mem            -14.89 ps

With four fold ALUs the partition lost 1,771 cells against run lg-02 but placed 52 ps worse
before repair. The worst path is the same family, a slot control used in its arrival cycle.
The spine's cells fill its 56 um band and spill into the channels and strips, because the
floorplan still sizes the spine for the first synthesis.
