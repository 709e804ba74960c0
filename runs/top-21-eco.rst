Top: the RTL's fourth change laid out with the ECO stage, and signed off
========================================================================

The top of commit 12d036d (masked slide-downs that owe their last write, and compress writes that
may run a cycle late, record ci-11) was built from synthesis to the routed ECO in one make
(``make -j1 top-eco`` with ``TOP_LG_VIEWS``, ``TOP_LG_TREE_VIEWS`` and ``TOP_LG_ECO_VIEWS`` at
``build/signoff/lg_views``, as ``make signoff`` builds the top), from 04:33 to 08:04 UTC on
2026-12-25. Synthesis had run at 04:23 in a first start that was stopped after the floorplan and
kept by the second, since its inputs were unchanged. The partition is run lg-16's, unchanged, and
every stage of the top was timed with its routed views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (slow corner, ``func`` unless named)
   * - Synthesis
     - 2 min
     - 72,159 cells, 36,646 um2 with the partitions and the sensor (71,852 in run top-20)
   * - Floorplan
     - 2 min
     - die 186.30 x 510.84 um, 0.54 um taller than run top-20's, as the spine follows the
       synthesized area; channels 8.046 and 7.806 um, strips 9.744 and 9.696 um; the sensor
       moved with the spine, and the bump plan was written again (commit cd02677)
   * - Placement
     - 31 min
     - +0.05 ps after the bounded setup repair (-37.0 ps in run top-20), -303.8 ps in the flow's
       own mode (``scan_en`` into the partitions)
   * - Tree and repair
     - 14 min
     - setup -1.4 ps, hold +5.8 ps after 3,515 hold buffers on 1,866 endpoints (4,872 in run
       top-20); the partitions' ``clk`` pins at 103.1, 88.9, 85.6 and 99.8 ps at the fast
       corner, brought to 103.1, 108.4, 105.0 and 99.8 ps by three delay cells
   * - Global route
     - 13 min
     - no overflow; setup -64.2 ps, TNS -1.58 ns; hold -18.9 ps
   * - Detailed route
     - 80 min at 12 threads, peak 33.2 GiB
     - 41,886 violations after the first pass, 12,181, 10,876, 1,040, 366, 262, 207, 170, 138,
       102, 43, 14, 4, then 3 in the last three passes: two M3 spacing markers and one M4 short
       left, which the ECO route removes
   * - Final report and GDS
     - 6 min
     - setup -70.8 ps (163 endpoints, TNS -4.60 ns), hold -16.2 ps at SS; at FF hold -29.0 ps
       (1,595 endpoints); 2,941 slew and 24 capacitance pins over their limits
   * - ECO repair
     - 4 min
     - slew repair 1,066 buffers in 784 nets and 451 resizes, setup repair 168 resizes (148 to
       another threshold voltage), hold repair 605 buffers; after: setup -32.0 ps (3 endpoints),
       hold +15.0 ps at SS and +10.0 ps at FF, 5 slew pins
   * - ECO route
     - 51 min at 12 threads, peak 33.3 GiB
     - one try, every net's wires removed and routed from the guides: 39,262 violations after the
       first pass, 11,051, 9,554, 558, 116, 65, 15, 9, then 0: none left; 1,240,384 um of wire
   * - ECO's final report, GDS and stage report
     - 8 min
     - setup -64.4 ps (58 endpoints, TNS -0.89 ns), hold +2.8 ps at SS; at FF setup +134.4 ps,
       hold -1.7 ps (1 endpoint); 86,418 cells, of them 20,638 buffers and 2,223 SLVT (2.6%),
       13,167 um2 of cells

Picture ``vperm_routed_top21.png`` (the routed ECO).

The whole build took 3 h 31 min, against 4 h 18 min for run top-20, mostly because the detailed
route of the base converged in 80 minutes instead of 101. The tree needed 3,515 hold buffers
against 4,872; the cause of the rise since run top-14 (2,429) is still not found.

Sign-off and our scripts on the routed ECO
------------------------------------------

