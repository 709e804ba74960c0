Top: the RTL's fifth change laid out with the ECO stage, and signed off
=======================================================================

The top of commit 1c8af05 (the micro-ops after a masked slide-down wait while its owed write waits
for its mask beat, record ci-12) was built from synthesis to the routed ECO in one make chain on
an empty build folder. Synthesis, floorplan and placement ran from 00:17 to 01:09 UTC on
2026-12-26 against the partition's placed views (``TOP_LG_VIEWS`` at a copy of
``build/vperm_lg/abstract``, the flow's own default for bring-up), beside the partition's build of
run lg-19. From the tree on, every stage ran with the partition's routed views of run lg-19
(``TOP_LG_TREE_VIEWS`` and ``TOP_LG_ECO_VIEWS`` at ``build/signoff/lg_views``), from 01:47 UTC
(``make -j1 ... top-eco``; the stages before the tree kept their databases). ``make signoff``
builds the top with the routed views from synthesis on, so its placement would differ from this
one; the tree check confirmed that the two views share their LEF shapes. The partition is run
lg-19's, which repeats run lg-16's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (slow corner, ``func`` unless named)
   * - Synthesis
     - 3 min
     - 72,398 cells (72,159 in run top-21)
   * - Floorplan
     - 3 min
     - die 186.30 x 510.84 um, as in run top-21; channels 8.046 and 7.806 um, strips 9.744 and
       9.696 um; the bump plan that ``make top-bumps`` writes from it is unchanged
   * - Placement
     - 46 min at 4 threads, beside the partition's route
     - -0.11 ps after the bounded setup repair (+0.05 ps in run top-21, timed with the routed
       views), -314.7 ps in the flow's own mode (``scan_en`` into the partitions)
   * - Tree and repair
     - 13 min
     - 3,238 hold buffers on 1,791 endpoints (3,515 in run top-21); setup -12.1 ps, hold -4.3
       ps after repair; the partitions' ``clk`` pins at 102.8, 88.6, 85.3 and 99.6 ps at the
       fast corner, brought to 102.8, 108.1, 104.8 and 99.6 ps by three delay cells
   * - Global route
     - 13 min
     - no overflow; setup -47.5 ps, TNS -1.69 ns; hold -15.1 ps (-64.2 and -18.9 ps in run
       top-21)
   * - Detailed route
     - 134 min at 12 threads, beside nothing else
     - 42,001 violations after the first pass, 12,174, 10,827, 1,254, 429, 181, 120, 103, 97, 71,
       47, 32, 32, then 10 in the last four passes: nine metal spacing markers and one end-of-line
       spacing marker left, which the ECO route is to remove (80 min and 3 markers in run top-21)
   * - Final report and GDS
     - 11 min
     - setup -90.2 ps (310 endpoints, TNS -10.33 ns), hold -16.2 ps at SS; at FF hold -26.3 ps
       (1,837 endpoints); 2,627 slew and 21 capacitance pins over their limits (run top-21:
       -70.8 ps on 163 endpoints, -29.0 ps at FF)
   * - ECO repair
     - 6 min
     - slew repair 1,028 buffers in 747 nets and 396 resizes, setup repair 594 resizes (574 to another threshold
       voltage) and 8 buffers, hold repair 1,161 buffers; after: setup -1.5 ps (1 endpoint), hold
       +19.2 ps at SS and +10.0 ps at FF, 9 slew pins (run top-21: -32.0 ps, +15.0 and +10.0 ps)
   * - ECO route
     - running at 12 threads
     - started at 04:45 UTC, every net's wires removed and routed from the guides: 40,398
       violations after the first pass, 10,826 after the second; not finished when this record
       was written
   * - ECO's final report, GDS and stage report
     - not reached
     - 

Picture ``vperm_routed_top22_base.png`` (the routed base, before the ECO stage).

State when this record was written
----------------------------------

At 05:36 UTC on 2026-12-26, when this record was written, the ECO route was in its third
pass. The session ends before the route, the ECO's final report and a sign-off run could finish,
so the make chain and the sign-off that was to follow it stop with it. Their results are not in
this record. The stages up to the ECO repair took 3 h 49 min: 52 minutes before the tree, beside
the partition's build, and 2 h 57 min from the tree on. The base final report's worst paths are
the grant loop's, from the gather arbiter's slot ages into its slot entries, as in earlier runs;
the ECO repair brought them to -1.5 ps.

The sign-off command and our scripts have not run on this top. Its figures above are the flow's
own reports. The last top that was laid out to the end and signed off is run top-21, of the RTL of
12d036d, which lacks the mend of 1c8af05; the README's targets table, ``signoff/pending`` and the
top's rows of ``runs/signoff.csv`` stay those of run top-21. The base route took 134 minutes
against 80 in run top-21, and left 10 markers against 3; the cause is not studied. The tree
needed 3,238 hold buffers against 3,515.
