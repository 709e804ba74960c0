Top: the mended RTL routed at the new outline, and signed off without the ECO
==============================================================================

The top of the mended RTL (commit a49728b: the sequencer's slot count and the register port's
power-up, record ci-09) was built at commit a49728b from synthesis to the routed base with the
partition's tree views of run lg-16 (``make -j1 top-grt`` and then ``make -j1 top-eco``, both
with ``TOP_LG_VIEWS=build/vperm_lg/abstract_cts``), from 16:05 to 19:08 UTC on 2026-12-24.
Synthesis to global route ran beside the partition's route, and the top's detailed route started
when the partition's ECO had finished. The make was stopped after the GDS, before the ECO stage,
because the ECO (a full route from new guides, 64 minutes in run top-17) and the sign-off after
it would not have finished within this working day. The sign-off command and our scripts then
ran on the routed base (``make signoff SIGNOFF_BUILDS=top-signoff`` with the scripts of the top
and ``TOP_ECO_RESULTS`` pointed at the base results), at commit 403f2d1, whose flow and RTL are
those of a49728b.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (slow corner, ``func`` unless named)
   * - Synthesis
     - 135 s
     - 71,772 cells, 36,484 um2 with the partitions and the sensor (72,263 in run top-18)
   * - Floorplan
     - 2 min
     - spine 157.416 um (158.232 in run top-18), channels 8.094 and 7.806 um, strips 9.744 and
       9.696 um; the bump plan was written again for the moved sensor (commit cf46ef5)
   * - Placement
     - 38 min
     - -0.55 ps after the bounded setup repair (-386.1 ps in the flow's own mode, ``scan_en``
       into the partitions)
   * - Tree and repair
     - 12 min
     - setup -43.1 ps, TNS -0.89 ns; hold -15.5 ps, TNS -18.1 ps, after 6,886 hold buffers on
       3,439 endpoints (5,647 in run top-18); the partitions' ``clk`` pins at 105.4, 91.2, 85.8
       and 100.2 ps at the fast corner, brought to 105.4, 112.4, 107.0 and 100.2 ps by three
       delay cells; 13 stray registers moved to a nearer leaf
   * - Global route
     - 816 s
     - no overflow; setup -59.3 ps, TNS -2.99 ns; hold -6.1 ps, TNS -45.2 ps
   * - Detailed route
     - 6,263 s at 12 threads, peak 35.7 GB
     - 42,234 violations after the first pass (42,481 in run top-18), 13,178, 12,121, 1,217,
       then 2 left: two M6 spacing markers between ``_003148_`` and the ``VDDA_TS`` and ``VDD``
       straps at (112.3, 252.7) um, east of the sensor
   * - Final report and GDS
     - 4 min
     - setup -109.4 ps, TNS -11.46 ns (flow's report)

At the partitions' west edges, where run top-17 left 21 of its 22 markers and three LVS shorts,
the base route of this run left none.

Picture ``vperm_routed_top19.png`` (the routed base).

Sign-off and our scripts on the routed base
-------------------------------------------

The make ran from 19:08 to 19:56 UTC (summary and the sign-off command's verdict lines):

::

   alarm            PASS     64 s  ALARM PATH PASS
   flat-func-slow   FAIL    217 s  FLAT TIMING FAIL func slow (2 failures)
   targets-top      FAIL    278 s  PHYSICAL TARGETS vperm: FAIL (2)
   flat-func-fast   FAIL    200 s  FLAT TIMING FAIL func fast (1 failures)
   flat-shift-slow  FAIL    200 s  FLAT TIMING FAIL shift slow (1 failures)
   flat-shift-fast  FAIL    193 s  FLAT TIMING FAIL shift fast (1 failures)
   budgets          FAIL      5 s  PARTITION BUDGETS FAIL (4 failures)
   scan-top         PASS   1486 s  SCAN SHIFT PASS
   top-signoff      FAIL   2854 s  SIGNOFF FAIL vperm (not signed off): 23 passed; failed: lvs, record;
                                   open: routing, slack, clocks, electrical, levels

- Function: bench, gate-level runs (24 of 24, with the power-up order in every run), coverage,
  mutants, equivalence, crossings (8 of 8, the new ``clk``-side synchronizer of ``rp_rst_n``
  among them) and the RTL checks pass on the mended RTL.
- drc passes. lvs passes on every item of its own; it failed only because the pending row of run
  top-17's three shorts at the west edges now matches nothing, and that row is removed.
- routing: 2 M6 spacing markers east of the sensor (above).
- slack: setup -109.4 ps at SS in ``func`` (371 endpoints), in the grant loop
  (``g_lane[12].slot_age[1]`` into ``g_lane[19].slot_age[2]``); hold -14.6 ps at FF on 283
  endpoints and -4.8 ps at TT on 3, the worst ``u_spine.xi_tag[70]`` into ``u_lg2``.
- electrical: 2,354 slew pins at SS (worst 0.479 ns), 19 capacitance pins, 15 slew pins at TT.
- clocks: two clock pins at 172.7 ps of slew at TT (``g_butterfly[0].first03``), and port skew
  55.6 ps on one port register.
- levels: the partition's own verdict is OPEN (run lg-16, ``op_valid``).
- record: die and core area (the new outline), excepted endpoints (302 against 294, the new
  synchronizer's flops), setup slack and wire length differ from the recorded rows. The rows were
  not written again, since this database is not the one that the ECO stage would hand off.
- Flat timing: func slow setup -109.4 ps (535 endpoints) and hold -4.7 ps (1 endpoint); func fast
  and shift fast hold -22.0 ps (431 endpoints); func fast setup +129.7 ps.
- Budgets: 1,488, 1,727, 1,149 and 2,063 port checks miss at func slow, func fast, shift slow and
  shift fast (run top-17 with the ECO: 2,530, 1,729, 1,838 and 1,380).
- Our IR estimate reads 3.84% on VDD and 2.79% on VSS against 2%; sign-off's ir passes every rail.
- Alarm path and scan shift through every chain pass.

The slack, slew and hold misses are those that the ECO stage repairs on the routed database; in
run top-17 it took setup from about -117 ps to -92 ps and hold to +1.6 ps. The sign-off figures
of this run therefore stand for the mended RTL at the new outline before that repair.

Not run: the ECO on this database (``make top-eco``), and therefore hold repair with the
partition's routed views, slew repair and the routed budget check after it. The flow's stage is
unchanged and runs on this database as it did in run top-17.
