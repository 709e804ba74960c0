Top: the new outline, to global route with the partition's tree views
=====================================================================

``make -j1 top-grt TOP_LG_VIEWS=build/vperm_lg/abstract_cts`` ran from 00:18 to 01:08 UTC on
2026-12-24, on the flow of commit bc90035 and the RTL of a428f8b, with the partition's tree views
of run lg-14 (new outline, budgets set by hand). A first try with the placed views stopped in
detailed placement (``DPL-0033``): a placement blockage beside each partition's west edge covered
the end caps of the strip's rows. The rows now stop 1.5 um short of the partitions' west and east
edges instead (``MACRO_ROWS_HALO_X``). The placed views also give the partition's outputs a clock
tree path of 814 ps (record lg-14), so this run was placed with the tree views (322 ps). Steps
ran at 4 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (slow corner, ``func`` unless named)
   * - Synthesis
     - 128 s
     - 72,263 cells, 36,889 um2 with the partitions and the sensor
   * - Floorplan
     - 3 min
     - die 186.30 x 510.84 um (169.506 x 491.94 before), spine 158.232 um (170.64), strips 9.744
       and 9.696 um, channels 8.046 and 7.806 um; floorplan check passes with the bump plan
       written again for the new die (``make top-bumps``)
   * - Placement
     - 30 min
     - +0.15 ps after the bounded setup repair (-337.4 ps in the flow's own mode, ``scan_en``
       into the partitions)
   * - Tree and repair
     - 7.6 min
     - setup -69.1 ps, TNS -0.92 ns, 75 endpoints; hold met with 5,647 hold buffers (run top-14:
       -82.9 ps and 2,429)
   * - Global route
     - 740 s
     - no overflow (run top-14 needed extra rounds); setup -93.5 ps, TNS -6.02 ns; hold -14.1
       ps, TNS -52.4 ps, at global-route parasitics (run top-14: -82.4 ps and -3.6 ps)

The tree stage now brings the four partitions' ``clk`` pins together before hold repair
(``partition_clock_balance.tcl``, which the routed ECO ran alone until now) and moves stray
registers to a nearer leaf (``clock_strays.tcl``). At the fast corner the pins stood at 104.5,
90.3, 87.0 and 101.3 ps (``u_lg0`` to ``u_lg3``) and were brought to 104.5, 111.8, 108.4 and
101.3 ps by three delay cells; the spine's tree moved 13.4 ps later with them. At the slow corner
the pins read 172.8, 200.0, 195.7 and 168.7 ps after repair: a delay cell adds about 21 ps at
the fast corner and 27 ps at the slow one, so a balance at one corner leaves up to 31 ps at the
other. In a first try of the tree stage, which inserted a cell wherever a pin was early at all,
``u_lg3`` got one too and ended 18.5 ps late; a cell now goes in only when a pin lies more than
half a cell early. Three registers moved to a nearer leaf.

The hold buffers more than doubled against run top-14. Of the 6,639 of the first try, 3,436 fed
the spine's own registers, 1,785 other hold buffers, 949 the partitions' ``op_data`` pins, 341
``ix_index`` and the rest ``xi_`` and scan pins. The cause has not been found yet; the partition
views of the new outline give a wider spread of clock tree paths (247.0 to 322.5 ps behind the
``clk`` pin) than the views used in run top-14.

The global route's congestion on M3 (``vperm_congestion_M3_top18.png``) shows the west strip lightly
used beside every partition, and the spine's middle dense.

Not run: detailed route, ECO and sign-off of this top. Each detailed route of the top needs
about 37 GB, and the partition's route and ECO (17.5 GB) ran at the same time.

Partition budgets
-----------------

``make top-budgets BUDGET_RUN=top-18`` measured the partition's port budgets again on this
placed top (00:50 UTC), with a hold margin of 20 ps beside the 50 ps setup margin (commit
8d6be7e). Against the first measurement on the placed views (record own-04), the outputs that
the views had shifted came down: ``xo_valid`` 818.4 to 729.2 ps, ``xo_tag`` 914.1 to 797.7 ps
and ``xo_age`` 896.2 to 806.6 ps. These are real paths of the spine: from ``xo_tag`` of the inner
``u_lg2`` the spine still takes 721.1 ps before its capture register, and from the outer
``u_lg0`` 797.7 ps, so with the margin the partition keeps about 120 ps from its clock for the
flop and its output buffer, which is less than a flop's clock-to-output and two buffers take.
The broadcasts read ``ix_mask`` 738.2 ps, ``ix_valid`` 665.1 ps and ``op_valid`` 645.0 ps, all
at ``u_lg3``.
