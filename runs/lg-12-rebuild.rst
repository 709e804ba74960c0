Partition: rebuilt again, with the ECO steps shared with the top
=================================================================

The frozen partition RTL with the flow of commit 8bcdc1f, whose ECO stage
(``flow/vperm_lg/eco.tcl``) takes its steps from ``flow/common/eco.tcl``, shared with the
top's new ECO, and restores fillers from the changed cells only. Built from an empty build
folder by ``make -j1 lg-abstract lg-abstract-cts lg-eco lg-views`` (the ECO ran once with the
commit's scripts under the earlier stage key, and once more inside ``make signoff``, whose key
names the shared file; both gave the figures below), then signed off by the ``lg-signoff`` part
of ``make signoff`` on commit 8bcdc1f. Steps ran at 4 threads, detailed route and ECO at 8.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placed abstract written
     - about 8 minutes after the start
   * - ECO, in the session (placement parasitics for the new wires)
     - before: -170.8 ps slow, 70 slew pins; after repair: -19.7 ps slow, 8 slew pins
   * - ECO: fill and route
     - 1,846 nets touched, 1,741 wires removed, 241 spacing rules cleared; 39,703 fillers and
       decaps noted, 39,486 restored, 1,235 one-site fillers added; route to 0 violations
   * - ECO, final report (extracted)
     - setup -116.3 ps slow, TNS -13.78 ns over 1,159 endpoints (the flow's own mode, with
       ``scan_en`` free); fast +68.7 ps; hold +26.8 ps slow, +8.5 ps fast; 40,380 cells, SLVT
       4.1%, 57.3% of the rows beside the banks
   * - Sign-off command, full run (``make signoff``, part lg-signoff)
     - SIGNOFF OPEN: 25 checks pass, record among them; open slack (-115.86 ps at SS on
       ``sq_in_first`` to ``xo_data[213]``, 41 of 14,082 endpoints, 0.84 ns in all; output
       setup -5.8 ps on 13 of 808), electrical (12 pins over the 0.32 ns slew limit, worst
       0.349 ns) and clocks (115.86 ps on 1 of 6,823 clock pins at TT)
   * - Our scripts (``make signoff``): scan shift, physical targets
     - scan shift passes; physical targets fail on utilization (57.3% against 46%)

The extracted setup is 96 ps worse than the ECO's own estimate after repair: the new wires are
estimated from the placement during repair, and the figure after routing and extraction is the
one that counts. Against run lg-09's sign-off the only change is the worst setup slack
(-115.86 against -116.5 ps).
