Partition: frozen RTL to GDS, sign-off, ECO
===========================================

The partition of the frozen RTL (commit cd8c4ea) with the flow of commit 754067d, which adds a
bounded setup repair at global route, built in the checkout from synthesis through detailed
route, fill, GDS, the routed views (one corner a session) and ``signoff run
signoff/vperm_lg.toml`` on the flow's own routed database (variant base). Steps up to global
route ran at 4 threads, detailed route at 8. Figures are at the slow and fast corners; the
global-route figures use the router's estimates, the final ones extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS, TNS, failing
     - Slow hold
     - Fast setup, hold
     - Cells, SLVT
     - Rows used beside the banks
   * - Detailed placement (ideal clock)
     - -76.8 ps, -1.13 ns
     -
     -
     -
     -
   * - Clock tree, after repair
     - -11.0 ps, -0.06 ns, 15
     - +24.2 ps
     - +81.6, +9.5 ps
     - 39,525, 1.4%
     - 56.5%
   * - Global route, after slew, setup and hold repair, 0 overflow
     - -139.2 ps, -1.00 ns, 30
     - +23.3 ps
     - +80.3, +4.6 ps
     - 40,278, 4.0%
     - 57.2%
   * - Final, extracted
     - -170.8 ps, -2.36 ns, 93
     - +15.4 ps
     - +64.0, +6.7 ps
     - 40,278, 4.0%
     - 57.2%

Run lg-06 on the RTL of d6e70c8, without setup repair at global route, read -153.3 ps, -18.4 ns
and 741 endpoints at global route and -174.3 ps, -14.7 ns and 594 endpoints extracted. The
repair at global route started from -226.3 ps with 819 failing endpoints and reached -73.8 ps
in 647 s; hold repair and the incremental route after it left -139.2 ps. The worst path is the
input ``sq_in_first`` to ``xo_data[213]``: a ``BUFx2`` drives 30.7 fF of routed wire with a
176 ps slew and 85 ps of wire delay on the way.

Detailed route: 13,377, 2,241, 1,634, 54, 26, 25, 25 and 0 violations after iterations 0 to 7,
1 h 35 min at 8 threads.

.. image:: vperm_lg_routed.png
   :alt: The routed partition, banks along the north edge

.. image:: vperm_lg_congestion.png
   :alt: Routing congestion of the partition at global route

Both pictures come from ``flow/vperm_lg/picture.tcl`` in ``make lg-grt`` and ``make lg-final``,
reduced to 1,000 pixels wide and 64 colours with ImageMagick's ``convert``.

Sign-off (variant base, 21 minutes at 4 threads)::

   SIGNOFF FAIL vperm_lg (not signed off): 23 passed; failed: gatesim, record; open: slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

- slack (open): setup at slow -172.6 ps (68 of 14,082 endpoints, -1.86 ns in all), the
  ``sq_in_first`` to ``xo_data[]`` family; output setup at slow -7.0 ps (12 ``xo_entry`` ports);
  setup at typical -11.7 ps (2 endpoints). Hold is met in both modes at every corner (+7.4 ps at
  fast), where run lg-06 missed it by 9.4 ps on scan paths.
- electrical (open): 70 pins over the 0.32 ns slew limit at slow (worst 0.385 ns), 10 at
  typical and 36 at fast; no pin over the capacitance limit.
- clocks (open): clock-pin slew at typical 116.8 ps against 60 on 2 of 6,823 pins, in the gated
  branch of ``g_entry[0].g_granule[5]``; latency 292 ps, skew 83 ps, port skew 21 ps.
- gatesim: all 24 runs pass on the synthesized and the final netlist, from three random starts
  and from all ones. The item that fails is the pending row, which no longer has a miss under it;
  the row is removed.
- record: the cell area (5,684 against 5,547 um2) and the timed endpoints (29,780 against
  28,654) moved more than 2% from run lg-06's row.

With the pending row removed, a second full run with ``--record`` on the same database (20
minutes) wrote runs/signoff.csv again::

   SIGNOFF OPEN vperm_lg (not signed off): 24 passed; open: slack, clocks, electrical; not
   applicable: frozen, antenna, rebuilt, levels, goals, faults, record
- Passed, among others: equiv, lvs, drc (0 judged errors on 36 of 128 windows; 16,122 markers in
  13 rule classes that stock blocks break too), ir (0.69% on VDD, 0.59% on VSS), routing,
  crossings, power (44.7 mW, 34.1 mW of it the banks), coverage and mutants.

ECO (``make lg-eco``, 8 threads): with every net but the ones repair touches extracted, its
repair took setup at slow from -170.8 to -19.7 ps (TNS -2.36 to -0.10 ns) and slew misses from
70 to 8 pins, with 35 slew buffers, 19 setup buffers, 46 pin swaps, one clone and 47 hold
buffers; hold stayed met (+10.0 ps at fast). 29 cells only changed threshold voltage and kept
their wires; 1,846 nets were touched and 1,741 wires removed. The first attempt re-placed fillers
and decaps with ``filler_placement``; its detailed route still had 1,012 violations after three
iterations, 304 of them M1 and 495 M2 spacing markers between VDD or VSS and the clock gates'
output nets (``clknet_0_*``), as in run lg-06's ECO. The stage now puts every filler and decap
back where it was unless a cell took its sites, and fills the rest with one-site fillers, whose
only M1 is their rails; the placer's own ``filler_placement`` overlapped the restored cells and
stopped the second attempt (DPL-0033). The third attempt, with this fill, gave the same counts
(7,271 and 1,111 after iterations 0 and 1, the same 304 M1 and 495 M2 spacing markers), so the
re-placed decaps were not their cause. The clock gates' output nets carry the tree builder's
double-spacing rule, which the ECO clears only on the nets it touched; that these nets are
ripped up around the ECO's changes and cannot be routed again with double spacing beside the
rails is the next thing to test. The ECO's detailed route had not finished when this record was
written.
