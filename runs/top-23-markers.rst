Top: the ECO route's marker rounds, tried on the base route
==========================================================

``make signoff`` of commit 98cc074 from a clean checkout, run on two other machines, fails one
item that ``signoff/pending`` does not list: the top's ``routing`` check finds
``rules/Short/M4``, one short between ``u_lg2``'s obstruction and ``net8989`` at (9.744,
104.748) um. On the floorplan of this run (the same die and partition placement), that point is
on the west edge of ``u_lg2`` (x = 9.744 um), on the M4 track one below the pin ``ix_mask[27]``
(104.784 to 104.808 um), whose net is a broadcast from the west strip to ``u_lg2`` and ``u_lg3``.
The database that sign-off reads is the ECO route's, which is bounded at 15 iterations and is
written with whatever markers its last iteration leaves. Nothing in the flow read those markers.

Commits 5ce0d0f, 0de710b and 8fff542 give the ECO route marker rounds
(``flow/vperm/route_markers.tcl``, called from ``flow/vperm/eco_route.tcl``): the route's own
report of its last iteration is read; the signal and clock nets that its markers name, and those
with a wire or via within 1 um of a marker (``TOP_ECO_MARKER_WINDOW_UM``), lose their wires and
are routed again from their guides, with the same bound and antenna repair, for at most two
rounds (``TOP_ECO_MARKER_ROUNDS``). A route in a round that stops on a pin without an access
point (DRT-1231) runs again in the same session with that pin's net cleared too, at most three
times. The route's own database is written before the rounds and replaced only when they end
with fewer markers than the route left; otherwise, or when they stop, the log says why and that
database stays. The markers left are printed, and
sign-off judges the database. ``make top-route-markers`` runs the same
rounds on the base route as the variant ``markers``.

How this run was made
---------------------

Run top-23 is the top of the RTL of 1c8af05 (commit 5ce0d0f), built from an empty folder in the
same way as run top-22, and its figures repeat run top-22's stage by stage up to the base route: the
partition rebuilt first (``make -j1 lg-abstract lg-eco lg-views``, 12:23 to 14:35 UTC on
2026-12-27; ECO -25.7 ps, +12.3 and +9.5 ps, 38,172 cells, as runs lg-16 and lg-19), the top's
synthesis, floorplan and placement beside it with the partition's placed views
(``TOP_LG_VIEWS`` at a copy of ``build/vperm_lg/abstract``; -0.11 ps after the bounded setup
repair, -314.7 ps in the flow's own mode), and from the tree on with the partition's routed views
(tree: setup -12.1 ps, hold -4.3 ps; global route: no overflow, setup -47.5 ps, hold -15.1 ps).
The base detailed route took 6,620 s at 12 threads: 42,001 violations after the first pass, then
12,174, 10,827, 1,254, 429, 181, 120, 103, 97, 71, 47, 32, 32 and 10 in the last three passes,
as in run top-22. ``make signoff`` places with the routed views, so its netlist and its net
names differ from this run's: here ``net8989`` is a net of the spine's sequencer, and the
broadcast to ``ix_mask[27]`` of ``u_lg2`` is ``net9012``.

The base route's markers
------------------------

Of the 10 markers that the base route left, two are of the same kind as the short of 98cc074: a
metal spacing and an end-of-line spacing marker on M4 at (9.731, 347.616) to (9.744, 347.640)
um, between ``u_lg1``'s obstruction and ``net9002``, the broadcast of ``ix_mask[2]`` to ``u_lg0``
and ``u_lg1``, on the M4 track between the pins ``op_data[39]`` and ``op_data[40]`` at
``u_lg1``'s west edge. The other eight are M2 and M6 spacing markers between signal or clock
nets and the VDD, VSS and VDDA_TS straps around the sensor, at x = 108 to 111 um and y = 254 to
268 um.

A fresh ``drt::check_drc`` over the whole routed base listed 1,640 markers, nearly all of them
minimum width, end-of-line keep-out and spacing slivers on lines where the checker's tiles of 7
gcells (3.99 um) meet, for example at y = 187.53 and 259.35 um. A first try of the rounds that
read that check was stopped before it rerouted anything, and the rounds read the route's own
report instead (commit 0de710b).

Marker rounds on the base route
-------------------------------

``make top-route-markers``, with the rounds' code of commit 0de710b, at 12 threads, from about
17:19 UTC:

- The base route's report gave the 10 markers above. Round 1 found 163 signal and clock nets
  within 1 um of them, and removed their wires; the supply straps kept theirs.
- The round's route stopped at 10% of its first pass on the D pin of
  ``u_spine.u_arb.g_lane[28].u_lane.store_bank[1][5]``, at (123.39, 209.25) um, without an access point (DRT-1231). Its net
  had kept its wires and lies far from every marker. The net was cleared and the route ran again
  in the same session.
- The second attempt stopped at 50% of its first pass on the SE pin of ``store_bank[1][4]`` of
  lane 24 (net ``scan_en_tree_1_201``), for the same reason. The net was cleared and the route
  ran a third time. That attempt's first pass started its count at 769, the second attempt's,
  so the router kept state from the stopped attempt.
- That attempt's first pass ended at 2,796 violations (the base route had left 10). Its second
  pass stood at 1,628 at 70% when the run was stopped at 18:01 UTC, before the session's
  landing, about 42 minutes after it started. The round's result is therefore not known. Commit
  8fff542 keeps the route's own database in the ECO route unless the rounds end with fewer
  markers than the route left.

An earlier try of this run, with the rounds of 5ce0d0f, read the fresh check's 1,640 markers and
was stopped before it rerouted. A second, with the route's report but no retry, stopped on the
first DRT-1231 above.

Not run
-------

- No ECO route has run with the marker rounds, and the ECO route of 98cc074 that left the short
  has not been run again here. Its database is the one that sign-off reads.
- ``make signoff`` has not run on this commit. From an empty folder, the partition, the top's
  stages to its ECO route, the ECO route and sign-off take longer than a session leaves.
- The picture of this run's routed base is the same layout as ``vperm_routed_top22_base.png``
  (run top-22): the figures read at each stage up to the base route (placement, tree and
  global route slack, the detailed route's violations after every pass) equal run top-22's.
