Partition: the frozen partition rebuilt from a clean build folder
=================================================================

The partition was built again from synthesis in an empty build folder, with the flow of commit
d8bb7ab, whose partition flow and RTL are those of runs lg-08 and lg-09 (the RTL change of commit
a428f8b touches only the spine). It ran as ``make lg-views``, the chain that ``make signoff``
starts with, and ``make lg-abstract`` and ``make lg-abstract-cts`` beside it wrote the placed and
tree abstracts for run top-10. Steps ran at 4 threads and detailed route at 8, as in run lg-08.

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - Run lg-08
   * - Tree, after repair (slow setup, hold; fast setup, hold)
     - -11.0 ps (TNS -0.06 ns, 15), +24.2 ps; +81.6, +9.5 ps
     - the same
   * - Global route, after repair
     - -139.2 ps (TNS -1.00 ns, 30), +23.3 ps; +80.3, +4.6 ps; 40,278 cells, SLVT 4.0%
     - the same
   * - Detailed route, violations after iterations 0 to 7
     - 13,377, 2,241, 1,634, 54, 26, 25, 25, 0
     - the same
   * - Final, extracted
     - -170.8 ps (TNS -2.36 ns, 93), +15.4 ps; +64.0, +6.7 ps; 57.2% beside the banks
     - the same

Every figure equals run lg-08's, so the partition's flow repeats exactly at its thread counts.
The detailed route took 2 h 24 min here against 1 h 35 min in run lg-08, with the top's
placement and tree running beside it.

The ECO stage (``make lg-eco``) started on this database and had repaired slew down to 8 pins
when it was stopped in its detailed route: with the top's detailed route beside it, the machine's
48 GiB were full (the top's route at 32 GB, the ECO's at 15.5 GB). The ECO, the routed views and
the partition's sign-off run were therefore not repeated here; run lg-09's stand.
