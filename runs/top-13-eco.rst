Run top-13, ECO trials: the route's stop and the touched nets
=============================================================

Source
------

The routed top of run top-13 (flow of commit 847083b, RTL of a428f8b, the partition's placed
abstract), in the second clone that built it. The ECO's scripts were those of commits 20988f4 and
2959bbf, run there by their make targets (``make top-eco-repair``, ``make top-eco``) with the same
views as run top-13. Both trials ran beside the build of run top-14 and were stopped by hand
before that build's detailed route, which needs the machine's memory, so neither is a finished
ECO; they decided how the ECO stage is written.

The stop on a pin without an access point
-----------------------------------------

The first ECO (record top-13-route) stopped in its route's first pass on
``u_spine.u_seq.ixb_fwd_mask[22]$_DFF_P_/SE``. With the repaired database now written by its own
stage (``5_eco_repair.odb``), the flop and its neighbours were read in both databases: the flop
(SDFHx2, at 19.710, 232.740 um, MX) and the 32 cells within 2 um of it have the same cell, place
and orientation before and after repair, and its scan-enable net ``scan_en_tree_1_153`` (28
pins) kept its wires, since repair had not touched it. The cause inside the router was not read.
The route stage now names such a pin's net and starts again from the repaired database with
that net's wires removed too (``eco_route.tcl``, at most three tries). In both trials the first
try stopped on that pin after about six minutes, and the second, with ``scan_en_tree_1_153``
cleared, routed past the point where the first had stopped.

Touched nets
------------

Repair gave the same figures in both trials: setup -45.3 ps (TNS -0.97 ns, 52 endpoints) at slow,
hold +10.0 ps at fast, 13 slew pins and no capacitance pin over the limits, by its own estimate
with placement-estimated wires on the nets it changed. It inserted 886 buffers in 691 nets for
slew and capacitance, 10 for setup and 402 for hold, and resized 427 and 1,063 cells (1,022 of
them to another threshold voltage).

.. list-table::
   :header-rows: 1

   * - Trial
     - Rule for touched nets
     - Nets touched
     - Wires removed
     - Violations after the first pass
     - First pass
   * - 1 (commit 20988f4)
     - every net of a cell with any change
     - 23,099
     - 18,360
     - 48,401; 35,622 at 30% of the second pass when stopped
     - 13.5 min
   * - 2 (commit 2959bbf)
     - every net of a new, removed, moved or resized cell; otherwise only the old and new net of
       each pin that changed net (6,519 pins; 5,409 cells counted in full)
     - 10,966
     - 6,422
     - 26,948; 7,200 at 80% of the second pass when stopped
     - 9.9 min

With the first rule, each buffer that slew repair put on a wide net changed a pin of every load
that it took over, and every other net of those loads lost its wires too. The base route of run
top-13 began at 43,222 violations after its first pass, fewer than the first trial. Both trials
kept 142,212 of 147,675 fillers and decaps and added 49,221 one-site fillers. The clock leaf nets
whose register pins see more than 60 ps of slew at the slow corner are in both counts.

Open
----

No ECO'd top of this run was routed to the end. The build of run top-14 runs the ECO stage as
committed here.
