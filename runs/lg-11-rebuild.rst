Partition: rebuilt from an empty build folder through the ECO and sign-off
===========================================================================

The frozen partition RTL with the flow of commit bd48695, built from an empty build folder by
``make -j1 lg-abstract lg-abstract-cts lg-eco lg-views`` and then ``make lg-signoff``, on one
machine of this workplace's ``chip`` kind. Steps ran at 4 threads, detailed route and ECO at 8.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Equal to
   * - Synthesis
     - 31 s
     -
   * - Global route
     - setup -139.2 ps, TNS -1.00 ns (30 endpoints)
     - run lg-10
   * - Detailed route
     - 13,377 violations after the first pass, 0 after iteration 7, 4,289 s
     - run lg-08
   * - ECO (``flow/vperm_lg/eco.tcl``)
     - route 6,380 to 0 in 775 s; setup -116.9 ps at slow, TNS -13.78 ns over 1,159 endpoints,
       most of them from ``scan_en`` in the flow's own mode; hold +26.8 ps slow, +8.5 ps fast
     - run lg-09
   * - Sign-off command, full run on the ECO
     - SIGNOFF FAIL: 24 checks pass; slack, clocks and electrical open on their pending rows;
       record fails
     - run lg-09, apart from record

The record check failed because the bench's transpose and bit-reversal gather figures had
changed with the RTL of commit a428f8b (8.54 elements a cycle against the recorded 4.15). They
were recorded at both levels by ``signoff run ... --only lock,design,bench --record``
(commit 0b3b186). No other figure differs from run lg-09's.
