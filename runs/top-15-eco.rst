Top: the ECO with the partitions' clocks balanced, and the first make signoff in one call
==========================================================================================

``make signoff`` ran in the main checkout at commit 7ed5d92 from 10:24 to 13:01 UTC on
2026-12-23, in one call. The partition's build steps and the top's steps up to GDS were kept by
their content keys from run top-14 (partition of run lg-13), since their inputs had not changed;
the partition's sign-off, scan shift and targets ran again and equal run top-14's. The top's ECO
ran again, because commit 7ed5d92 changed it in two ways:

- Before repair, ``partition_clock_balance.tcl`` brings the four partitions' clk pins to the
  latest one with delay cells between each branch buffer and its pin, and delays the spine's tree
  by the latest pin's lead over the earliest, so that each partition stands to the spine as
  ``u_lg2`` stood on the base route, where flat timing found it meeting hold both ways (inbound
  +4.6 ps, outbound +15.2 ps at FF in run top-14).
- The ECO's detailed route is bounded at iteration 15, as the flow's route.

ECO repair
----------

Figures are the ECO's own, with placement-estimated wires for the nets that it changes.

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS, TNS, failing
     - Fast hold WNS, failing
     - Slew, capacitance
   * - Before repair
     - -117.6 ps, -23.60 ns, 507
     - -12.3 ps, 471
     - 2,626 pins, 12 pins
   * - After the clock balance (6 delay cells)
     - -117.6 ps, -22.82 ns, 491
     - -9.8 ps, 108
     - 2,626, 12
   * - After slew and capacitance repair
     - -116.1 ps, -17.03 ns, 390
     - -17.8 ps, 119
     - 5, 0
   * - After setup (100 moves) and hold repair
     - -73.1 ps, -0.53 ns, 27
     - +10.0 ps, 0
     - 5, 0

The clk pins went from 127.2, 106.9, 94.2 and 113.4 ps (u_lg0 to u_lg3, fast corner) to 127.2,
126.9, 127.3 and 133.2 ps, and the spine's tree from 0.9 to 27.8 ps for a shift of 33.0 ps. Before
repair the fast hold misses were 237 on ``op_data`` and 90 on ``ix_index`` into ``u_lg0``, 62
inside the sequencer and 47 from the spine into ``u_lg1``; after the balance none of the first two
was left. Hold repair inserted 340 buffers (1,722 in run top-14); slew repair 954 in 744 nets, setup
repair 2 and 1,115 resizes (1,088 to another threshold voltage). 5,419 nets were touched (7,329)
and 3,728 lost their wires.

ECO route
---------

- Try 1: 26,948 and 2,206 violations after passes 0 and 1, then DRT-1231 on
  ``u_spine.xi_data[515]$_DFF_P_/D``, a net that repair had not changed; the stage named it and
  started try 2 with its wires cleared.
- Try 2: 26,948, 2,212, 1,454, 305, 270, 256, 254, 252, 252, 249, 247, 245, 243, 243, 243 and
  243 after passes 0 to 15, the bound; 1,129,001 vias. Stage time from repair to the ECO's report
  6,571 s.

Of the 243, 131 are M6 shorts, 66 M7 shorts, 18 M4 and 12 M5 shorts and 15 V6 cut spacing; 102 name
a partition (64 ``u_lg2``, 35 ``u_lg1``, 3 ``u_lg0``), and 50 a supply net. 84 lie within 10 um of
``u_lg2``'s south edge (83.43 um), 11 of its north edge, 37 and 33 of ``u_lg1``'s north and south
edges, and most of the rest over ``u_lg2``. The picture ``vperm_drc_top15_eco.png`` (the whole die,
``make top-drc-map`` on the last report) shows them in rows along those edges across the whole
width. With a fifth of run top-14's hold buffers the route ended where run top-14's had stalled
(217), so the buffers in the strips and channels were not the cause: the violations follow the
nets that the ECO touched where they climb to M7 at the inner partitions' edges, with via stacks
inside the partitions' obstructions.

