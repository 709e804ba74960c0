Top: top-11 again with the partition of lg-12, signed off; the first top ECO
=============================================================================

The top of the RTL of commit a428f8b with the flow of commit 8bcdc1f, whose steps up to the
final report are those of run top-11 (commit 5b5582e); the commit adds the ECO stage on the
routed top (``make top-eco``, ``flow/vperm/eco.tcl`` with the steps shared with the partition
in ``flow/common/eco.tcl``). Built in a second clone with the placed and tree abstracts of run
lg-12 for placement and the tree. Figures are at the slow corner in func mode (``scan_en`` low),
with placement parasitics up to the tree and global-route parasitics after it, unless a row says
otherwise. Steps ran at 4 threads, detailed route and ECO at 12.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS, failing
     - Hold
     - Notes
   * - After the tree and repair
     - -105.2 ps, -4.03 ns, 172
     - -0.1 ps, 3,668 hold buffers
     - equal to run top-11; cell area 58,435 um2
   * - Global route
     - -88.8 ps, -8.85 ns, 303
     - -16.5 ps, 21 endpoints
     - no overflow after 7 extra rounds; 1,389,785 um of wire, 857,876 vias
   * - Detailed route, iterations 0 to 4
     - 
     - 
     - 42,824, 13,695, 12,296, 1,345 and 581 violations; 4,802 s (run top-11: 723 left)
   * - Final report (the flow's own, extracted)
     - -136.64 ps, -25.56 ns
     -
     - run top-11: -136.45 ps

The failing families at global route (``make top-paths``) are those of run top-11: the loop's
``slot_age`` to ``slot_onehot`` paths at -89 ps (135 endpoints), the ``ix_valid`` broadcast
into ``u_lg3`` (-89 ps) and ``u_lg2`` (-80 ps), and ``u_lg0/xo_tag[]`` into the first network
stage's ``first*`` registers (-83 ps).

Of the 581 markers the route left, 534 lie in the spine's window and 524 of those in x 10 to
30 um, the west strip and the grant select's region; 47 lie outside it, shorts on M4 to M6
beside ``u_lg0`` and ``u_lg1`` at x 9.8 to 10.1 um (``make top-drc-map``). By kind: 207 end-of-
line keep-out, 197 shorts, 89 spacing, 47 end-of-line spacing, 31 cut spacing, 10 cut shorts.

The first detailed route of this run was killed by the kernel's memory guard in its second pass
(33.5 GB), while the partition's ECO ran beside it (14.4 GB); it was started again alone.

ECO on the routed top
---------------------

``make top-eco`` read the final database with its extracted SPEF, the partition timed with its
routed views of run lg-12. Its own report, with placement-estimated wires for the nets that
repair touches:

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS, TNS, failing
     - Fast hold
     - Slew, capacitance
   * - Before repair
     - -130.6 ps, -24.80 ns, 556
     - -16.6 ps, 926 endpoints
     - 2,580 pins, 8 pins
   * - After slew and capacitance repair
     - -126.8 ps, -17.70 ns, 428
     - -22.0 ps, 944 endpoints
     - 16 pins, 0
   * - After setup (100 moves) and hold repair
     - -46.9 ps, -0.70 ns, 46
     - +10.0 ps
     - 16 pins, 0

654 cells changed only their threshold voltage and kept their wires; 22,684 nets were touched
and 18,289 lost their wires; of 147,675 fillers and decaps, 142,509 went back and 46,130
one-site fillers filled the rest. The detailed route then started on the touched nets and the
581 violations: its first pass had 37,782 violations at 80% when the kernel's memory guard
killed it at 37.1 GB, because the sign-off run of the base top had been started beside it. The
ECO has therefore no routed result in this run; sign-off, flat timing and our own scripts ran on
the base top (below). The route of the ECO was started again once the sign-off run had ended.

Flat timing and our own scripts
-------------------------------

``make signoff`` with no build parts (``SIGNOFF_BUILDS=``), its top results pointed at the base
run and the partition's routed views of run lg-12, on commit 6cb5173:

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Flat timing, func slow
     - setup -130.6 ps, TNS -26.80 ns, 624 endpoints; hold +10.4 ps
   * - Flat timing, func fast
     - setup +125.0 ps; hold -23.6 ps, TNS -9.72 ns, 1,675 endpoints
   * - Flat timing, shift slow
     - setup +126.3 ps, hold +2.8 ps: passes
   * - Flat timing, shift fast
     - hold -23.6 ps, TNS -25.36 ns, 3,046 endpoints
   * - Partition budgets
     - misses in all four placements: 3,822 port checks at func slow, 2,721 at func fast, 3,087 at
       shift slow, 2,724 at shift fast; ``op_valid`` up to 186.8 ps late into ``u_lg0``,
       ``ix_valid`` 90.3 ps late, ``ix_index`` bits about 27 ps early, ``sq_in_first`` 117.4 ps
       late on the partition's side
   * - Alarm path
     - 43.7 ps at SS against 200 ps: passes
   * - Scan shift, partition
     - passes
   * - Scan shift, top
     - fails before simulating: all 37 chains were walked, and the compiler rejected the written
       netlist, where ``clkdly_partitions8686`` is both a net and a buffer
   * - Physical targets, top
     - SLVT 3.1%, channels 8.094 and 7.806 um, strips 9.744 and 9.696 um, keep-out clean,
       VDDA_TS 0.07%: pass; IR drop 10.43% on VDD and 10.02% on VSS against 2%: fail
   * - Physical targets, partition
     - utilization 57.3% against 46%: fails

The name clash comes from the step that hangs the partitions on the clock tree
(``partition_clock_attach.tcl``), which named a delay buffer and its net alike; commit dbcd3e6
names the nets apart, and no top has been built with it yet.

Sign-off command
----------------

``signoff run signoff/vperm.toml -j 3`` on the base route, with the partition's routed views of
run lg-12 (commit 6cb5173, 5,091 s; verdict lines in ``top-12-signoff.txt``): SIGNOFF FAIL, 13
checks pass (lock, placement, design, grid, bench, parasitics, corners, coverage, exceptions,
constrained, sdc, mutants, goals). Open on their pending rows: size (64,768 cells), macros,
routing (580), ir (not run, below), drc (32 markers in 6 rules on 170 of 850 windows), lvs (63
shorts), slack (setup -130.6 ps at SS, 555 endpoints; hold -32.3 ps at FF, 1,459 endpoints;
-19.6 ps at TT), clocks (19 pins at TT, worst 110.7 ps), electrical (2,580 slew pins at SS) and
levels (the partition is OPEN). Failed: gatesim, equiv, rtl, structure, crossings and power
could not read the top's netlist (the name clash above), and record, whose figures are run
top-09's (setup -208.1 ps then). A second run of the checks after drc with ``--only`` and
``-j 8`` gave the same verdicts for them, and mutants pass. The run was not recorded.
