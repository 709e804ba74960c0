Partition: rebuilt from an empty folder on a new machine
========================================================

``make signoff SIGNOFF_BUILDS="lg-build lg-signoff" SIGNOFF_SCRIPTS="scan-lg targets-lg"`` ran from
an empty build folder at commit 8e1cf21 from 15:14 to 17:33 UTC on 2026-12-24. The partition's
sources are those of run lg-15 (commit 3dbba2a on), and the later RTL mends of the sequencer and
the register port (commits 3700c91 and a49728b) lie in the spine only, so this is the partition
of every later top. Steps ran at 4 threads, detailed route and ECO at 8, with the top's
synthesis, placement and tree beside them.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - Build, synthesis to routed views
     - 7,288 s
     - 11,785 violations after the route's first pass and 0 at its end; ECO report setup
       -25.7 ps at SS (7 endpoints, the flow's own mode), hold +12.3 and +9.5 ps
   * - Scan shift
     - 51 s
     - passes
   * - Physical targets
     - 78 s
     - pass
   * - Sign-off command
     - 1,074 s
     - 28 checks pass, open: slack

Every stage report reads as in run lg-15, to the tenth of a picosecond (tree -36.9 ps, global
route -38.2 ps, final -25.7 ps with fast hold -1.2 ps, ECO -25.7 ps), so the flow repeats on this
machine at the same thread counts. Sign-off's one open line is the same:

::

   fail setup/func/SS: -0.030115 ns (at least 0), op_valid to g_opq[2].u_icg.u_cell/ENA;
        13 of 14082 endpoints miss, by 0.1029 ns in all

The record check now passes against the rows that run lg-15 wrote again. The build from an empty
folder took 2 h 1 min against 2 h 14 min in run lg-13, with the top's early steps on the same
cores.
