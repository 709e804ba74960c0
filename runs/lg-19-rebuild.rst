Partition: rebuilt from an empty folder and signed off with the RTL's fifth change
=================================================================================

The machine's build folder was empty at the start of this session, so the partition was built
again from synthesis: ``make -j1 lg-abstract lg-eco lg-views`` at commit 4d4cfd3 (the partition's
sources are those of runs lg-15 and lg-16), from 23:53 UTC on 2026-12-25 to 01:47 UTC on
2026-12-26, with the routed views then copied to ``build/signoff/lg_views`` as ``make signoff``'s
part ``lg-build`` does. Steps ran at 4 threads, detailed route and ECO at 8. The top's synthesis
and placement of run top-22 ran beside it from 00:17, and run ci-12 from 01:09.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - Build, synthesis to routed views
     - 1 h 54 min
     - placed views at 00:02; 11,785 violations after the route's first pass and 0 at its end
       (01:21); ECO report setup -25.7 ps at SS (7 endpoints, the flow's own mode), hold +12.3
       and +9.5 ps at SS and FF; 38,172 cells, 8,776 buffers, SLVT 1.6%
   * - Scan shift
     - 61 s
     - passes
   * - Physical targets
     - 73 s
     - pass
   * - Sign-off command
     - 1,172 s
     - 28 checks pass, open: slack

Every stage report reads as in runs lg-15 and lg-16 (final -25.7 ps with fast hold -1.2 ps, ECO
-25.7 ps, +12.3 and +9.5 ps, the same cell counts), so the flow repeats at the same thread counts.

The sign-off parts ran at commit a9ca015 (``make signoff SIGNOFF_BUILDS=lg-signoff
SIGNOFF_SCRIPTS="scan-lg targets-lg"``) from 01:49 to 02:08 UTC, beside the top's tree of run
top-22. The bench of the whole unit that the partition's sign-off runs now drives the sequencer of
commit 1c8af05 with the ``corner`` run of record ci-12: 15 of 15 pass with the same figures. The
one open line is the same as in runs lg-16 to lg-18:

::

   fail setup/func/SS: -0.030115 ns (at least 0), op_valid to g_opq[2].u_icg.u_cell/ENA;
        13 of 14082 endpoints miss, by 0.1029 ns in all

Gate-level runs 24 of 24, equiv, rtl, drc, lvs, ir, mutants, coverage and record (20 of 20 rows)
pass. Each check's status is in ``lg-19-signoff.txt``.
