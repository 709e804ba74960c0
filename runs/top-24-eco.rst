Top: the ECO stage of the RTL of 1c8af05, and its sign-off
==========================================================

Run top-24 finishes the top whose base route run top-23 made (the RTL of 1c8af05), at commit
46f3f55, and signs it off. That commit bounds the ECO route at 25 iterations instead of 15 and
keeps one marker round instead of two (``flow/vperm/config.mk``, section ECO), because the ECO
route of ``make signoff`` at 98cc074, bounded at 15, left one M4 short between ``u_lg2``'s
obstruction and the ``ix_mask[27]`` broadcast (record top-23-markers).

How this run was made
---------------------

The build folder of run top-23 was kept, so its stages up to the base route were kept by their
content keys: synthesis, floorplan and placement with the partition's placed views, the tree, the
global route and the base detailed route with its routed views (``build/signoff/lg_views``).
From 18:27 to 19:42 UTC on 2026-12-27, at 12 threads for the ECO repair and route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Base final report and GDS
     - 410 s and 27 s
     - setup -90.2 ps at SS (310 endpoints, TNS -10.33 ns), hold -16.2 ps at SS and -26.3 ps at
       FF (1,837 endpoints); 2,627 slew and 21 capacitance pins over their limits (read by the
       ECO before its repair)
   * - ECO repair
     - 264 s
     - design repair 1,028 buffers in 747 nets, setup repair 8 buffers with resizes, hold repair
       1,161 buffers; 7,122 cells new, removed, moved or resized; after: setup -1.5 ps (1
       endpoint), hold +19.2 ps at SS and +10.0 ps at FF, 9 slew pins
   * - ECO route
     - 3,313 s, peak 36.5 GB
     - one try, the wires of all 76,421 signal nets removed and routed from the guides:
       40,398 violations after the first pass, then 10,826, 9,510, 692, 287, 173, 116, 111, 88,
       50, 19, 9, 1, 1 and 0 after pass 14 (a stubborn-tiles pass); no antenna violation;
       1,249,766 um of wire, 1,138,598 vias. The route's report listed no marker, so the marker
       round did not run
   * - ECO's final report, GDS and stage report
     - 375 s, 18 s and 77 s
     - setup -35.7 ps at SS (51 endpoints, TNS -0.62 ns), hold +5.3 ps at SS; at FF setup +144.5
       ps, hold -0.0 ps (1 endpoint); 87,234 cells, of them 21,270 buffers and 2,370 SLVT
       (2.7%), 13,256 um2 of cells

This route reached no violation within 15 passes, so it does not show what the new bound changes:
the route of ``make signoff`` at 98cc074, with another netlist, still had one marker after its
last pass. ``make signoff`` places with the partition's routed views, whose timing differs from the
placed views that this run placed with (their LEF is the same), so from the top's resize stage
on its netlist and net names differ from this run's.

Picture ``vperm_routed_top24.png`` (the routed ECO).

The markers at the partitions' west edges
-----------------------------------------

Two of the ten markers that run top-23's base route left, a metal spacing and an end-of-line
marker on M4 at (9.731, 347.616) to (9.744, 347.640) um, were read in that database with
OpenROAD's Tcl interface. ``u_lg1`` sits at x = 9.744 um. ``net9002`` (the ``ix_mask[2]``
broadcast to ``u_lg0`` and ``u_lg1``) runs on M5 up the last track west of it (x = 9.696 to 9.720
um, from y = 334.148 to 347.640 um) and there drops through a VIA45 to an M4 wire from x = 9.024
to 9.720 um; the via's M4 enclosure reaches x = 9.731 um. The partition's LEF abstract covers its
whole outline with an M4 obstruction from x = 0, over its M4 pins too, while its M3 and M5
obstructions start 0.48 um inside the edge. So the enclosure ends 13 nm from the obstruction, on a
track where no pin opens it. The top's flow puts no blockage on that track, so the router
has to keep such a via away by itself, and a bounded route can end before it does. The short of 98cc074 lies on the same edge, one M4 track
below a pin, and was not read: that database is not on this machine.

Sign-off and our scripts on the routed ECO
------------------------------------------

``make signoff SIGNOFF_BUILDS="lg-signoff top-signoff" SIGNOFF_JOBS=4``, with
``SIGNOFF_RUN_top-signoff`` given on make's command line so that the top's sign-off ran with
``--record``, ran at commit 46f3f55 from 19:44 to 20:36 UTC. It wrote the top's rows of
``runs/signoff.csv`` from this database (commit 0eca0e6). The partition's sign-off ran again on
the partition of run top-23 (the same as run lg-19) without ``--record``. The verdict lines and
each check's status are in ``top-24-signoff.txt``.

- The top: SIGNOFF FAIL, 23 checks passed; failed rtl, routing and clocks, each only on its
  pending row, under which nothing fails here; open slack, electrical and levels.
- ``routing`` finds no violation on this database; its only failing item is the pending row of
  the short of 98cc074.
- ``rtl`` passes on this netlist (it failed on run top-21, whose RTL was 12d036d), and ``clocks``
  passes (6 clock pins over the limit on run top-21).
- Slack: setup -34.5 ps at SS in func mode (51 of 31,327 endpoints, -0.60 ns in all),
  ``slot_age[0]`` into ``slot_age[2]`` of lane 30 of the gather arbiter; hold -0.05 ps at FF (1
  endpoint, a scan input in the arbiter) in func and shift mode.
- Electrical: 113 pins over the 0.32 ns slew limit at SS (worst 0.4011 ns), in both modes.
- The partition: SIGNOFF OPEN on slack alone (-30.1 ps, ``op_valid`` into the operand queue's
  clock gate, as run lg-19).
- Our scripts: flat timing func slow -112.4 ps (69 endpoints, ``op_valid`` and ``ix_valid``
  into the queue clock gates of ``u_lg3``, ``u_lg2`` and ``u_lg0``), func fast and shift fast hold
  -0.0 ps (1 endpoint), shift slow passes; partition budgets 1,678, 875, 1,259 and 1,175 port
  checks missed; IR estimate 4.21% on VDD and 2.68% on VSS against 2%; alarm path, scan shift
  at both levels, the partition's physical targets and the top's SLVT share, channels, strips
  and sensor keep-out pass.

Not run
-------

- ``make signoff`` from a clean checkout has not run on a commit with the 25-iteration bound, so
  it is not known whether its ECO route now ends without the short of 98cc074. A ``make signoff``
  in this build folder was started at 20:41 UTC at commit 0eca0e6 (the flow of 46f3f55); it
  places with the routed views and so rebuilt the top from its resize stage: the partition's
  sign-off again (SIGNOFF OPEN on slack alone), then the top's base detailed route from 21:43 to
  23:34 UTC, which left 10 markers after its last pass (42,468 after the first), and the ECO repair
  (setup -89.5 ps before, -12.5 ps after). Its ECO route started at 23:51 UTC and had not finished
  when this record was written, so its result is not known.
- The partition budget table lists partition-late figures above 9 ns for some inputs (for
  example ``sq_in_pop_ix``, ``rst_n``, ``op_valid`` and ``ix_valid``); they were not examined.
