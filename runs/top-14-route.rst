Top: the first make signoff, with the partition's routed views and the new grid
===============================================================================

``make signoff`` started in the main checkout at commit db7ca94 on 2026-12-23 at 03:52 UTC.
The partition's build steps were kept by their content keys from run lg-13, whose stages ran
from an empty build folder with the same inputs (record lg-13-rebuild), so its build part took
2 s; its sign-off, scan shift and physical targets ran again. The top was built from synthesis
with the partition's routed views of run lg-13 for placement, tree and ECO (the sign-off run's
copy of them, as ``make signoff`` does), the grid of commit 2cd47a8 and the RTL of a428f8b.
Commits 20988f4 and 2959bbf (the ECO in two stages and the touched-net rule, record top-13-eco)
were made in the same checkout while the top's earlier steps ran; the ECO stages read them when
they started. Steps ran at 4 threads, detailed route and ECO at 12. Figures are at the slow
corner in func mode, placement parasitics up to the tree and global-route parasitics after it,
unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS
     - Hold
     - Notes
   * - After placement repair
     - -9.53 ps (the flow's mode)
     -
     - 803 s resize, 460 s repair
   * - After the tree and repair
     - -82.9 ps, -2.45 ns
     - +5.7 ps, 2,429 hold buffers
     - run top-13: -105.2 ps and 3,668 hold buffers, balanced to the tree abstract
   * - Global route
     - -82.4 ps, -8.23 ns
     - -3.6 ps
     - no overflow after extra rounds (run top-13: -88.9 ps, -16.5 ps)
   * - Detailed route, iterations 0 to 15
     -
     -
     - 42,836, 12,730, 11,493, 865, 167, 65, 44, 29, 29, 22, 19, 11, 11, 10, 10 and 10 left at
       the bound; 6,309 s, 37.2 GB peak; 1,233,679 um of wire, 1,105,217 vias. The ten are
       shorts and spacing on M5 and M6 at x = 9.74 to 9.96 um, y = 369 to 453 um (the west
       strip beside ``u_lg2`` and ``u_lg3``), and one M3 spacing at (107.96, 233.68)
   * - Final report (the flow's own mode, extracted)
     - -117.62 ps, -23.60 ns
     -
     - run top-13: -148.74 ps

ECO on the routed top
---------------------

The ECO's own report, with placement-estimated wires for the nets that repair touches:

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS, TNS, failing
     - Fast hold
     - Slew, capacitance
   * - Before repair
     - -117.6 ps, -23.60 ns, 507
     - -12.3 ps, 471 endpoints
     - 2,626 pins, 12 pins
   * - After slew and capacitance repair
     - -116.1 ps, -17.51 ns, 399
     - -17.8 ps, 482 endpoints
     - 5 pins, 0
   * - After setup (100 moves) and hold repair
     - -59.5 ps, -0.79 ns, 37
     - +10.0 ps
     - 5 pins, 0

Repair inserted 954 buffers in 744 nets for slew and capacitance, 9 for setup and 1,722 for
hold, and resized 410 and 1,147 cells (1,124 of them to another threshold voltage). 7,329 nets
were touched and 4,643 lost their wires; 144,175 of 147,976 fillers and decaps went back and
31,961 one-site fillers filled the rest. The route's first pass stopped on no pin and left
27,949 violations.

Pictures: ``vperm_congestion_M4_top14.png`` and ``vperm_congestion_M7_top14.png`` (the global
route's congestion on M4, where the spine's two dense areas lie, and on M7, where the outer
partitions cross and the new grid's M7 band runs through the sensor's gap).

The ECO's route stopped twice and was then stopped by hand:

- Try 1 (27,949 and 2,377 violations after passes 0 and 1, 28 minutes) stopped in pass 2 with
  DRT-1231 on ``u_spine.u_arb.g_lane[5].u_lane.store_row[2][17]$_DFF_P_/SE``, again a flop's
  scan-enable pin on a net that repair had not touched (``scan_en_tree_1_406``). The stage named
  the net and started try 2.
- Try 2 left 27,953, 2,364, 1,656, 285, 229, 224, 222, 221, 221, 217, 217 and 217 violations after
  passes 0 to 11. It was stopped there, with 18 passes left to its bound of 30 and no progress in
  the last five, so that the sign-off could run in this session (``make signoff`` stopped with
  it, at 08:32 UTC). Of the 217, 112 are M6 shorts, 58 M7 shorts, 20 M4 and 13 M5 shorts and 12 V6
  cut spacing; 94 name a partition as one side (57 ``u_lg2``, 34 ``u_lg1``, 3 ``u_lg0``). They lie
  at y = 80 to 100 um (the channel between ``u_lg3`` and ``u_lg2``, whose edge is at 83.43), 400 to
  410 um (between ``u_lg1``, edge 407.97, and ``u_lg0``), 330 to 340 um (``u_lg1``'s south edge at
  332.64) and 110 to 160 um over ``u_lg2``: where the outer partitions' nets climb from the
  channels to M7 to cross the inner ones. The base route had none there. Of the 2,686 cells that the ECO
  added (fillers aside), 1,377 lie at the spine's height, 1,057 at the partitions' heights (so in
  the strips beside them), and 101 and 151 in the channels between ``u_lg1`` and ``u_lg0`` and
  between ``u_lg3`` and ``u_lg2``, counted against the base's instance names.

The repaired database (``5_eco_repair.odb``) is kept, so a later route of it needs no repair.
The base route of this run (10 violations) was signed off instead; see top-14-signoff.txt.
