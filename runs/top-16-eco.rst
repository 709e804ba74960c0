Top: the ECO with the constraints read anew and every net routed again
======================================================================

``make signoff`` ran in the main checkout at commit cafbd44 from 16:11 to 18:19 UTC on
2026-12-23, in one call. The partition's build steps and the top's steps up to GDS were kept by
their content keys from run top-14 (partition of run lg-13); the partition's sign-off, scan shift
and targets ran again and equal run top-15's. The top's ECO ran again, because commit cafbd44
changed it in two ways:

- ``eco.tcl`` no longer reads the base run's SDC, whose port budgets count from the register
  chosen when the tree was built (``u_arb.entry_group[0][1]``). It reads ``constraints/vperm.sdc``
  in the repair mode once the base's SPEF is in, so that ``at_mean_arrival`` chooses on the
  extracted tree, as sign-off does. It chose ``u_seq.ix_add_q[3]`` for clk and
  ``u_regport.ts_ctrl[3]`` for rp_clk; the read took 30 s. On run top-14's base, read the same way
  in a trial session, ``entry_group[0][1]``'s clock came 24.6 ps after that of
  ``store_row[1][1]``, the register that sign-off chose at FF on run top-15.
- ``eco_route.tcl`` removes the wires of every net but the supplies before the route
  (``TOP_ECO_ROUTE_ALL``, 75,233 nets), and the router starts from the guides: the base run's for
  the nets that repair left alone, the ECO's incremental global route's for the others.

Why every net
-------------

Run top-15's 243 route violations were read net by net (its last report and its DEF). Most were
pairs such as ``net11217`` and ``u_stage3.g_switch[20].g_pair.u_switch.b_data[26]`` on one M7
track (x = 122.512 um) from the spine's south edge (158.9 um) down to 92.3 um, inside ``u_lg2``,
where the new net jogged on M6 within the partition's obstruction and went on down to the channel
on the next track. The nets were wire buffers that repair had put at the spine's edge, driving
spine registers that stand in the channel between ``u_lg2`` and ``u_lg3``; the other net of each pair
had kept its wires. The guides were not the cause: that gcell column (121.98 to 122.55 um) held 5
M7 guides at y = 120 um for 9 tracks. Over the inner partitions M7 is the top's only layer, so a
wire there cannot change track until it leaves the partition, and each later pass of the router
sees only a window of the 66 um span. The flow's own route, which lays every net's tracks from
the guides together, had left 10 on the same layout.

ECO repair
----------

Figures are the ECO's own, with placement-estimated wires for the nets that it changes, against
the budgets of ``u_seq.ix_add_q[3]``.

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS, TNS, failing
     - Fast hold WNS, failing
     - Slew, capacitance
   * - Before repair
     - -117.6 ps, -23.45 ns, 502
     - -36.3 ps, 1,356
     - 2,626 pins, 12 pins
   * - After the clock balance (6 delay cells, as in run top-15)
     - -117.6 ps, -22.58 ns, 487
     - -16.6 ps, 1,441
     - 2,626, 12
   * - After slew and capacitance repair
     - -116.1 ps, -16.79 ns, 386
     - -17.8 ps, 1,452
     - 5, 0
   * - After setup (100 moves) and hold repair
     - -30.9 ps, -0.21 ns, 26
     - +10.0 ps, 0
     - 5, 0

Slew repair inserted 954 buffers in 744 nets and resized 410 cells, as in run top-15; setup
repair inserted 8 buffers and resized 1,053 cells (1,024 to another threshold voltage). Hold
repair started from 2,171 endpoints, most of them the top's ``op_data`` and ``ix_index`` inputs into
``u_lg3``, and ran four passes of 1,599, 1,527, 213 and 258 buffers: the database holds 6,055 cells
named ``hold*`` against 2,429 on the base route, 3,626 more. The resizer's closing line
(RSZ-0032) names only the last pass, 258 buffers; runs top-14 and top-15 quoted that line (1,722 and
340), so their counts may be the last pass alone, and their databases are not kept. 5,464 cells
were new, removed, moved or resized, 11,047 nets touched and 6,452 wires removed before the
global route's incremental step.

Cell area in the ECO's database (our count, fillers, decaps, taps and blocks aside): 12,999.7 um2
against 12,555.2 um2 on the base route, of which hold buffers 441.4 um2 (177.1), wire buffers
844.6 (707.6) and slew buffers 490.7 (456.2).

ECO route
---------

One try. Violations after the passes: 41,434, 11,892, 10,370, 658, 204, 85, 30, 30, 25, 25, 25,
25 and 19 (run top-15: 26,948 after pass 0 and 243 at the bound). The router took 53 minutes
(peak 36.8 GB); the whole top build, repair to report, 4,193 s (6,571 s in run top-15). The
ECO's report reads setup -90.5 ps at slow (116 endpoints) and hold -5.5 ps at fast (1
endpoint), against ``u_seq.ix_add_q[3]``.

Of the 19, 18 lie within 0.3 um of the west edges of ``u_lg0``, ``u_lg1`` and ``u_lg2``: via stacks
that land on the partitions' M4 edge pins from M5 and M6 inside the obstruction, all on nets of
the ``ix_mask`` broadcast (``net8593``, ``net8597``, ``net8589``, ``net8585``, ``net8523``,
``net439``, ``net441``, ``net453``, ``net8577``), each of which runs from the west strip beside the
spine to the pins of two partitions; the base route of run top-14 had markers on four of them.
Sign-off's three shorts join ``net439`` to ``net8585`` (two ``ix_mask`` bits) and ``ix_mask`` nets
to the nets of new hold buffers on ``ix_index[58]`` and ``ix_index[59]`` of ``u_lg0`` and ``u_lg1``. The last is an M3 spacing marker in the spine at
(106.86, 233.69) um, also on the base route. Picture ``vperm_drc_top16_eco.png`` (the whole die,
``make top-drc-map`` on the last report).