Sign-off and our scripts
------------------------

Verdict lines in ``top-15-signoff.txt``. The sign-off command ends SIGNOFF FAIL with 22 checks
passing; the only failure is record, on ``setup_slack_ns`` (-0.0579 against -0.136 recorded).

- slack (open): setup -57.9 ps at SS in func mode (117 endpoints, -1.87 ns), from
  ``u_seq.net_compress`` into the network's first stage; hold -12.4 ps at FF (1,116 endpoints,
  -4.97 ns; ``uop_data`` into ``u_seq.uq_data``), -11.0 ps at TT, -17.2 ps at SS (``scan_in[33]``
  into the reset synchronizer's SI pin). Run top-14's base: setup -117.6 ps, hold -35.6 ps at FF
  (1,343 endpoints on ``op_data`` into ``u_lg0``).
- electrical (open): 63 slew pins at SS (worst 0.401 ns), from 2,626.
- clocks (open): 19 clock pins over 60 ps at TT, worst 171.6 ps.
- routing and lvs (open): 387 violations in sign-off's own count and 20 shorts, the route's 243
  and the base's west-strip shorts.
- ir passes on every rail; size and levels are open as before.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Flat timing, func slow
     - setup -85.3 ps, -4.21 ns, 191 endpoints (``ix_mask`` into ``u_lg3``, ``op_valid`` into
       ``u_lg0``); hold -7.3 ps, 7 endpoints
   * - Flat timing, func fast
     - setup +101.5 ps; hold -3.4 ps, -0.12 ns, 109 endpoints (``op_data`` into ``u_lg3``)
   * - Flat timing, shift slow and fast
     - hold -6.1 ps (1 endpoint) and -10.9 ps (1,730 endpoints, -5.60 ns)
   * - Partition copies' mean register clock arrival at FF
     - 304.1, 302.7, 302.9 and 308.7 ps (302.4, 280.5, 267.0 and 287.6 in run top-14)
   * - Partition budgets
     - misses in all four placements: 3,517, 2,313, 2,305 and 2,313 port checks
   * - Alarm path
     - 42.6 ps at SS against 200 ps, pass
   * - Scan shift, partition and top
     - pass, every chain
   * - Physical targets, top
     - SLVT 4.1%, channels 8.09 and 7.81 um, strips 9.74 and 9.70 um, keep-out clean, VDDA_TS
       0.05%: pass; our IR estimate 3.63% on VDD and 2.43% on VSS: fail (same grid as run top-14)

The spine's delay moved the top's input ports' launch later with it, since their input delays
count from a spine register, so the inputs into the partitions now set flat timing's worst setup
(-85.3 ps, where run top-14's was the grant loop at -123.8 ps); the delay cells' slow-to-fast
ratio is higher than the wires', so the shift chosen at FF is larger at SS.

A balance in the tree stage, tried and not kept
-----------------------------------------------

The same balance was tried in the tree stage (``partition_clock_attach.tcl``) on run top-14's
placed database, in a separate build folder. There the four pins, estimated from the placement at
the slow corner, were 179.2, 164.1, 157.3 and 172.8 ps, and one BUFx4 delay cell added 32 to 41 ps
at the slow corner, on either side of a partition's branch buffer: the first try reached 179.2,
205.1, 198.3 and 214.0 ps, the second, with the cell ahead of the branch buffer and the first step
kept for the others, 177.1, 196.2, 188.8 and 170.9. Gaps of 6 to 22 ps cannot be closed with such
steps, so the tree stage was left unchanged, and the ECO balances the pins on the extracted wires,
where a cell adds about 20 ps at the fast corner.

Open
----

- The ECO route's violations at the inner partitions' edges (the next step is to find how the
  touched nets' new guides reach M7 there, against the base route's, which had none).
- Setup on the top's inputs into the partitions after the spine's shift, and hold on
  ``uop_data`` into the sequencer.
