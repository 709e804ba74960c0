Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Source
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - lg-01
     - ``vperm_lg``
     - RTL ahead of 8c3e754, ``FOLD_ALUS`` 8
     - placement, setup repair
     - -385 ps
     - -194 ns
     - not run
     - not run
     - not run
     - 4,078 um2 cells
   * - lg-02
     - ``vperm_lg``
     - 8c3e754 with ``FOLD_ALUS`` 8
     - placement, setup repair
     - -223 ps
     - -120 ns
     - not run
     - not run
     - not run
     - 3,995 um2 cells
   * - top-01
     - ``vperm``
     - RTL ahead of 9c227b6
     - placement, bounded repair
     - -990 ps
     - -922 ns
     - -6.5 ps, ideal clock
     - not run
     - not run
     - 9,233 um2 own cells
   * - top-02
     - ``vperm``
     - spine of c778f16, earlier partition abstract
     - placement, bounded repair
     - -443 ps
     - -468 ns
     - -0.7 ps, ideal clock
     - not run
     - not run
     - 64,328 own cells
   * - ci-01
     - both
     - 6c4d3c1
     - partition placement, top floorplan
     - -368 ps (partition)
     - -155.9 ns
     - not run
     - not run
     - not run
     - 4,968 um2 partition with banks
   * - ci-02
     - both
     - c778f16
     - partition placement, top floorplan
     - -316 ps (partition)
     - -168.3 ns
     - not run
     - not run
     - not run
     - 5,119 um2 partition with banks

   * - lg-03
     - ``vperm_lg``
     - RTL of this landing before the fold ALU rework, ``FOLD_ALUS`` 4
     - placement, setup repair
     - -2 ps (-75 ps before repair)
     - -0.005 ns
     - -0.9 ps TNS, ideal clock
     - not run
     - not run
     - 5,167 um2 with banks at synthesis
   * - top-03
     - ``vperm``
     - spine of 7d5b7e4, partition views of lg-03
     - placement, bounded repair
     - -244 ps (-980 ps before repair)
     - -177 ns
     - not reported
     - not run
     - not run
     - 72,693 own cells
   * - ci-03
     - both
     - 7d5b7e4
     - failed in partition placement (flow stages in parallel)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - 5,265 um2 partition with banks
   * - ci-04
     - both
     - 40564bf
     - partition placement, top floorplan
     - -70 ps (partition)
     - -2.56 ns
     - not run
     - not run
     - not run
     - 5,265 um2 partition with banks
   * - lg-04
     - ``vperm_lg``
     - 40564bf, on the database of run ci-04
     - placement, setup repair
     - -2 ps (-70 ps before repair)
     - -0.020 ns
     - -1.5 ps TNS, ideal clock
     - not run
     - not run
     - 32,825 cells, 0.16% SLVT
   * - top-04
     - ``vperm``
     - as top-03, arbiter region and reset trees
     - placement, bounded repair
     - -134 ps (-401 ps before repair)
     - -49.9 ns
     - not reported
     - not run
     - not run
     - 72,693 own cells
   * - ci-05
     - both
     - 5160440
     - partition placement, top floorplan
     - -70 ps (partition)
     - -2.56 ns
     - not run
     - not run
     - not run
     - 5,265 um2 partition with banks
   * - lg-05
     - ``vperm_lg``
     - 7d5b7e4 with new routing reserves, in a separate clone
     - clock tree, global route, detailed route stopped in iteration 1
     - -110.6 ps at global route (-22.5 ps after the tree)
     - -16.3 ns
     - +13.6 ps slow, +6.4 ps fast
     - 0
     - 16,222 after iteration 0
     - 39,123 cells, 3.8% SLVT

   * - lg-06
     - ``vperm_lg``
     - d6e70c8 with the bank placement and clock gate delay of a495ce9, in a separate clone
     - detailed route, GDS, routed views, full sign-off (SIGNOFF FAIL)
     - -174.3 ps at slow, extracted (-153.3 ps at global route)
     - -14.7 ns
     - +26.0 ps slow, -9.4 ps fast (scan-in paths)
     - 0
     - 0 after iteration 7; sign-off drc 0 judged
     - 39,889 cells, 1.5% SLVT, 5,547 um2
   * - lg-07
     - ``vperm_lg``
     - cd8c4ea (older-beat staging), bank placement of lg-06
     - placement, setup repair
     - -9 ps (-77 ps before repair)
     - -0.010 ns
     - not run
     - not run
     - not run
     - 32,757 cells, 0.27% SLVT
   * - top-05
     - ``vperm``
     - d6e70c8 (runs A, B) and cd8c4ea (runs C, D), two arbiter regions, fanout trees
     - placement, bounded repair in func mode
     - -31 ps func, -259 ps in the flow's mode (run D; -332 ps before repair)
     - -0.86 ns func
     - not run
     - not run
     - not run
     - 71,385 own cells at synthesis
   * - top-06
     - ``vperm``
     - d6e70c8 with the routing settings of 4931d80
     - clock tree, global route stopped on overflow
     - -249.8 ps after the tree, func
     - -124.5 ns
     - -125.3 ps slow, -109.2 ps fast, no hold repair
     - 2 (M6) after 60 rounds
     - not run
     - 83,657 instances
   * - own-01
     - both
     - be916f6 scripts on the databases of lg-06, top-04 and top-06
     - own sign-off scripts
     - -166.8 ps flat, func, placed, ideal clocks
     - -54.6 ns
     - +1.1 ps fast, ideal clocks
     - not run
     - not run
     - top IR drop 10.4%, partition 0.59%
   * - ci-06
     - both
     - 2d55d8b
     - partition placement, top floorplan
     - -76.8 ps (partition)
     - -1.13 ns
     - not run
     - not run
     - not run
     - 5,335 um2 partition with banks
   * - ci-07
     - both
     - 8c08b5b
     - partition placement, top floorplan
     - -76.8 ps (partition)
     - -1.13 ns
     - not run
     - not run
     - not run
     - 5,335 um2 partition with banks
   * - lg-08
     - ``vperm_lg``
     - frozen RTL (cd8c4ea), flow of 754067d
     - GDS, routed views, sign-off (base); ECO stage
     - -170.8 ps extracted (-19.7 ps after the ECO's repair, before rerouting)
     - -2.36 ns
     - +6.7 ps fast
     - 0
     - 0 routing violations; sign-off drc and lvs pass
     - 40,278 cells, 4.0% SLVT, 57.2% of the rows
   * - top-07
     - ``vperm``
     - frozen RTL, flow of e7edaef and 3a7388d, views of lg-08
     - clock tree with hold repair; global route, not converged
     - -63.3 ps after the tree (spine 121.77 um), -172.2 ps (144.18 um)
     - -1.13 ns, -1.28 ns
     - +6.5 ps, 3,395 and 4,091 hold buffers
     - 34,060 after 20 rounds (121.77 um); 2,145 after 20 (144.18 um)
     - not run
     - 71,385 own cells at synthesis
   * - lg-09
     - ``vperm_lg``
     - lg-08's routed database, ECO stage of 76038d8
     - ECO routed, GDS, routed views, sign-off (eco, recorded); second round (eco2)
     - -116.5 ps (sign-off); eco2 -129.8 ps
     - -0.84 ns
     - +8.5 ps fast
     - 0
     - 0 routing violations; sign-off drc and lvs pass
     - 40,380 cells, 4.1% SLVT, 57.3% of the rows
   * - top-08
     - ``vperm``
     - frozen RTL, spine at 45% and 42% of its rows, views of lg-08
     - clock tree, global route without overflow (42%), detailed route stopped
     - -92.0 ps after the tree, -112.1 ps at global route (42%)
     - -1.84 ns, -14.87 ns
     - +4.9 ps after the tree, -48.6 ps at global route
     - 0 after 11 rounds (42%); 1,080 to 1,564 with M2's reserve at 35% (50%)
     - 102,005, 72,686 and 73,460 after the first three passes of detailed route; stopped
     - 488.70 um tall die, 3,390 hold buffers
   * - top-09
     - ``vperm``
     - frozen RTL, placement of 549f4d6 (loop spread), views of lg-08
     - where top-08's route failed; clock tree, global route, detailed route bounded to five passes, GDS, sign-off (FAIL), flat timing, own scripts
     - -120.7 ps after the tree, -140.7 ps at global route, -208.1 ps routed (sign-off)
     - -11.64 ns, -34.86 ns, -106.8 ns
     - +4.9 ps after the tree, -72.1 ps at global route, -93.1 ps at FF routed
     - 0 after 21 rounds
     - 71,192, 37,869, 38,134, 17,674 and 13,231 after passes 0 to 4 (bound); 11,184 in x 20 to 50 um; sign-off drc 996, lvs 161 shorts
     - 7,131 hold buffers
   * - lg-10
     - ``vperm_lg``
     - frozen partition RTL, flow of d8bb7ab, empty build folder
     - synthesis to the final report again; ECO stopped for memory
     - -139.2 ps at global route, -170.8 ps final
     - -1.00 ns, -2.36 ns
     - +15.4 ps slow, +6.7 ps fast final
     - 0
     - 13,377 to 0 in iterations 0 to 7, as lg-08
     - every figure equal to lg-08's
   * - top-10
     - ``vperm``
     - RTL of a428f8b (registered grant select), flow of 560f992, abstracts of lg-10
     - placement, clock tree, global route, detailed route (not finished at landing)
     - -0 ps placed (func), -53.5 ps after the tree, -121.2 ps at global route
     - -1.51 ns, -10.39 ns
     - -3.9 ps after the tree, -40.5 ps at global route
     - 0 after about 14 rounds
     - 56,418 and 22,162 after passes 0 and 1 (top-09: 71,192 and 37,869); running at landing
     - 72,263 cells synthesized, 4,894 hold buffers
   * - lg-11
     - ``vperm_lg``
     - frozen partition RTL, flow of bd48695, empty build folder
     - synthesis, ECO, routed views and the sign-off command's full run
     - -139.2 ps at global route, -116.9 ps on the ECO
     - -1.00 ns, -13.78 ns (1,159 endpoints, most from ``scan_en`` in the flow's mode)
     - +26.8 ps slow, +8.5 ps fast on the ECO
     - 0
     - 13,377 to 0 as lg-08; the ECO's route 6,380 to 0
     - every figure equal to lg-09's; sign-off FAIL only on record (transpose 8.54 against 4.15 recorded), then recorded
   * - top-11
     - ``vperm``
     - RTL of a428f8b, flow of 5b5582e (variant B: every arbiter register that mostly feeds the loop in its region; select at 0.30), abstracts of lg-11
     - placement, clock tree, global route, detailed route, final report, GDS; no sign-off run
     - -1.2 ps placed (func), -105.2 ps after the tree, -89.5 ps at global route, -136.45 ps in the flow's final report
     - -4.03 ns, -8.85 ns, -26.52 ns
     - -0.1 ps after the tree, -16.5 ps at global route
     - 0 after 7 extra rounds (variant A, only from_head moved: 50 after 60 rounds, stopped)
     - 43,046, 13,503, 12,454, 1,392, 723 after passes 0 to 4 (top-09: 13,231 left)
     - 3,668 hold buffers; global-route demand 2,116,873 (variant A 2,424,371)
   * - lg-12
     - ``vperm_lg``
     - frozen partition RTL, flow of 8bcdc1f (ECO steps shared with the top), empty build folder
     - synthesis to ECO, routed views, sign-off command's full run (``make signoff``, part lg-signoff)
     - -116.3 ps on the ECO (final report); -115.86 ps in sign-off
     - -13.78 ns (flow's mode), 0.84 ns in sign-off (41 endpoints)
     - +26.8 ps slow, +8.5 ps fast on the ECO
     - 0
     - 0 after the ECO's route; sign-off drc and lvs pass
     - SIGNOFF OPEN, 25 checks pass; open slack, electrical, clocks
   * - top-12
     - ``vperm``
     - RTL of a428f8b, flow of 8bcdc1f (that of top-11 up to the final report, with the new ECO stage), abstracts of lg-12
     - placement to GDS, sign-off command's full run, flat timing and our scripts on the base route; ECO repaired but its route stopped by memory
     - -88.8 ps at global route, -136.64 ps final report, -130.6 ps in sign-off
     - -8.85 ns, -25.56 ns, -24.79 ns (555 endpoints)
     - -16.5 ps at global route; -32.3 ps at FF in sign-off
     - 0 after 7 extra rounds
     - 42,824, 13,695, 12,296, 1,345, 581 after passes 0 to 4; sign-off 580 and 63 shorts
     - 3,668 hold buffers; 64,768 top cells in sign-off
   * - lg-13
     - ``vperm_lg``
     - frozen partition RTL, flow of 8bcdc1f (commits 4520d2a and 847083b), empty build folder
     - synthesis to ECO, routed views, sign-off command's full run (``make signoff``, part lg-signoff)
     - -116.3 ps on the ECO (final report); -115.86 ps in sign-off
     - -13.78 ns (flow's mode), 0.84 ns in sign-off (41 endpoints)
     - +26.8 ps slow, +8.5 ps fast on the ECO
     - 0
     - 0 after the ECO's route; sign-off drc and lvs pass
     - SIGNOFF OPEN, 25 checks pass; equal to lg-12
   * - top-13
     - ``vperm``
     - RTL of a428f8b, flow of 847083b (tree nets named apart, route bounded at iteration 15), abstracts of lg-13
     - placement to GDS, sign-off command's full run with every check, flat timing and our scripts on the base route
     - -88.9 ps at global route, -148.74 ps final report, -136.2 ps in sign-off
     - -8.79 ns, -25.60 ns, -24.84 ns (555 endpoints)
     - -16.5 ps at global route; -34.2 ps at FF in sign-off
     - 0 after extra rounds
     - 43,222 after pass 0, 483 after pass 4, 0 after iteration 14; sign-off routing passes, lvs 2 shorts
     - SIGNOFF FAIL, 19 checks pass; 64,768 top cells
   * - top-14
     - ``vperm``
     - RTL of a428f8b, grid of 2cd47a8, ECO of 2959bbf; routed views of lg-13 from placement on (``make signoff`` of db7ca94)
     - placement to GDS, ECO repair, ECO route stopped at 217; sign-off command's full run, flat timing and our scripts on the base route
     - -82.4 ps at global route, -117.62 ps final report, -117.6 ps in sign-off; ECO repair -59.5 ps (own estimate)
     - -8.23 ns, -23.60 ns, -23.45 ns (502 endpoints)
     - -3.6 ps at global route; -35.6 ps at FF in sign-off
     - 0 after extra rounds
     - 42,836 after pass 0, 10 at the bound of iteration 15; sign-off routing 10, lvs 2 shorts
     - SIGNOFF FAIL, 21 checks pass; 64,768 top cells

   * - top-15
     - ``vperm``
     - base route of top-14; ECO with the partition clock balance of 7ed5d92 (``make signoff`` of 7ed5d92, one call)
     - ECO repair and route to its bound of 15, GDS; sign-off command's full run, flat timing and our scripts on the ECO
     - -73.1 ps ECO repair (own estimate), -62.9 ps ECO report, -57.9 ps in sign-off
     - -1.87 ns in sign-off (117 endpoints)
     - -12.4 ps at FF in sign-off (1,116 endpoints), +10.0 ps by the ECO's estimate
     - not run (incremental)
     - 26,948 after pass 0, 243 at the bound; sign-off routing 387, lvs 20 shorts
     - SIGNOFF FAIL, 22 checks pass (record only failing); 64,768 top cells

   * - top-16
     - ``vperm``
     - base route of top-14; ECO of cafbd44, constraints read anew, every net routed again (``make signoff`` of cafbd44, one call)
     - ECO repair and a full route from the guides, GDS; sign-off command's full run, flat timing and our scripts on the ECO
     - -30.9 ps ECO repair (own estimate), -90.5 ps ECO report, -70.9 ps in sign-off
     - -1.37 ns in sign-off (80 endpoints)
     - -5.5 ps at FF in sign-off (1 endpoint), +10.0 ps by the ECO's estimate
     - not run (incremental)
     - 41,434 after pass 0, 19 at the end; sign-off routing 19, lvs 3 shorts
     - SIGNOFF FAIL, 22 checks pass (record only failing, on cell area); 64,768 top cells

   * - top-17
     - ``vperm``
     - base route of top-14; ECO of 15d3e07 with the stray clock sinks moved (``make signoff`` of 15d3e07, one call)
     - ECO repair and a full route from the guides, GDS; sign-off command's full run, flat timing and our scripts on the ECO
     - -32.2 ps ECO repair (own estimate), -92.2 ps ECO report, -68.7 ps in sign-off
     - -1.49 ns in sign-off (93 endpoints)
     - met in sign-off at every corner; +10.0 ps by the ECO's estimate
     - not run (incremental)
     - 42,046 after pass 0, 22 at the end; sign-off routing 22, lvs 3 shorts
     - SIGNOFF OPEN, 23 checks pass, none failing; 64,768 top cells
   * - own-04
     - both
     - 5229269 scripts on the placed top of 2026-12-23 23:58 UTC
     - partition budgets measured at placement
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 57 of 58 budget groups measured
   * - lg-14
     - ``vperm_lg``
     - a0b0078 with the tree changes of bc90035, budgets set by hand
     - detailed route; the ECO's route stopped on a pin without access
     - -20.3 ps at global route (flow's mode, ``scan_en``), +0.02 ps in ``func``
     - -0.11 ns at global route
     - met at global route
     - 0
     - 11,086 after pass 0, 0 after iteration 7
     - 5,585 um2 cells, 44.3% beside the banks at global route
   * - top-18
     - ``vperm``
     - bc90035, tree views of lg-14
     - global route
     - -93.5 ps at global route (-69.1 ps after the tree)
     - -6.02 ns
     - -14.1 ps at global route, met after the tree (5,647 hold buffers)
     - 0
     - not run
     - die 186.30 x 510.84 um, 72,263 cells at synthesis
   * - lg-15
     - ``vperm_lg``
     - 3dbba2a (measured budgets), sign-off on 2da11e7
     - ECO, GDS, routed views; sign-off command's full run and our scripts
     - -30.1 ps in sign-off (``op_valid``), -25.7 ps ECO report (flow's mode)
     - -0.10 ns in sign-off (13 endpoints)
     - met at every corner
     - 0
     - 11,785 after pass 0, 0 after iteration 7; ECO route 2,619 to 0
     - 5,510 um2 cells, 43.7% beside the banks, 38,172 cells; SIGNOFF FAIL only on record (written again) and on two pending rows now met
   * - top-19
     - ``vperm``
     - a49728b (mended sequencer and register port), sign-off on 403f2d1
     - routed base, GDS; sign-off command's full run and our scripts, without the ECO stage
     - -109.4 ps in sign-off (grant loop)
     - -11.14 ns in sign-off (371 endpoints)
     - -14.6 ps at FF (283 endpoints)
     - 0
     - 42,234 after pass 0, 2 at the end (M6, east of the sensor)
     - die 95,019 um2, 71,767 cells at synthesis; SIGNOFF FAIL on lvs (a stale pending row) and record
   * - lg-16
     - ``vperm_lg``
     - 8e1cf21, from an empty folder
     - ECO, GDS, routed views; sign-off command's full run and our scripts
     - -30.1 ps in sign-off (``op_valid``), as run lg-15
     - -0.10 ns in sign-off (13 endpoints)
     - met at every corner
     - 0
     - 11,785 after pass 0, 0 at the end
     - as run lg-15; SIGNOFF OPEN on slack alone
   * - lg-17
     - ``vperm_lg``
     - run lg-16's layout, sign-off at 4a2e5ce (the corner run's full-rate compress streams)
     - sign-off command's full run and our scripts
     - -30.1 ps in sign-off (``op_valid``), as run lg-16
     - -0.10 ns in sign-off (13 endpoints)
     - met at every corner
     - 0
     - 0
     - as run lg-16; SIGNOFF OPEN on slack alone
   * - lg-18
     - ``vperm_lg``
     - run lg-16's layout, sign-off at 022868d (the RTL's fourth change and its full-rate streams)
     - sign-off command's full run and our scripts
     - -30.1 ps in sign-off (``op_valid``), as run lg-16
     - -0.10 ns in sign-off (13 endpoints)
     - met at every corner
     - 0
     - 0
     - as run lg-16; SIGNOFF OPEN on slack alone
   * - top-20
     - ``vperm``
     - 25b66eb (``op_ready`` drop ahead of a short compress), sign-off on 57cff9e
     - routed ECO, GDS; sign-off command's full run with ``--record`` and our scripts
     - -48.2 ps in sign-off (``u_seq.net_compress``)
     - -0.94 ns in sign-off (64 endpoints)
     - -6.5 ps at FF (6 endpoints)
     - 0
     - 41,693 after pass 0, 0 at the end; ECO route 40,107, then 0
     - die 95,069 um2, 71,852 cells at synthesis, 84,423 routed; SIGNOFF FAIL on two stale pending rows (removed), OPEN on slack, electrical, levels
   * - top-21
     - ``vperm``
     - 12d036d (masked slide-downs' owed write, late compress writes), sign-off on 5976507
     - routed ECO, GDS; sign-off command's full run with ``--record`` and our scripts
     - -46.8 ps in sign-off (``op_valid`` into ``u_lg0``)
     - -0.82 ns in sign-off (58 endpoints)
     - -1.7 ps at FF (1 endpoint)
     - 0
     - 41,886 after pass 0, 3 at the end; ECO route 39,262, then 0
     - die 95,170 um2, 72,159 cells at synthesis, 86,418 routed; SIGNOFF FAIL on rtl and clocks, OPEN on slack, electrical, levels
   * - lg-19
     - ``vperm_lg``
     - 4d4cfd3, from an empty folder; sign-off at a9ca015 (the RTL's fifth change and its late-mask groups)
     - ECO, GDS, routed views; sign-off command's full run and our scripts
     - -30.1 ps in sign-off (``op_valid``), as run lg-16
     - -0.10 ns in sign-off (13 endpoints)
     - met at every corner
     - 0
     - 11,785 after pass 0, 0 at the end
     - as run lg-16; SIGNOFF OPEN on slack alone
   * - top-22
     - ``vperm``
     - 1c8af05 (the micro-ops after a masked slide-down wait for its owed write), from an empty folder
     - routed base, final report, GDS, ECO repair; ECO route unfinished; sign-off not run
     - base final -90.2 ps (grant loop); after ECO repair -1.5 ps, before its route
     - -10.33 ns (310 endpoints), base final
     - -26.3 ps at FF, base final; +10.0 ps after ECO repair
     - 0
     - 42,001 after pass 0, 10 at the end of the base route; ECO route 40,398, 10,826, unfinished
     - die 95,170 um2, 72,398 cells at synthesis; no finished database
   * - top-23
     - ``vperm``
     - 5ce0d0f (RTL of 1c8af05), from an empty folder; marker rounds of 0de710b on its base route
     - routed base (as run top-22); marker rounds on it unfinished; ECO and sign-off not run
     - global route -47.5 ps, as run top-22
     - -1.69 ns, global route
     - global route -15.1 ps
     - 0
     - 42,001 after pass 0, 10 at the end of the base route, as run top-22
     - die 95,170 um2, as run top-22; no finished database
   * - top-24
     - ``vperm``
     - 46f3f55 (RTL of 1c8af05), run top-23's base route kept; sign-off on the same commit
     - routed ECO, GDS; sign-off command's full run with ``--record`` and our scripts
     - -34.5 ps in sign-off (the gather arbiter's ``slot_age``)
     - -0.60 ns in sign-off (51 endpoints)
     - -0.05 ps at FF (1 endpoint)
     - 0
     - base as run top-23 (10 at the end); ECO route 40,398 after pass 0, then 0 after pass 14
     - die 95,170 um2, 72,393 cells at synthesis, 87,234 routed; SIGNOFF FAIL on three pending rows with nothing under them (rtl, routing, clocks), OPEN on slack, electrical, levels

Each run has its record beside this table. Pictures: ``vperm_lg_placed.png`` (run lg-02),
``vperm_placed.png`` (run top-03), ``vperm_lg_routed_lg06.png`` (run lg-06), ``vperm_lg_routed.png`` and
``vperm_lg_congestion.png`` (run lg-08),
``vperm_spine_placed.png`` (run top-05), ``vperm_congestion_M7.png`` (run top-06),
``vperm_congestion_M4.png`` (run top-08, global route with the spine at 42%),
``vperm_drc_top08.png`` (run top-08's route after two passes, mapped in run top-09),
``vperm_drc_top09.png`` (run top-09, after the bounded route) and
``vperm_congestion_M4_top10.png`` (run top-10, global route), ``vperm_congestion_M4_top11.png`` (run top-11, global route),
``vperm_routed_top12.png`` and ``vperm_drc_top12.png`` (run top-12, the routed top and its route's
markers in the spine), ``vperm_routed_top13.png`` (run top-13, routed with no violation), ``vperm_routed_top14.png``,
``vperm_congestion_M4_top14.png`` and ``vperm_congestion_M7_top14.png`` (run top-14, the routed base and its global
route's congestion), ``vperm_drc_top15_eco.png`` (run top-15, the ECO route's 243 markers on the whole die), ``vperm_drc_top16_eco.png`` (run top-16, the ECO route's 19 markers on the whole die), ``vperm_drc_top17_eco.png`` (run top-17, its 22), ``vperm_congestion_M3_top18.png`` (run top-18, global route at the new outline), ``vperm_routed_top19.png`` (run top-19, the routed base of the mended RTL), ``vperm_routed_top20.png`` (run top-20, the routed ECO), ``vperm_routed_top21.png`` (run top-21, the routed ECO), ``vperm_routed_top22_base.png`` (run top-22, the routed base), ``vperm_routed_top24.png`` (run top-24, the routed ECO). Records top-13-eco and own-03 are studies on run top-13's database and on the grant loop. Record ci-08 answers the five mutants that survived runs ci-06 and ci-07.

runs/signoff.csv is written by ``signoff run --record``; its rows for ``vperm_lg`` come from the
ECO's routed database of run lg-09 (variant eco), and those for ``vperm`` from the routed top of
run top-09, except the transpose and bit-reversal gather figures of both, which ``--only bench
--record`` renewed on the RTL of a428f8b (8.54, run lg-11). The rows for ``vperm`` were written
again by the full run on run top-13 (``--record``). Its ``power_mw`` and ``wire_length_um`` rows were written again
from the base route of run top-14 (``--only power,ir,lvs,routing --record``), whose power counts the
four partitions at their own run's 45.03 mW; the other ``vperm`` rows are still run top-13's. The ``setup_slack_ns``, ``hold_slack_ns`` and
``period_ns`` rows were written again from the routed ECO of run top-15 (``--only slack
--record``), after its full run had failed record on setup slack alone. The ``cell_area_um2``,
``setup_slack_ns``, ``hold_slack_ns``, ``power_mw`` and ``wire_length_um`` rows were written again
from the routed ECO of run top-16 (``--only placement,slack,power,routing --record``), after its
full run had failed record on cell area alone (the ECO's hold buffers); run top-17's full run passes record against them. The ``vperm_lg`` rows for die, core and cell area, wire length, period and slack were written
again from the routed ECO of run lg-15 (``--only placement,slack,routing --record``), after its
full run had failed record on the figures that the new outline changed.
The top's rows were written again by the full runs on the routed ECOs of runs top-20, top-21 and
top-24 (``--record``), the last of them on the RTL of 1c8af05 at commit 46f3f55.
