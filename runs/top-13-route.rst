Top: routed with no violation, and every sign-off check run
===========================================================

The top of the RTL of commit a428f8b with the flow of commit 847083b: the steps of run top-12
with the tree's delay nets named apart (commit dbcd3e6) and the detailed route bounded at
iteration 15 instead of 4. Built in a second clone with the placed and tree abstracts of run
lg-13 for placement and the tree, and the partition's routed views and GDS of run lg-13 for the
GDS and sign-off. Steps ran at 4 threads, detailed route at 12. Figures are at the slow corner in
func mode, placement parasitics up to the tree and global-route parasitics after it, unless a row
says otherwise.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS
     - Hold
     - Notes
   * - After the tree and repair
     - -105.2 ps, -4.03 ns
     - -0.1 ps, 3,668 hold buffers
     - equal to run top-12
   * - Global route
     - -88.9 ps, -8.79 ns
     - -16.5 ps
     - no overflow; 1,389,845 um of wire, 857,615 vias
   * - Detailed route, iterations 0 to 14
     -
     -
     - 43,222, 13,268, 11,793, 1,197, 483 after iterations 0 to 4 (run top-12: 581 at its bound),
       then 332, 224, 155, 139, 78, 49, 44, 2, 2 and 0; 6,006 s, 38.8 GB peak
   * - Final report (the flow's own mode, extracted)
     - -148.74 ps, -25.60 ns
     -
     - run top-12: -136.64 ps with 581 violations left

The route's later iterations took about two minutes each, so raising the bound from iteration 4
to 15 cost about 20 minutes and cleared the 483 violations that iteration 4 left in the spine's
west strip. The sign-off command's routing check finds no open, short or spacing error.

The first detailed route of this run was started at 6 threads beside the partition's ECO, to use
the cores that the partition left idle. Its first pass had reached 28.9 GB at 70% when the
kernel's out-of-memory guard killed it, with the partition's route at 15 GB. The route was
started again alone at 12 threads and peaked at 38.8 GB (32.1 GB in its first pass), so the
route's memory hardly follows its thread count.

Sign-off
--------

``signoff run signoff/vperm.toml -j 10 --record -D top=<base results> -D lg_views=<lg-13 views>``
on commit 847083b. The verdicts are in ``top-13-signoff.txt``. With the tree's nets named apart,
gatesim, equiv, rtl, structure, crossings and power run again and pass. What misses:

- slack: setup -136.2 ps at SS in func mode (555 of 31,319 endpoints, -24.84 ns), the grant
  loop's ``slot_age`` to ``slot_onehot`` paths; hold -34.2 ps at FF (1,595 endpoints) and
  -22.7 ps at TT (934) on the top's ``op_data`` inputs into ``u_lg0``, and -6.5 ps at SS on 8
  scan inputs into ``SI`` pins (``scan_in[33]`` to ``u_seq.nx_last_lanes[25]``).
- electrical: 2,618 pins over the slew limit at SS (worst 0.635 ns), 68 at TT, 35 at FF; 6 to 10
  pins over the capacitance limit.
- lvs: 2 shorts, each a top net reaching a partition's own wires: a spine clock net into
  ``u_lg2`` and a network data net into ``u_lg1``. The top was routed with the placed abstract,
  whose obstructions end 0.5 um short of the partition's edge, while the partition's routed
  wires reach to within 0.03 um of it, so the top's wires in that band can touch them. The
  macros check reports the same difference of the LEF.
- ir: VDD 2.78% (19.5 mV at the sensor) against 2%; VSS passes. ``VDDA_TS`` is not measured:
  its source point in ``signoff/vperm.bumps.toml`` lies on no wire, since that generated file
  was written for an earlier floorplan (it lies 1.6 um off in y) and was not written again.
- size: 64,768 of the top's own cells against 51,000.

Our scripts
-----------

``make signoff`` with no build parts, its top results pointed at this run and the partition at
run lg-13:

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Flat timing, func slow
     - setup -136.2 ps, TNS -27.07 ns, 635 endpoints; hold +11.8 ps
   * - Flat timing, func fast
     - setup +125.3 ps; hold -25.2 ps, TNS -10.79 ns, 1,788 endpoints
   * - Flat timing, shift slow
     - setup +127.0 ps, hold +1.3 ps: passes
   * - Flat timing, shift fast
     - hold -25.8 ps, TNS -35.29 ns, 3,434 endpoints
   * - Partition budgets
     - misses in all four placements: 4,169 port checks at func slow, 2,733 at func fast, 3,014 at
       shift slow, 2,733 at shift fast; ``op_valid`` 185.6 ps and ``ix_valid`` 106.8 ps late
       into ``u_lg0``, ``sq_in_first`` 124.8 ps late on the partition's side
   * - Alarm path
     - 43.0 ps at SS against 200 ps: passes
   * - Scan shift, partition
     - passes
   * - Physical targets, top
     - SLVT 3.1%, channels 8.094 and 7.806 um, strips 9.744 and 9.696 um, keep-out clean,
       ``VDDA_TS`` 0.07%: pass; IR drop 10.43% on VDD and 10.02% on VSS against 2%: fail
   * - Physical targets, partition
     - utilization 57.3% against 46%: fails

Our IR estimate draws each partition's current at the middle of its M6 pin straps, and reads
four times the sign-off command's figure on the same database. The grid change of commit
2cd47a8 was made against that estimate and is not in this run.

ECO on the routed top
---------------------

``make top-eco`` on this route, the partition timed with its routed views of run lg-13, started
after the sign-off run. Its own report, with placement-estimated wires for the nets that repair
touches:

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS, TNS, failing
     - Fast hold
     - Slew, capacitance
   * - Before repair
     - -136.2 ps, -24.85 ns, 556
     - -18.2 ps, 1,106 endpoints
     - 2,618 pins, 10 pins
   * - After slew and capacitance repair
     - -135.6 ps, -17.71 ns, 410
     - -18.6 ps, 1,109 endpoints
     - 13 pins, 0
   * - After setup (100 moves) and hold repair
     - -45.3 ps, -0.97 ns, 52
     - +10.0 ps
     - 13 pins, 0

23,099 nets were touched and 18,360 lost their wires; 142,212 of 147,675 fillers and decaps went
back and 49,221 one-site fillers filled the rest. The detailed route then stopped at the start
of its first pass::

    [ERROR DRT-1231] Pin u_spine.u_seq.ixb_fwd_mask\[22\]$_DFF_P_/SE does not have access point

The stage writes no database between repair and route, so the flop's new place or size and
what blocks its pin have not been read yet. No ECO'd top exists from this run.