``make signoff SIGNOFF_BUILDS=top-signoff`` with the top's scripts ran at commit 5976507, whose
flow and RTL are those of 12d036d, from 08:15 to 08:51 UTC, four parts at a time. The top's
sign-off command ran with ``--record`` (``SIGNOFF_RUN_top-signoff`` given on make's command line),
so it wrote the top's rows of ``runs/signoff.csv`` from this database. The partition's verdict is
that of run lg-18. The verdict lines and each check's status are in ``top-21-signoff.txt``.

::

   alarm            PASS     41 s  ALARM PATH PASS
   flat-func-slow   FAIL    161 s  FLAT TIMING FAIL func slow (1 failures)
   targets-top      FAIL    218 s  PHYSICAL TARGETS vperm: FAIL (2)
   flat-func-fast   FAIL    152 s  FLAT TIMING FAIL func fast (1 failures)
   flat-shift-slow  PASS    150 s  FLAT TIMING PASS shift slow
   flat-shift-fast  FAIL    139 s  FLAT TIMING FAIL shift fast (1 failures)
   budgets          FAIL      3 s  PARTITION BUDGETS FAIL (4 failures)
   scan-top         PASS   1195 s  SCAN SHIFT PASS
   top-signoff      FAIL   2149 s  SIGNOFF FAIL vperm (not signed off): 24 passed; failed: rtl, clocks; open: slack, electrical, levels

The sign-off command passes 24 checks, among them drc, lvs, routing, ir, gatesim (24 of 24),
crossings (8 of 8), equiv and bench. It fails on ``rtl`` and ``clocks``, which had no pending
row, and is open on slack, electrical and levels (the partition's verdict). Both now have rows in
``signoff/pending`` with the figures below. Record wrote 19 figures of the top's rows in
``runs/signoff.csv`` from this database.

- Slack: setup -46.8 ps at SS in func mode on 58 endpoints (-0.82 ns), the input ``op_valid``
  into ``u_lg0``'s ``op_valid`` pin; hold -1.7 ps at FF on one endpoint
  (``u_seq.nx_last_lanes[28]`` into ``u_seq.lanes_move[28]``). Run top-20 read -48.2 ps on
  ``u_seq.net_compress`` and -6.5 ps.
- Electrical: 130 pins over the 0.32 ns slew limit at SS (worst 0.437 ns), against 106.
- Clocks: 6 of 13,845 clock pins over the 60 ps clock slew limit at typical (worst 72.5 ps, a
  leaf of ``u_seq.ixb_mask_q``), where run top-20 passed.
- RTL: the register-by-register comparison of the final netlist with the RTL fails. 2,367 of
  12,125 registers' next states and 8 partition inputs (``sq_out_sew64`` and ``sq_out_stage`` of
  every partition) differ, 1,620 registers of the RTL find no partner and 6 are undecided. Most
  of them are in the gather arbiter, whose RTL did not change, and in the sequencer. The same
  check passed on run top-20. On the same netlist ``equiv`` (final netlist against its
  synthesis) passes, and so do the 24 gate-level runs of the bench. We have not found the cause,
  and the check is listed as open.
- Flat timing: func slow setup -122.8 ps on 104 endpoints, ``op_valid`` into ``u_lg0``'s operand
  queue clock gates and ``ix_valid`` into ``u_lg3``'s index queue clock gates; hold -1.7 ps at
  FF on the sign-off endpoint; shift slow passes.
- Budgets: 1,353, 217, 1,022 and 235 port checks miss in the four placements (1,166, 665, 609
  and 872 in run top-20). The worst is ``sq_in_pop_ix``, 111.8 ps late at ``u_lg0`` against the
  top's budget.
- Our IR estimate: 3.81% on VDD and 2.81% on VSS against 2% (2.84% and 1.90% in run top-20),
  with 265.4 mW at the slow corner. The sign-off command's ``ir`` passes every rail.
- Alarm path 25.8 ps at SS, scan shift through every chain, SLVT 2.6%, channels and strips as
  before: pass.

Not run here: ``make signoff`` from an empty build folder in one call.
