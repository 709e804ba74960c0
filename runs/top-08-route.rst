Top: a spine that routes globally, and a detailed route that did not converge
=============================================================================

The top of the frozen RTL with the placed and tree views of run lg-08, built in second clones of
commit b30b309 with only the spine's share of its rows changed, and from the global route on with
the settings of this record's commit. Figures are at the slow corner in func mode (``scan_en``
low), with placement parasitics up to the tree and global-route parasitics after it, unless named
otherwise. Steps ran at 4 threads, detailed route at 8.

Cause. At 50% of the rows (spine 144.18 um, run top-07) the overflow after 20 rounds lay within
8 um of x 78 um over the spine's whole height. The grant loop's placement region ends at
x 76.12 um and the rest of the arbiter's region begins there, and counting the nets whose pins
lie on both sides of a vertical line through the spine gives:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 30
     - 40
     - 50
     - 60
     - 70
     - 78
     - 86
     - 100
     - 120
   * - Nets across
     - 2,592
     - 3,224
     - 2,354
     - 2,454
     - 3,487
     - 5,731
     - 4,463
     - 2,153
     - 1,306

The spine's horizontal capacity at that line, with the reserves of M2, M4 and M6, is about 6,000
tracks, so the line was full. More height gives every horizontal line more tracks.

.. list-table::
   :header-rows: 1

   * - Variant
     - Spine, die height
     - After the tree: setup, hold, hold buffers
     - Global route overflow
   * - Spine 50%, M2 reserve 35% instead of 50% (top-07's database)
     - 144.18, 462.24 um
     - as top-07
     - 2,249, 1,447, 1,174, 1,080, 1,564 after 5 to 25 rounds; stopped
   * - Spine 45%
     - 159.57, 477.63 um
     - -90.9 ps (54 endpoints, -0.88 ns), +8.4 ps, 3,685
     - stopped before its first round, once 42% had converged
   * - Spine 42%
     - 170.64, 488.70 um
     - -92.0 ps (130 endpoints, -1.84 ns), +4.9 ps, 3,390
     - 363 after 5 rounds, 23 after 10, none after 11 (7 min 43 s)

At 45% the power grid stopped first (PDN-0185): the sensor's three M8 straps continue the top's
pattern, which there began 9.1 um above the sensor's edge and left no room in its 16 um. The grid
now moves the top's pattern to the sensor's edge when that happens (``flow/vperm/pdn.tcl``); at
42% and 50% nothing changes.

Repair at global route. With the spine at 42%, the stage's slew repair (175 buffers on 106 nets)
was followed by an incremental reroute of 13 minutes, after which hold repair counted 1,846
failing endpoints, the worst -221.9 ps on the scan input of ``u_spine.u_seq.ixb_mask_q[0][23]``.
After 400 iterations and 333 buffers it still read -211.6 ps (TNS -78.1 ns), and the stage was
stopped. A global route of the same tree database with two rounds and no repair, timed the same
way, read hold at -2.5 ps at fast and +9.2 ps at slow, and +32.4 ps on that scan input at both
parasitics. The misses therefore did not come from the route itself, and whether the slew
repair or its incremental reroute caused them was not found. Repair at global route is now off
(``TOP_GRT_REPAIR``), and the stage was run again without it.

Global route without repair (spine at 42%): no overflow after 11 rounds, then antenna repair
with no violation left. At global-route parasitics it reads, in func mode::

   worst slack max -112.1, tns max -14869.6, worst slack min -48.6, tns min -1760.8
   setup violations 530, hold violations 126
   Design area 57823 um^2 70% utilization.

Hold after the full route (-48.6 ps on 126 endpoints) is worse than after two rounds (-2.5 ps),
but far from the -222 ps that followed the repair.

.. image:: vperm_congestion_M4.png
   :alt: M4 usage at global route with the spine at 42%, highest in two columns of the spine

The M4 map (``make top-congestion TOP_CONGESTION_LAYER=M4``, 64 colours) shows the spine's two
dense columns, the grant loop's region and the arbiter's, near their M4 capacity after the
reserve, and the rest of the spine at half of it or less.

Detailed route (``make top-route``, 8 threads) started from this database. Track assignment
and the first pass (32 minutes of it) took 38 minutes and left 102,005 violations, against
13,377 for the partition (run lg-08), with about 31 GB of memory at its peak. The next two
passes took about 45 minutes each and left 72,686 and 73,460, so the route was not converging
and was stopped during the fourth pass. There is therefore no top GDS, no sign-off run of the
top, no flat timing on extracted parasitics and no run of our own scripts on a routed top from
this run. The router's violation reports by type come only from its fifth pass on, so which
rules and places dominate was not read.

The two dense columns of the M4 map were the first suspect. With the grant loop's and the
arbiter's regions at 42% density instead of 52% and 55% (same spine), placement spread them
over x 21.74 to 131.63 um instead of 21.74 to 108.36 um, but the tree's hold repair then needed
7,151 buffers instead of 3,390, and after the tree setup read -140.2 ps (581 endpoints, TNS
-16.8 ns) against -92.0 ps. Its global route ended without overflow too (249 after 5 rounds, 8
after 10), with more demand on M2 (40.1% against 36.5%) and setup -132.3 ps and hold -57.5 ps
on 410 endpoints at global-route parasitics. It is no better start for detailed routing, and
it was not routed further.
