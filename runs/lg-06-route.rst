Partition: first pass to GDS and a full sign-off run
====================================================

The partition of commit d6e70c8 (RTL, constraints and flow), with the banks lowered by 6 nm so
that every bank pin lies on an M4 track and with buffers on the clock pins of late-fed clock
gates (both in commit a495ce9), taken from the floorplan through detailed route, fill, GDS, the
routed views (one corner a session) and ``signoff run signoff/vperm_lg.toml``, at 6 threads in a
clone. The committed ``clock_gate_delay.tcl`` differs from the one that ran only in comment
wording, one unused variable and one repeated call folded into one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS, TNS, failing
     - Slow hold
     - Fast setup, hold
     - Cells, SLVT
     - Rows used beside the banks
   * - Placement (ideal clock)
     - -93.6 ps, -2.41 ns, 131
     - +7.2 ps
     - +85.0, -15.0 ps
     - 32,670, 0%
     - 48.9%
   * - Clock tree, after repair
     - -19.5 ps, -0.07 ns, 10
     - +21.8 ps
     - +83.7, +8.2 ps
     - 39,137, 1.5%
     - 55.2%
   * - Global route, 0 overflow
     - -153.3 ps, -18.4 ns, 741
     - +21.2 ps
     - +86.5, +5.2 ps
     - 39,889, 1.5%
     - 55.8%
   * - Final, extracted
     - -174.3 ps, -14.7 ns, 594
     - +26.0 ps
     - +60.1, -9.4 ps
     - 39,889, 1.5%
     - 55.8%

Detailed route now converges. The violations after each iteration were 13,556, 2,207, 1,721,
67, 11, 7, 7 and 0 (2 h 16 min in the router at a machine load of 15 to 18). In run lg-05, with
the banks flush with the core top, every bank pin lay 6 nm off its M4 track (DRT-0419 on all
840), and the first pass ended with 16,222. With the pins on the tracks the M4 rect-only class is
gone, M4 end-of-line and spacing violations halved and V4 cut spacing fell from 600 to 189. The
biggest class in the first pass is still M2 end-of-line keep-out, spread over the die.

After the tree, 18 clock gates whose registers failed on their incoming side got 19 buffers on
their clock pins (``u_icg_xr`` two, ``u_icg_cur`` one, the staging entries one each), and the
repair after the tree took 217 s instead of 761 s. Setup falls from -19.5 ps at the tree to
-153 ps at global route: the placement estimate missed long routed wires, for example an
``AO32x2`` and an ``AO21x2`` each driving about 24 fF on the path from ``sq_in_first`` to
``xo_data``, and the flow repairs no setup after the tree. Routed, the ``u_icg_xo`` branch is
clocked 49 ps early.

.. image:: vperm_lg_routed_lg06.png
   :alt: The routed partition, banks along the north edge

Sign-off (19 minutes)::

   SIGNOFF FAIL vperm_lg (not signed off): 23 passed; failed: gatesim, slack, clocks, electrical,
   record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

- slack: setup at slow -171.0 ps (332 endpoints, -9.61 ns), output setup at slow -50.0 ps
  (34 ``xo_data`` flops to the ``xo_*`` ports), setup at typical -11.6 ps (1), hold at fast
  -9.4 ps on scan-in paths (67 endpoints, both modes).
- electrical: 90 pins over the 0.32 ns slew limit at slow (worst 0.503 ns), 13 at typical, 5 at
  fast; 2 pins over the capacitance limit (25.6 fF against 23.04 fF).
- clocks: clock-pin slew at typical 118.8 ps against 60 ps on 2 of 6,542 pins; latency 310 ps,
  skew 122 ps, port skew 43 ps.
- gatesim: all 24 items fail at the start of every run, on the synthesized and the final
  netlist alike. The same bench fails in the same way on the RTL when Verilator starts from all
  ones or random values (``--x-initial unique``, ``+verilator+rand+reset+1`` and ``+2``): the
  bench judges outputs, and uses counters of its own, before the reset has acted.
- record: no row yet for ``vperm_lg`` in runs/signoff.csv. A second run with ``--record`` on the
  same database wrote it, with the same verdicts otherwise.
- Passed, among others: equiv, lvs, drc (0 judged errors; the deck ran on 36 of 128 windows,
  and 15,127 markers in 13 rule classes that stock blocks also break are not judged), ir (0.48%),
  routing, crossings, power (44.4 mW, 34.1 mW of it the banks' Liberty power), coverage and
  mutants (96.7%).

ECO on this database (``make lg-eco``, the stage as committed, 6 threads): before
rerouting, with the touched nets estimated and every other net extracted, the repair took setup
from -174.3 to -7.7 ps at slow, hold from -9.4 to +10.0 ps at fast and the slew misses from 90
pins to 4 (37 buffers, 11 cells resized). Its detailed route started with 9,872 violations in
iteration 0 and had not finished when these records were written, so no ECO figure after
routing and no sign-off run of the ECO database exist yet.

Not done: a run on the RTL of d184946 and later, whose staging change postdates this database.
