Partition: the new outline with the measured budgets, signed off
=================================================================

The measured port budgets (commit 3dbba2a, measured on the placed top of run top-18) changed the
partition's constraints, so ``make -j1 lg-eco lg-views`` in the main checkout rebuilt the
partition from its netlist step, from 00:53 UTC on 2026-12-24, with the outline, pin access and
tree of run lg-14. Synthesis was kept from run lg-14 (33 s there). Steps ran at 4 threads,
detailed route and ECO at 8. The sign-off command's full run and our scripts then ran by ``make
signoff SIGNOFF_BUILDS=lg-signoff SIGNOFF_SCRIPTS="scan-lg targets-lg"`` on commit 2da11e7, whose
changes since 3dbba2a are records only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (slow corner, the flow's own mode unless named)
   * - Netlist to detailed placement
     - 7 min
     -
   * - Tree
     - 229 s
     -
   * - Global route
     - 467 s
     - setup -38.2 ps, 6 endpoints; in ``func`` -35.6 ps on ``op_valid`` into ``g_opq[2].u_icg``,
       and ``sq_in_first`` into ``xo_data[]`` +2.8 ps; 43.6% beside the banks
   * - Detailed route
     - 3,582 s, 16.8 GB
     - 11,785 violations after the first pass, 0 after iteration 7
   * - Final report, extracted
     - 153 s
     - setup -25.7 ps, 22 endpoints; fast hold -1.2 ps on one endpoint; 40 slew pins
   * - ECO
     - 829 s
     - after repair no slew pin, fast hold +10.0 ps; 801 nets touched; the route went from 2,619
       violations to 0, without a pin losing its access point
   * - ECO, final report
     - 4 min
     - setup -25.7 ps, 7 endpoints; hold +12.3 and +9.5 ps; 38,172 cells, 5,510 um2, SLVT 1.6%
   * - Sign-off command, full run
     - 825 s
     - 25 checks pass; open: slack; failed: electrical and clocks only on their pending rows,
       which nothing failed under any more, and record on the figures that the outline changed
   * - Our scripts
     - 102 s
     - scan shift passes; physical targets pass: utilization 43.7%, SLVT 1.6%, IR drop 0.85% on
       VDD and 0.87% on VSS against 1%

The steps from the netlist to the routed views took 1 h 43 min in all (2 h 14 min from an empty
folder in run lg-13, at the old outline).

Sign-off's lines for the open item:

::

   fail setup/func/SS: -0.030115 ns (at least 0), op_valid to g_opq[2].u_icg.u_cell/ENA;
        13 of 14082 endpoints miss, by 0.1029 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - Run lg-13 (old outline, budgets set by hand)
     - Run lg-15
   * - Setup at SS, sign-off
     - -115.9 ps, 41 endpoints (``sq_in_first``)
     - -30.1 ps, 13 endpoints (``op_valid``)
   * - Output setup at SS
     - -5.8 ps (``xo_age[18]``)
     - met
   * - Slew pins at SS
     - 12
     - 0
   * - Clock pins over 60 ps at TT
     - 1 (115.9 ps)
     - 0
   * - Utilization beside the banks
     - 57.3%
     - 43.7%
   * - Die
     - 11,304 um2
     - 14,011 um2
   * - Detailed route
     - 4,902 s
     - 3,582 s

The input ``sq_in_first`` now meets its measured budget of 378 ps (327.8 ps and 50 ps; hand-set 450 ps); its path
inside the partition was not changed. The remaining miss is ``op_valid``, a broadcast from the
top's west edge that reaches ``u_lg3`` 645 ps into the cycle on the placed top, and whose path in
the partition ends at a clock gate's enable. The record of sign-off (``--record``) was written
again for the changed figures with ``--only placement,slack,routing``.
