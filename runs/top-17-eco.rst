Top: the ECO with stray clock sinks moved to a nearer leaf
=========================================================

``make signoff`` ran in the main checkout at commit 15d3e07 from 19:09 to
21:30 UTC on 2026-12-23, in one call, with the partition's steps and the top's steps up to GDS
kept by their content keys from runs lg-13 and top-14, as in run top-16. The ECO differs from
run top-16's in one step: after the partition clock balance, ``clock_strays.tcl`` moves each
register that stands more than 60 um from the buffer driving its clock pin to the nearest leaf
buffer under the same clock gate or port, through the same number of inverters, when that buffer
is at most half as far. It moved 17 of the 19 such registers (``u_spine.xi_age[49]`` from 133.9 to
9.9 um, ``g_butterfly[2].first01`` from 108.8 to 32.6 um, ten ``u_seq.ixb_index_q`` bits from 77 to
92 um to 5 to 13 um, ``sq_out_split[5]`` from 65.5 to 3.1 um); ``xi_data[4]`` and
``ixb_mask_q[0][95]`` had no leaf of their tree at half the distance and stayed.

ECO repair and route
--------------------

Figures are the ECO's own, against the budgets of ``u_seq.ix_add_q[3]`` as in run top-16.

- After the balance: slow setup -117.6 ps, fast hold -16.6 ps (1,441 endpoints); after the
  strays' move -117.6 ps and -19.2 ps (1,444). After repair: setup -32.2 ps (23 endpoints),
  hold +10.0 ps, 5 slew pins (run top-16: -30.9 ps, +10.0 ps, 5).
- Slew repair inserted 954 buffers in 744 nets; setup repair 8 buffers and 1,041 resizes (1,012
  to another threshold voltage); hold repair four passes of 1,615, 1,536, 216 and 260 buffers
  (3,627; RSZ-0032 names the last pass alone).
- Route: one try, every net from the guides. 42,046, 11,681, 10,456, 798, 206, 95, 33, 33, 25,
  25, 25, 25 and 22 violations after the passes; 64 minutes, peak 36.8 GB. The whole top build
  took 4,913 s.
- The ECO's report: setup -92.2 ps at slow (130 endpoints), hold +1.6 ps at fast and +5.1 ps at
  slow; 83,821 cells, cell area 13,001 um2.

Of the 22 markers, 21 lie within 0.3 um of the west edges of ``u_lg0``, ``u_lg1`` and ``u_lg2``,
where the ``ix_mask`` nets reach the partitions' M4 edge pins (record top-16-eco); six M3 shorts
join ``net439`` (``ix_mask[17]`` of ``u_lg0`` and ``u_lg1``) to hold-buffer and input nets beside
``u_lg1``'s pins. The last is the spine's M3 spacing marker near (107.4, 233.7) um, as in runs top-14
and top-16. Picture ``vperm_drc_top17_eco.png`` (the whole die).

Sign-off and our scripts
------------------------

Verdict lines in ``top-17-signoff.txt``. The sign-off command ends SIGNOFF OPEN with 23 checks
passing and none failing: record passes against the rows written from run top-16.

- slack (open): setup -68.7 ps at SS in func mode (93 endpoints, -1.49 ns), ``u_seq.net_compress``
  into ``g_butterfly[3].first01`` as in run top-16 (-70.9 ps, 80 endpoints). Hold is met at every
  corner in both modes (run top-16: -5.5 ps at FF on ``xi_age[49]``'s SI pin).
- clocks (open): 9 clock pins over 60 ps at TT, worst 70.0 ps on ``xi_data[4]``, one of the two
  registers that stayed (run top-16: 17 pins, worst 174.9 ps).
- electrical (open): 97 slew pins at SS (worst 0.445 ns, ``_070542_/Y``), 5 at TT and FF (run
  top-16: 71 at SS).
- routing (open): the route's 22 markers; lvs (open): 3 shorts, ``net11565`` to ``net13784`` to
  ``net14729`` to ``net14741``, ``net13771`` to ``net8593``, ``net14143`` to ``net14371`` to
  ``net8597``, at the west edges.
- drc passes on the 170 windows that it samples, ir on every rail; size and levels are open as
  before.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Flat timing, func slow
     - setup -125.0 ps, -6.30 ns, 218 endpoints (``ix_mask[25]`` into ``u_lg3``); hold +5.1 ps
   * - Flat timing, func fast
     - pass: setup +74.9 ps, hold +1.6 ps
   * - Flat timing, shift slow and fast
     - pass: setup +127.5 ps, hold +5.1 and +1.6 ps
   * - Partition budgets
     - misses in all four placements: 2,530, 1,729, 1,838 and 1,380 port checks
   * - Alarm path
     - 42.5 ps at SS against 200 ps, pass
   * - Scan shift, partition and top
     - pass, every chain
   * - Physical targets, top
     - SLVT 3.9%, channels, strips, keep-out and VDDA_TS pass; our IR estimate 3.65% on VDD and
       2.41% on VSS: fail

Open
----

- The west-edge markers and shorts (``ix_mask`` pins, record top-16-eco), which moved with the
  hold buffers beside them from run to run (19 and 3 shorts in top-16, 22 and 3 here).
- Setup on ``net_compress`` into the first stage and on the ``ix_mask`` broadcasts; slew at SS.
