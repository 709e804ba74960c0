Top: the grant loop's feeders in its region, routed with a bound
=================================================================

The top of the RTL of commit a428f8b with the flow of commit 5b5582e: every gather-arbiter
register whose loads are more than half grant-loop gates joins the loop's region
(``TOP_LOOP_FEEDERS`` = ``u_spine.u_arb.*``; 3,662 registers, most of them the lanes' index
store ``store_row`` and ``store_bank``, with ``entry_group`` and the window's ``from_head``), and
the grant select's region is sized at 0.30. Regions: select x 21.76 to 44.28 um, loop 44.28 to
113.94 um (3,732 um2 of cells), arbiter 113.94 to 139.54 um. Built in a clone with the placed
and tree abstracts of run lg-11 (variant B). Figures are at the slow corner in func mode, with
placement parasitics up to the tree and global-route parasitics after it. Steps ran at 4
threads, detailed route at 12.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS
     - Hold
     - Notes
   * - Placed, after the bounded repair
     - -1.22 ps (-417 ps before)
     -
     - 72,263 cells synthesized
   * - After the tree and repair
     - -105.2 ps, -4.03 ns
     - -0.1 ps, 3,668 hold buffers
     - cell area 58,435 um2
   * - Global route
     - -89.5 ps, -8.85 ns, 303 endpoints
     - -16.5 ps
     - no overflow after 7 extra rounds; demand 2,116,873, wire 1,389,791 um
   * - Flow's final report
     - -136.45 ps, -26.52 ns
     -
     - on the route with its violations left

The failing families at global route (``make top-paths``)::

   -89  135  u_spine.u_arb.g_lane[].u_lane.slot_age[] -> u_spine.u_arb.g_lane[].u_lane.slot_onehot[]
   -89    1  ix_valid -> u_lg3/ix_valid
   -83       u_lg0/xo_tag[] -> network stage registers g_butterfly first*
   -70       u_spine.u_arb.g_lane[].u_lane.slot_age[] -> u_spine.u_arb.g_lane[].u_lane.slot_age[]
   -36       u_spine.u_arb.from_head[] -> u_spine.u_arb.g_lane[].u_lane.slot_onehot[]

``from_head``'s refills, the worst paths of run top-10 at -121 ps, read -36 ps. The detailed
route, bounded to iterations 0 to 4 at 12 threads, left 43,046, 13,503, 12,454, 1,392 and 723
violations after passes 0 to 4 (run top-09: 13,231 after pass 4), in 4,164 s; the final step
took 335 s and the GDS holds the partition's GDS.

.. image:: vperm_congestion_M4_top11.png
   :alt: Global-route congestion on M4 of run top-11

A variant A that moved only ``from_head`` (12 registers) into the loop's region, with the
select at 0.30, read -78.2 ps after the tree with 6,931 hold buffers, and its global route kept
50 overflows after 60 rounds (demand 2,424,371) and stopped there (GRT-0116).

Not done here: sign-off, flat timing and our own scripts on this top, and any repair after the
route; the top was built with the partition's placed abstract.
