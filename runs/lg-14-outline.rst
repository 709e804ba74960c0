Partition: the new outline, to the routed database
==================================================

The partition was built from an empty build folder by ``make -j1 lg-abstract lg-abstract-cts
lg-eco lg-views``, started at 22:42 UTC on 2026-12-23 on the flow of commit a0b0078 with its
top and tree changes uncommitted (committed as bc90035). The outline is 166.86 x 83.97 um (section
Floorplan of the specification), the west edge keeps M3 and M5 free along its pins, and the
port budgets were still the ones set by hand. Steps ran at 4 threads, detailed route and ECO at 8.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (slow corner, the flow's own mode with ``scan_en`` free)
   * - Synthesis to detailed placement
     - 7 min
     - 39.2% of the core beside the banks (49.8% on the old outline, run ci-06); floorplan check
       passes, west pins at least 0.192 um apart
   * - Tree
     - 265 s
     - setup -20.7 ps, 3 endpoints; hold met; 38,845 cells, 44.1% beside the banks; two
       registers 43 um from their leaf moved to a leaf 2 to 13 um away
   * - Global route
     - 652 s
     - setup -20.3 ps, 35 endpoints, all of them ``scan_en`` into clock gates; in ``func`` mode
       +0.02 ps, and the input ``sq_in_first`` into ``xo_data[]`` +6.4 ps (-115.9 ps at
       sign-off in run lg-13); 39,041 cells, 5,585 um2, 44.3% beside the banks, SLVT 2.2%
   * - Detailed route
     - 3,480 s, 17.5 GB
     - 11,086 violations after the first pass, 0 after iteration 7 (13,377 and 4,902 s in run
       lg-13)
   * - ECO
     - stopped
     - before repair: setup -11.9 ps, 13 slew pins; after repair -25.7 ps (TNS -47.3 ps), no
       slew pin; 529 nets touched. The route stopped in its second optimization pass with
       ``DRT-1231``: the ``SE`` pin of ``g_prev[7].data[25]``, a flop that repair had not
       touched, had no access point.

The ECO now removes the wires of such a pin's net and routes again, at most twice (commit
3dbba2a), as the top's ECO does between its tries. Before the ECO could run again, the measured
port budgets were committed, which changed the partition's constraints, and the build started
again from the netlist as run lg-15.

The placed views of this run give the partition's outputs a clock tree path of 814 ps, because
the placed database's clock net has no buffers yet. A top placed with them sees the partition's
``xo_`` outputs 800 ps too early (record own-04), so the top of run top-18 was placed with the
tree views, whose path is 322 ps.

The floorplan check was run on this placement with a sensor range of 75.54 to 104.54 um (the old
outline's) and an access width of 0.6 um. It failed both items, as it should: the range's centre
lies at 90.04 um against 100.12 um, and no edge obstruction of 0.6 um exists.
