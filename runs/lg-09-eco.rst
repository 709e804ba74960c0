Partition: the ECO routed, and its sign-off
===========================================

The ECO stage (``make lg-eco``, 8 threads) on the routed database of run lg-08, with the flow
of commit 76038d8, and ``signoff run signoff/vperm_lg.toml -D variant=eco --record`` on its
result (4 threads). The routed views for the top were written from it, one corner a session.

The ECO's detailed route had stopped at about 1,100 violations in every earlier attempt, most of
them M1 and M2 spacing markers between the rails and the clock gates' output nets
(``clknet_0_*``). Those nets kept the tree builder's double-spacing rule, which the stage had
cleared only on the nets it touched. The stage now clears the rule on every net (241) before the
route, and the route ended clean::

   eco: 1846 nets touched, 1741 wires removed, 241 spacing rules cleared
   eco: 39703 fillers and decaps noted, 39486 restored, 1235 one-site fillers added
   Number of violations = 6380, 335, 194, 1, 0 (iterations 0 to 4), 14 min 23 s
   Found 0 net violations, 0 pin violations (antennas)

.. list-table::
   :header-rows: 1

   * - Database
     - Slow setup WNS, TNS, failing
     - Slow hold, fast hold
     - Slew pins over at slow
     - Cells, SLVT
   * - lg-08, routed (sign-off, func)
     - -172.6 ps, -1.86 ns, 68
     - +7.4 ps at fast
     - 70
     - 40,278, 4.0%
   * - ECO repair, before rerouting (stage's estimate)
     - -19.7 ps, -0.10 ns
     - +24.8, +10.0 ps
     - 8
     -
   * - ECO routed (sign-off, func)
     - -116.5 ps, -0.84 ns, 41
     - +8.5 ps at fast
     - 12
     - 40,380, 4.1%

The stage's own report also times the scan enable, which the flow leaves free. There it counts
1,159 failing endpoints and -13.8 ns, of which 1,106 endpoints start at ``scan_en``: the repair
rebuffered the enable's tree, and its rerouted branches (``place7835`` to ``place7838``, 73 to
91 ps a stage) reach up to -50.8 ps at the clock gates' ``SE`` pins. Sign-off holds ``scan_en``
constant in both modes and does not time these paths. The routed worst path is still
``sq_in_first`` to ``xo_data[213]``, where a ``BUFx3`` added by placement drives 32 fF and the
next ``AOI21x1`` takes 162 ps. The repair had counted that net on estimated wires, so it stopped
100 ps short.

Sign-off (variant eco, 20 minutes at 4 threads)::

   SIGNOFF OPEN vperm_lg (not signed off): 24 passed; open: slack, clocks, electrical; not
   applicable: frozen, antenna, rebuilt, levels, goals, faults, record

- slack (open): setup at slow -116.5 ps (41 of 14,082 endpoints, -0.84 ns in all), the
  ``sq_in_first`` to ``xo_data[]`` family; output setup at slow -5.8 ps (13 of 808 outputs,
  worst ``xo_age[18]``). Setup at typical, which missed by 11.7 ps in run lg-08, is met, and
  hold is met in both modes at every corner (+8.5 ps at fast).
- electrical (open): 12 pins over the 0.32 ns slew limit at slow (worst 0.349 ns).
- clocks (open): clock-pin slew at typical 115.9 ps against 60 on one pin,
  ``g_entry[0].g_granule[5].data[28]``; port skew 23.3 ps at slow.
- Passed, among others: drc, lvs, equiv, ir (0.68% on VDD, 0.58% on VSS), power (44.7 mW at
  typical), gatesim (24 runs), routing, coverage and mutants.

runs/signoff.csv holds this run's figures (setup -0.116 ns, hold +0.0085 ns, 5,699 um2 of
cells).

A second ECO round (``make lg-eco2``, variant eco2) starts from this result. Its first attempt
stopped on the one-site fillers' names, which the first round had already used; they now carry
the variant's name, and the first round, run again for that change, gave the same counts. The
second round touched 680 nets, its repair read -17.8 ps and 6 slew pins before rerouting, and its
route ended clean (2,906, 142, 51, 2, 2 and 0 violations). Its sign-off run (not recorded)::

   SIGNOFF OPEN vperm_lg (not signed off): 25 passed; open: slack, clocks, electrical

Setup at slow read -129.8 ps (47 endpoints, -0.88 ns), 13 ps worse than the first round, with
output setup -1.8 ps on one port and 6 slew pins. The same input path stays worst, and the
round's estimate missed it by 110 ps again, so a further round on estimated wires does not close
it. The partition that the top takes stays the first round's (``LG_FINAL_VARIANT`` = eco).

Our own scripts on the ECO's database (``make signoff`` with only the parts ``scan-lg`` and
``targets-lg``): the scan shift simulation passes, 128 bits through each of the 8 chains (852
and 853 flops). The physical targets fail on utilization alone, 57.3% of the rows beside the
banks against 46%; SLVT is 4.1% of the cells, and the script's own IR estimate reads 0.62% on
VDD and 0.51% on VSS.
