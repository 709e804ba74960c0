Top: the spine's own clock tree, hold repair, and a global route that needed a taller spine
==========================================================================================

The top of the frozen RTL with the placement flow of run top-05 (4 threads), the partition's
placed and tree views of run lg-08, in the checkout; then the clock tree in three forms and the
global route. The taller spine ran in a second clone of the same commit, with the views of
run lg-08. Figures are at the slow corner in func mode (``scan_en`` low) with placement
parasitics, unless named otherwise.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS, failing
     - Hold WNS, TNS, failing
     - Overflow
   * - Placement after the bounded repair, spine 121.77 um
     - -11.7 ps, -0.09 ns (flow's mode: -275.7 ps on ``scan_en``)
     -
     -
   * - Tree builder's own tree, no hold repair
     - -134.9 ps, -1.54 ns, 98
     - -76.5 ps, -67.4 ns, 3,672
     - 59,389 after 5 rounds (M4, M6 keep 25%)
   * - Spine's own tree, chains regrouped, hold repair
     - -63.3 ps, -1.13 ns, 88
     - +6.5 ps, 3,395 hold buffers
     - 47,381 after 5 rounds, 39,886 after 10 (25%)
   * - Same, M4 and M6 keep 10%
     -
     -
     - 39,473, 34,618, 39,623, 34,060 after 5, 10, 15, 20 rounds; stopped
   * - Spine 144.18 um (50% of its rows), same tree and repair, 10%
     - -172.2 ps, -1.28 ns, 34 (placement -14.9 ps)
     - +6.5 ps, 4,091 hold buffers
     - 4,108, 3,249, 1,937, 2,145 after 5, 10, 15, 20 rounds; not finished

Clock tree. With the partitions' clk pins on the clock net, the tree builder put the four pins
and the 35 clock gates on one branch and brought every branch of the spine up to the partitions'
insertion delay with 131 delay buffers on the branches themselves: the clock gates stood 16 to
21 cells from the port and the spine's registers at a mean of 587 ps, sharing little of their
path, so the derates worked on nearly all of it. The clock balance report had printed 283 to
625 ps, but with both corners loaded its columns came from different corners; at slow alone
the spine spans 545 to 625 ps. The partitions' pins now leave the net during the tree, get a
branch of their own from the port, and the spine's tree gets a common delay at its root
(``flow/vperm/partition_clock_*.tcl``): spine registers at a mean of 404 ps, partition pins at
116 to 161 ps. Most hold misses were scan steps between leaves (2,772 of 3,641 at fast), and the
chains now change leaf 263 to 322 times instead of 2,452 to 2,802
(``flow/vperm/scan_regroup.tcl``). These figures were first measured on copies of this
placement outside the flow, then through the flow's own steps.

Global route. Each round of 5 took 7 to 15 minutes. Nearly all overflow was horizontal, in a
column between x 84 and 108 um from the inner partition ``u_lg2`` to ``u_lg1``: spine nets of the
sequencer's index buffer and the arbiter lanes, with both pins in the spine's south half
(y 160 to 185 um), detoured south over ``u_lg2`` on M6 and M7 and back, because the spine's own
horizontal tracks there were full. Lower reserves on M4 and M6 moved the count by less than a
fifth; a spine taller by 22.4 um, at 50% of its rows, cut it by a factor of ten at the same
round. What is left after 20 rounds (2,145, all horizontal) lies in one column, x 72 to 84 um
over the spine's whole height: the pin column of the inner partitions and of the outer
partitions' crossings at x 76.8 to 81.6 um meets the spine there, right beside the sensor's
keep-out, which closes M2 and M3 east of it. Placement setup after repair was -14.9 ps there; after the tree it read -172.2 ps on 34
endpoints, which has not been looked into.

Not run: detailed route, GDS and sign-off of the top, flat timing on extracted parasitics, and
our own scripts on a routed top.
