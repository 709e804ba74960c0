Top: the third RTL change laid out with the ECO stage, and signed off
=====================================================================

The top of commit 25b66eb (the sequencer's ``op_ready`` drop ahead of a short compress, record
ci-10) was built from synthesis to the routed ECO in one make (``make -j1 top-eco`` with
``TOP_LG_VIEWS`` and ``TOP_LG_TREE_VIEWS`` both at ``build/vperm_lg/views``), from 21:55 UTC on
2026-12-24 to 02:13 UTC on 2026-12-25. The partition is run lg-16's, unchanged, and every stage
of the top was timed with its routed views, as ``make signoff`` builds the top. Runs top-18 and
top-19 had used the views of the partition's tree (``abstract_cts``), whose clock latency reads
4 to 16 ps more than the routed views' at the fast corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (slow corner, ``func`` unless named)
   * - Synthesis
     - 148 s
     - 71,852 cells, 36,620 um2 with the partitions and the sensor (71,772 in run top-19)
   * - Floorplan
     - 2 min
     - spine 157.704 um (157.416 in run top-19), channels 8.046 and 7.806 um, strips 9.744 and
       9.696 um; the sensor moved with the spine, and the bump plan was written again
   * - Placement
     - 39 min
     - -37.0 ps on one endpoint after the bounded setup repair (-0.55 ps in run top-19),
       -357.4 ps in the flow's own mode (``scan_en`` into the partitions)
   * - Tree and repair
     - 13 min
     - setup -73.1 ps, TNS -0.29 ns; hold -11.6 ps, TNS -17.6 ps, after 4,872 hold buffers on
       3,123 endpoints (6,886 in run top-19, with the tree views); the partitions' ``clk`` pins
       at 103.0, 88.8, 85.5 and 99.8 ps at the fast corner, brought to 103.0, 108.3, 105.0 and
       99.8 ps by three delay cells; 9 stray registers moved to a nearer leaf
   * - Global route
     - 805 s
     - no overflow; setup -55.6 ps, TNS -2.10 ns; hold -19.1 ps, TNS -0.17 ns
   * - Detailed route
     - 6,039 s at 12 threads, peak 34.6 GiB
     - 41,693 violations after the first pass, 12,209, 10,892, 997, 318, 147, 88, then 5 to 0:
       none left
   * - Final report and GDS
     - 8 min
     - setup -84.9 ps, TNS -9.79 ns (flow's report, partitions on their routed views)
   * - ECO repair
     - 252 s
     - before: setup -84.9 ps (293 endpoints), hold -23.5 ps at FF (222 endpoints), 2,522 slew
       and 16 capacitance pins; slew repair 944 buffers in 726 nets and 438 resizes, setup
       repair 2 buffers and 829 resizes (798 to another threshold voltage), hold repair 620
       buffers; after: setup -11.1 ps (2 endpoints), hold +10.0 ps at FF, 3 slew pins and 1
       capacitance pin
   * - ECO route
     - 3,914 s at 12 threads
     - one try, every net's wires removed and routed from the guides: 40,107 violations after the
       first pass, 11,559, 9,697, 707, 245, 175, 98, then 8 to 0: none left; 1,233,434 um of wire
   * - ECO's final report, GDS and stage report
     - 10 min
     - setup -48.2 ps (63 endpoints, TNS -0.90 ns), hold +3.1 ps at SS; at FF setup +142.9 ps,
       hold -6.5 ps (6 endpoints); 84,423 cells, of them 18,959 buffers and 2,969 SLVT (3.5%),
       13,045 um2 of cells

The detailed route of the base left no marker. The two M6 markers of run top-19 east of the
sensor did not come back in either route, with the spine 0.29 um wider and the sensor moved with
it.

Picture ``vperm_routed_top20.png`` (the routed ECO).

Sign-off and our scripts on the routed ECO
------------------------------------------

``make signoff SIGNOFF_BUILDS=top-signoff`` with the top's scripts ran at commit 57cff9e, whose
flow and RTL are those of 25b66eb, from 02:13 to 02:59 UTC, four parts at a time. The top's
sign-off command ran with ``--record`` (``SIGNOFF_RUN_top-signoff`` given on make's command line),
so it wrote the top's rows of ``runs/signoff.csv`` from this database instead of comparing them.
The partition's verdict is that of run lg-17.

::

   alarm            PASS     57 s  ALARM PATH PASS
   flat-func-slow   FAIL    225 s  FLAT TIMING FAIL func slow (1 failures)
   targets-top      FAIL    307 s  PHYSICAL TARGETS vperm: FAIL (1)
   flat-func-fast   FAIL    206 s  FLAT TIMING FAIL func fast (1 failures)
   flat-shift-slow  PASS    191 s  FLAT TIMING PASS shift slow
   flat-shift-fast  FAIL    190 s  FLAT TIMING FAIL shift fast (1 failures)
   budgets          FAIL      5 s  PARTITION BUDGETS FAIL (4 failures)
   scan-top         PASS   1739 s  SCAN SHIFT PASS
   top-signoff      FAIL   2775 s  SIGNOFF FAIL vperm (not signed off): 24 passed; failed: routing, clocks;
                                   open: slack, electrical, levels

- Function: bench, gate-level runs (24 of 24), coverage, mutants, equivalence, crossings (8 of
  8) and the RTL checks pass on the RTL of 25b66eb.
- drc, lvs and ir pass. routing and clocks pass on every item of their own. Each failed only
  because its pending row, written for the routed base of run top-19, now matches nothing, and
  both rows are removed.
- slack (open): setup -48.2 ps at SS in ``func`` on 64 endpoints, -0.94 ns in all, the worst
  ``u_seq.net_compress`` into ``g_butterfly[0].first01``; hold -6.5 ps at FF on 6 endpoints, the
  worst ``u_seq.ixb_index_q[0][367]`` into ``u_arb.g_lane[30].store_row[2][15]``.
- electrical (open): 106 slew pins at SS in both modes (worst 0.4255 ns at ``_068634_/A``).
- levels (open): the partition's own verdict is OPEN (run lg-17, ``op_valid``).
- record: written, not compared. Against the rows of run top-17 (old outline), die and core
  area grow with the new outline (95,069 and 94,968 um2), excepted endpoints are 302 with the
  ``clk``-side synchronizer of ``rp_rst_n``, setup slack is -48.2 ps (-70.9), hold -6.5 ps
  (-5.5), wire length 1,233,430 um and power 206.5 mW.
- Flat timing: func slow setup -119.0 ps on 198 endpoints (-3.85 ns), ``ix_valid`` from the
  west edge into the enables of ``u_lg3``'s index queue clock gates; func fast and shift fast
  hold -6.5 ps on the top's own 6 endpoints; shift slow passes.
- Budgets: 1,166, 665, 609 and 872 port checks miss at func slow, func fast, shift slow and
  shift fast (run top-17: 2,530, 1,729, 1,838 and 1,380).
- Physical targets: SLVT 3.5%, channels 8.046 and 7.806 um, strips 9.744 and 9.696 um, the
  sensor's keep-out clear; our IR estimate reads 2.84% on VDD against 2% (VSS 1.90%, VDDA_TS
  0.05%), and sign-off's ir passes every rail.
- Alarm path 27.0 ps at SS; scan shift through every chain passes.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run top-19 (routed base, no ECO)
     - Run top-20 (routed ECO)
   * - Setup at SS
     - -109.4 ps, 371 endpoints
     - -48.2 ps, 64 endpoints
   * - Hold at FF
     - -14.6 ps, 283 endpoints
     - -6.5 ps, 6 endpoints
   * - Slew pins at SS
     - 2,354
     - 106
   * - Routing markers
     - 2
     - 0
   * - Clock pins and port skew
     - 2 pins, 1 port register
     - pass
   * - Flat setup at SS, hold at FF
     - -109.4 ps, -22.0 ps
     - -119.0 ps, -6.5 ps

Not run: the partition's own flow, unchanged since run lg-16; ``make signoff`` from an empty
folder in one call. The remaining slack, hold and slew misses were not repaired by a further ECO.
