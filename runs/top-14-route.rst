Top: the first make signoff, with the partition's routed views and the new grid
===============================================================================

``make signoff`` started in the main checkout at commit db7ca94 on 2026-12-23 at 03:52 UTC.
The partition's build steps were kept by their content keys from run lg-13, whose stages ran
from an empty build folder with the same inputs (record lg-13-rebuild), so its build part took
2 s; its sign-off, scan shift and physical targets ran again. The top was built from synthesis
with the partition's routed views of run lg-13 for placement, tree and ECO (the sign-off run's
copy of them, as ``make signoff`` does), the grid of commit 2cd47a8 and the RTL of a428f8b.
Commits 20988f4 and 2959bbf (the ECO in two stages and the touched-net rule, record top-13-eco)
were made in the same checkout while the top's earlier steps ran; the ECO stages read them when
they started. Steps ran at 4 threads, detailed route and ECO at 12. Figures are at the slow
corner in func mode, placement parasitics up to the tree and global-route parasitics after it,
unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS
     - Hold
     - Notes
   * - After placement repair
     - -9.53 ps (the flow's mode)
     -
     - 803 s resize, 460 s repair
   * - After the tree and repair
     - -82.9 ps, -2.45 ns
     - +5.7 ps, 2,429 hold buffers
     - run top-13: -105.2 ps and 3,668 hold buffers, balanced to the tree abstract
   * - Global route
     - -82.4 ps, -8.23 ns
     - -3.6 ps
     - no overflow after extra rounds (run top-13: -88.9 ps, -16.5 ps)
   * - Detailed route, iterations 0 to 15
     -
     -
     - 42,836, 12,730, 11,493, 865, 167, 65, 44, 29, 29, 22, 19, 11, 11, 10, 10 and 10 left at
       the bound; 6,309 s, 37.2 GB peak; 1,233,679 um of wire, 1,105,217 vias. The ten are
       shorts and spacing on M5 and M6 at x = 9.74 to 9.96 um, y = 369 to 453 um (the west
       strip beside ``u_lg2`` and ``u_lg3``), and one M3 spacing at (107.96, 233.68)
   * - Final report (the flow's own mode, extracted)
     - -117.62 ps, -23.60 ns
     -
     - run top-13: -148.74 ps

ECO on the routed top
---------------------

The ECO's own report, with placement-estimated wires for the nets that repair touches:

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS, TNS, failing
     - Fast hold
     - Slew, capacitance
   * - Before repair
     - -117.6 ps, -23.60 ns, 507
     - -12.3 ps, 471 endpoints
     - 2,626 pins, 12 pins
   * - After slew and capacitance repair
     - -116.1 ps, -17.51 ns, 399
     - -17.8 ps, 482 endpoints
     - 5 pins, 0
   * - After setup (100 moves) and hold repair
     - -59.5 ps, -0.79 ns, 37
     - +10.0 ps
     - 5 pins, 0

Repair inserted 954 buffers in 744 nets for slew and capacitance, 9 for setup and 1,722 for
hold, and resized 410 and 1,147 cells (1,124 of them to another threshold voltage). 7,329 nets
were touched and 4,643 lost their wires; 144,175 of 147,976 fillers and decaps went back and
31,961 one-site fillers filled the rest. The route's first pass stopped on no pin and left
27,949 violations.

Pictures: ``vperm_congestion_M4_top14.png`` and ``vperm_congestion_M7_top14.png`` (the global
route's congestion on M4, where the spine's two dense areas lie, and on M7, where the outer
partitions cross and the new grid's M7 band runs through the sensor's gap).

The ECO's route stopped twice and was then stopped by hand:

- Try 1 (27,949 and 2,377 violations after passes 0 and 1, 28 minutes) stopped in pass 2 with
  DRT-1231 on ``u_spine.u_arb.g_lane[5].u_lane.store_row[2][17]$_DFF_P_/SE``, again a flop's
  scan-enable pin on a net that repair had not touched (``scan_en_tree_1_406``). The stage named
  the net and started try 2.
- Try 2 left 27,953, 2,364, 1,656, 285, 229, 224, 222, 221, 221, 217, 217 and 217 violations after
  passes 0 to 11. It was stopped there, with 18 passes left to its bound of 30 and no progress in
  the last five, so that the sign-off could run in this session (``make signoff`` stopped with
  it, at 08:32 UTC). Of the 217, 112 are M6 shorts, 58 M7 shorts, 20 M4 and 13 M5 shorts and 12 V6
  cut spacing; 94 name a partition as one side (57 ``u_lg2``, 34 ``u_lg1``, 3 ``u_lg0``). They lie
  at y = 80 to 100 um (the channel between ``u_lg3`` and ``u_lg2``, whose edge is at 83.43), 400 to
  410 um (between ``u_lg1``, edge 407.97, and ``u_lg0``), 330 to 340 um (``u_lg1``'s south edge at
  332.64) and 110 to 160 um over ``u_lg2``: where the outer partitions' nets climb from the
  channels to M7 to cross the inner ones. The base route had none there. Of the 2,686 cells that the ECO
  added (fillers aside), 1,377 lie at the spine's height, 1,057 at the partitions' heights (so in
  the strips beside them), and 101 and 151 in the channels between ``u_lg1`` and ``u_lg0`` and
  between ``u_lg3`` and ``u_lg2``, counted against the base's instance names.

The repaired database (``5_eco_repair.odb``) is kept, so a later route of it needs no repair.

Sign-off of the base route
--------------------------

The base route (10 violations) was signed off instead of the ECO's, by ``make signoff
SIGNOFF_BUILDS=top-signoff SIGNOFF_SCRIPTS="flat-func-slow flat-func-fast flat-shift-slow
flat-shift-fast budgets alarm scan-top targets-top" TOP_ECO_RESULTS=<base results>`` on commit
5ca7389, which reused the partition's sign-off, scan shift and routed views' copy of the stopped
run. Verdict lines in ``top-14-signoff.txt``. The sign-off command ends SIGNOFF FAIL with 21
checks passing; macros now passes, because the top was placed and routed with the routed views.

- routing: the 10 violations that the route left (9 M5 and M6 shorts of two top nets in the west
  strip against the west edges of ``u_lg0`` and ``u_lg1``, at x = 9.76 to 9.90 um, and one M3
  spacing in the spine), with no pending row; lvs: 2 shorts, the same nets. The 2 shorts into
  the partitions' own wires of run top-13 are gone.
- ir: every rail passes (1.31%, 9.14 mV, the command's figure), so the pending row of run top-13
  failed the check as stale.
- record: ``power_mw`` reads 208.03 against 27.998 recorded from run top-13, whose clone had no
  partition report; the 180.53 mW of macros are the four partitions at the 45.03 mW of their own
  run and the sensor.
- open on the pending list: setup -117.6 ps at SS (502 endpoints, -23.45 ns), the grant loop
  from ``slot_age`` to ``slot_onehot``; hold -35.6 ps at FF (1,343 endpoints) and -22.5 ps at TT
  (492) on ``op_data`` into ``u_lg0``, and -21.7 ps at SS on 40 scan inputs; 2,626 slew pins at
  SS (worst 0.543 ns); 17 clock pins up to 173.4 ps at TT; size 64,768; levels.
- pass: lock, placement, design, structure, grid, bench, crossings, coverage, equiv, parasitics,
  corners, macros, gatesim, power, rtl, exceptions, constrained, sdc, mutants, drc (170 of 850
  windows) and goals.

Hold into ``u_lg0`` did not improve with the routed views (-34.2 ps at FF in run top-13), so the
tree abstract was not its cause; the ECO's hold repair put most of its 1,722 buffers on such
inputs, in the strips and channels where its route then stuck.

Our scripts on the same database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Flat timing, func slow
     - setup -123.8 ps, TNS -26.37 ns, 581 endpoints; hold +1.6 ps
   * - Flat timing, func fast
     - setup +107.0 ps; hold -21.0 ps, TNS -14.35 ns, 1,548 endpoints
   * - Flat timing, shift slow
     - setup +128.2 ps; hold -3.4 ps, 1 endpoint
   * - Flat timing, shift fast
     - hold -30.5 ps, TNS -31.03 ns, 2,638 endpoints
   * - Partition budgets
     - misses in all four placements: 3,088 port checks at func slow, 2,349 at func fast, 2,381 at
       shift slow, 2,574 at shift fast; ``op_valid`` 228.4 ps and ``ix_valid`` 110.7 ps late into
       ``u_lg0``, ``ix_index`` bits about 39 ps early, ``sq_in_first`` 124.9 ps late on the
       partition's side
   * - Alarm path
     - 41.8 ps at SS against 200 ps: passes
   * - Scan shift, top
     - passes through every chain (1,374 s)
   * - Physical targets, top
     - SLVT 2.8% (2,240 of 79,212 cells), channels 8.094 and 7.806 um, strips 9.744 and 9.696 um,
       keep-out clean, ``VDDA_TS`` 0.05%: pass; IR drop 3.63% on VDD and 2.43% on VSS against 2%:
       fail (10.43% and 10.02% on run top-13's grid)

The partition's sign-off (lg-signoff, OPEN, 25 passing), its scan shift (passes) and its
physical targets (utilization 57.3%, fails) ran in the stopped ``make signoff`` and equal run
lg-13's.

Picture: ``vperm_routed_top14.png`` (the routed base).

After the pending list was renewed (commit 0451098), ``signoff run signoff/vperm.toml --only
power,ir,lvs,routing --record`` on the same database read power and ir as passing and routing and
lvs as open under their new rows, and wrote the power and wire-length rows of
``runs/signoff.csv`` again.