Sign-off and our scripts
------------------------

Verdict lines in ``top-16-signoff.txt``. The sign-off command ends SIGNOFF FAIL with 22 checks
passing; the only failure is record, on ``cell_area_um2`` (13,000 against 12,660 recorded in run
top-13, within 253), from the hold buffers above.

- slack (open): setup -70.9 ps at SS in func mode (80 endpoints, -1.37 ns), from
  ``u_seq.net_compress`` into the network's first stage (run top-15: -57.9 ps, 117 endpoints), a
  path whose launch clock comes 86 ps after its capture clock at SS; hold -5.5 ps at FF in both
  modes on one endpoint, ``s3_entry_q[16]`` into ``xi_age[49]``'s SI pin (run top-15: -12.4 ps at
  FF on 1,116 endpoints, -11.0 ps at TT, -17.2 ps at SS). Hold at SS and TT is met.
- electrical (open): 71 slew pins at SS (worst 0.442 ns, ``_066558_/A``), 5 at TT and FF.
- clocks (open): 17 clock pins over 60 ps at TT, worst 174.9 ps (``xi_age[49]``).
- routing (open): the route's 19 markers; lvs (open): 3 shorts, ``net439`` to ``net8585``,
  ``net13764`` to ``net8593``, ``net14136`` to ``net14362`` to ``net8597``, all on the west edges
  (run top-15: 387 and 20).
- drc passes on the 170 windows that it samples; ir passes on every rail; size and levels are
  open as before.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Flat timing, func slow
     - setup -132.1 ps, -6.51 ns, 217 endpoints (``ix_mask[25]`` into ``u_lg3``); hold +7.9 ps
   * - Flat timing, func fast
     - setup +67.0 ps; hold -5.5 ps, 1 endpoint (the SI path above)
   * - Flat timing, shift slow and fast
     - shift slow passes (setup +127.6 ps, hold +7.9 ps); shift fast hold -5.5 ps, 1 endpoint
   * - Partition budgets
     - misses in all four placements: 2,597, 1,858, 1,892 and 1,324 port checks (run top-15:
       3,517, 2,313, 2,305 and 2,313)
   * - Alarm path
     - 42.4 ps at SS against 200 ps, pass
   * - Scan shift, partition and top
     - pass, every chain
   * - Physical targets, top
     - SLVT 3.9%, channels 8.09 and 7.81 um, strips 9.74 and 9.70 um, keep-out clean, VDDA_TS
       0.05%: pass; our IR estimate 3.63% on VDD and 2.41% on VSS: fail

At FF in sign-off's func run, the top's inputs into the partitions hold with room: ``op_data``
21 to 24 ps at least and 26 to 29 ps on average in each partition, ``ix_index`` 21 to 25 ps at
least, against the ECO's hold margin of 10 ps (read from sign-off's endpoint table,
``timing/func/FF/sta.tsv``), so at their worst they keep 11 to 15 ps more than the ECO aimed
at. The register that the ECO's budgets count from is not the cause: in the same table its clock
(``u_seq.ix_add_q[3]``, 285.9 ps at FF) comes 3.1 ps before that of the register that sign-off
chose at FF (``u_arb.g_lane[5].u_lane.open[4]``, 289.0 ps, the spine's mean), and ``entry_group[0][1]``,
the base run's choice, comes at 321.3 ps. Each hold buffer on these paths adds 9 to 13 ps at FF
(``hold8812`` to ``hold8814`` in run top-15's report), so a path repaired past the 10 ps margin
lands up to one buffer above it; the new nets' estimated wires are the other difference, not
measured here. At SS in sign-off the same inputs keep 88 ps or more of setup on
``op_data`` and ``ix_index``; the single-bit ``ix_valid`` and ``op_valid`` and some ``ix_mask`` bits
miss setup by up to 35.9 ps (``ix_mask`` into ``u_lg3``).

Flat timing's worst path is ``ix_mask[25]``: the broadcast net ``net8557`` from ``wire8558``
(BUFx24 in the west strip at y = 246.5 um) to ``u_lg2`` and ``u_lg3`` runs 235 um on M3 in the west
strip (238 um on M3 on the base route too), and reaches ``u_lg3``'s pin with a 620 ps slew and
206 ps of wire delay at SS; inside ``u_lg3`` the input passes three hold buffers.

Open
----

- The 18 markers and 3 shorts at the partitions' west edges (``ix_mask`` pins reached from
  above). The routed views' LEF puts all 405 west pins on M4, each 0.192 x 0.024 um at the edge,
  at a pitch of 0.144 or 0.192 um (every third or fourth M4 track), under an obstruction on M1 to
  M6 over the whole block, so every pin must be reached by an M4 wire from the strip. The
  ``ix_mask`` bits sit in groups of four between ``ix_index`` and ``op_data`` groups (for example
  ``ix_mask[12]`` to ``[15]`` at 36.58 to 37.10 um), and each ``ix_mask`` net runs along the strip
  from beside the spine to the pins of both partitions on its side, through the pin rows of the
  inner one.
- Setup: ``net_compress`` into the first stage, which the spine's tree skews by 86 ps, and the
  broadcast ``ix_mask`` nets on M3 in the west strip (flat timing).
- Slew (71 pins), clock slew (17 pins), the one hold endpoint, the hold buffers' area.
