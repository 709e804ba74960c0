Top: the registered grant select, placed, routed globally and in detail
=======================================================================

The top of the RTL of commit a428f8b, whose gather arbiter registers its picks and runs the
grant select a cycle later, with the flow of commit 560f992: the select and the grant registers
in a region of their own west of the grant loop (``TOP_GRANT_DENSITY`` 0.40), region edges on
the rows' sites, and the first M5 strap 2.7 um in from the west edge. It was built in a second
clone from synthesis on, with the partition's placed and tree abstracts of run lg-10 (the same
as run lg-08's) for placement and the tree. Figures are at the slow corner in func mode
(``scan_en`` low), with placement parasitics up to the tree and global-route parasitics after
it. Steps ran at 4 threads, detailed route at 12.

Synthesis and placement
-----------------------

Synthesis gives 72,263 cells (71,385 on the frozen RTL); the pick registers add 673 flops. The
arbiter's regions, from ``arbiter_region.tcl``::

   Grant select region: 353 registers and 6637 gates, 970 um2, in x 21.76 to 38.66 um.
   Grant loop region: 1345 registers and 16497 gates, 2397 um2, in x 38.66 to 80.41 um.
   Arbiter region: 6346 registers and clock gates (14 bare-named) and 7508 gates, 2987 um2, in x 80.41 to 131.33 um.

The select is 6,637 gates; the pick and slot update that stay in the loop are 16,497. The first
detailed placement stopped on the region check (DPL-0033): the regions began at x 21.744 um,
off the 0.054 um sites, and 31 cells of the select were left across its edges. With the edges
on the sites (commit 560f992) it passes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS, failing (func)
     - Hold
     - Notes
   * - Detailed placement, before repair
     - -466 ps, -103.8 ns, 989
     -
     - worst from the sequencer's index queue to ``sq_in_*``; loop paths ``slot_age`` to
       ``slot_onehot`` at -306 ps
   * - After the bounded setup repair
     - -0 ps, 1 endpoint
     -
     - run top-05 on the frozen RTL: -31 ps
   * - After the tree and repair
     - -53.5 ps, -1.51 ns
     - -3.9 ps, 4,894 hold buffers
     - run top-09: -120.7 ps, -11.64 ns, hold +4.9 ps with 7,131 buffers
   * - Global route
     - -121.2 ps, -10.39 ns, 354
     - -40.5 ps, -2.76 ns
     - run top-09: -140.7 ps, -34.86 ns, 840; hold -72.1 ps

Global route ended without overflow after about 14 rounds (660 lines in the congestion report
after 5, 52 after 10; run top-09 needed 21). ``flow/common/timing_report.tcl`` (commit 8cb59e1,
as ``make top-paths`` runs it) gives the failing families. After the tree the worst are the
``ix_valid`` broadcast into the four partitions (-45 to -54 ps, one endpoint each) and the loop's
``slot_age`` paths (-24 ps). At global-route parasitics::

   -121  67  u_spine.u_arb.from_head[] -> u_spine.u_arb.g_lane[].u_lane.slot_onehot[]
   -102  30  u_spine.u_arb.from_head[] -> u_spine.u_arb.g_lane[].u_lane.slot_age[]
    -96  24  u_spine.u_arb.from_head[] -> u_spine.u_arb.g_lane[].u_lane.slot_bank[]
    -62  93  u_spine.u_arb.g_lane[].u_lane.slot_age[] -> u_spine.u_arb.g_lane[].u_lane.slot_onehot[]
    -53  51  u_spine.u_arb.g_lane[].u_lane.slot_age[] -> u_spine.u_arb.g_lane[].u_lane.slot_bank[]
    -50   1  ix_valid -> u_lg0/ix_valid

No path into ``gnt_*`` fails any more. The worst are now the loop's own refills: the window's
``from_head`` register, placed in the arbiter's region east of the loop, drives the candidate
search of all 32 lanes, and the slots' ages feed the picks.

.. image:: vperm_congestion_M4_top10.png
   :alt: Global-route congestion on M4: two hot areas in the spine, the grant select's region in x 22 to 39 um and a band in the grant loop's region

The congestion map on M4 (``flow/vperm/picture.tcl`` on ``5_1_grt.odb``, reduced to 64 colours)
still shows two areas at 90% and more of their capacity: the select's region, and a band about
20 um wide in the middle of the loop's region, over most of the spine's height. The select, now
off the loop's path, still needs its wires: each of the 32 lanes' 21 fields goes to all 16 banks.

Detailed route
--------------

``make top-gds`` ran the route at 12 threads with the bound of run top-09 (iterations 0 to 4).
At this landing two passes had ended:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
   * - Violations, this run
     - 56,418
     - 22,162
   * - Minutes
     - 44
     - 52
   * - Run top-09
     - 71,192
     - 37,869

The first pass ran beside the partition's ECO and the second beside a CI run, so the minutes are
longer than run top-09's (17 and 19). The route's peak so far is 32.7 GB. The flow writes the
violation report only at the end of the route, so where the remaining markers lie, and whether
the west edge's markers are gone with the strap moved, is not known yet.

Not done here: the final report, GDS and sign-off of this route, flat timing and our own
scripts on it, repair after global route and a post-route ECO, and a top built with the
partition's routed views.
