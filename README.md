# Cambrils-VPERM

Cambrils-VPERM is the lane-crossing permute unit of a long-vector coprocessor. It runs slides,
gather by index, compress and integer reductions on 32-bit and 64-bit elements of 4,096-bit
vector registers, one 1,024-bit beat per cycle, through a nine-stage Benes network of 32-bit
granules. It is built in ASAP7 for 1.0 GHz at the SS corner with OpenROAD-flow-scripts and our
own Tcl hooks: four hardened lane-group partitions (`vperm_lg`, each with four 128 x 64 register
file banks) and a flat spine (`vperm_spine`) with the gather arbiter, the sequencer, the register
port and the droop sensor.

![The top placed: four partitions in a column around the spine, the sensor east of centre (run top-03)](runs/vperm_placed.png)

## Status

The design is not signed off. The RTL was frozen at the content of `rtl/` in commit cd8c4ea,
and one change has been made since: commit a428f8b registers the gather picks and runs the grant
select a cycle later, for the setup miss and routing violations of run top-09 (specification,
section RTL freeze). The partition's RTL is unchanged by it.

The partition is routed with no DRC violation, has a GDS and routed views, and the sign-off
command's full run on its ECO ends SIGNOFF OPEN (run lg-13, commit 847083b, partition flow of
8bcdc1f): 25 checks pass, and setup (-115.9 ps at SS on the input `sq_in_first`), slew (12 pins)
and clock slew (1 pin) are open on the pending list. Rebuilt from an empty build folder in runs
lg-10 to lg-13, it gave the same figures each time, apart from 0.6 ps of setup slack in lg-12.

The top was built for the first time by `make signoff` in run top-14 (commit db7ca94, RTL of
a428f8b): placed, balanced and routed with the partition's routed views and the grid of commit
2cd47a8, to GDS; its detailed route left 10 violations at its bound. Runs top-15 to top-17 are
`make signoff` in one call, with the partition's steps and the top's steps to GDS kept by their
content keys from runs lg-13 and top-14, and the top's ECO run again. The ECO brings the four
partitions' clk pins to one arrival and delays the spine's tree with them
(`flow/vperm/partition_clock_balance.tcl`, run top-15). Since commit cafbd44 (run top-16, 16:11 to
18:19 UTC) it reads the constraints anew on the extracted tree, so that its hold repair works to
the port budgets that sign-off uses, and its detailed route starts every net again from the
guides: run top-15's route had stalled at 243 violations, new nets laid over kept ones on M7
above the inner partitions, and run top-16's ended at 19, all but one at the partitions' west
edges (record top-16-eco). Commit 15d3e07 then moves the 17 registers that stood more than 60 um from their leaf
buffer to a nearer leaf of their own tree (`flow/vperm/clock_strays.tcl`), and run top-17, `make
signoff` in one call on it (19:09 to 21:30 UTC), is the latest: the sign-off command's full run on
its ECO ends SIGNOFF OPEN with 23 checks passing and none failing (record passes). Open: setup
-68.7 ps at SS (93 endpoints, `u_seq.net_compress` into the network's first stage), 97 slew pins
at SS, 9 clock pins (worst 70.0 ps), routing (22 violations at the partitions' west edges and one
in the spine) and lvs (3 shorts there), size and levels; hold is met at every corner in both modes,
and ir and drc pass. Flat timing reads setup -125.0 ps (the `ix_mask` broadcast into `u_lg3`, on
M3 in the west strip) and passes hold at FF and both shift corners; the budgets miss in all four
placements; the alarm path (42.5 ps) and the scan shift through every chain pass; our IR estimate
reads 3.65% and 2.41%. A study of the grant loop
(record own-03) found that its logic alone takes 601 ps without wires.

Figures come from run ci-06, a CI run from a clean checkout of commit 2d55d8b whose RTL is the
frozen one, unless a row names another run.

Closed:
- The specification, the interface document, the design review table and the integration
  notes, in `doc/`, the reference model with the routing proofs, and two Murphi models of the
  gather replay rules.
- The RTL of every unit at full size (16 banks, 32 granules, 1,024-bit beats) with `FOLD_ALUS`
  4, frozen. Back-to-back slides reach 1,024 bits a cycle.
- The RTL change of commit a428f8b: the bench at both levels (gather at 16 elements a cycle),
  the routing proofs, the four-state run, the mutants (26 of 30, 19 of 20 in control), coverage
  (99.6% of lines, 98.8% of branches) and both Murphi models pass on it, and the pipeline model
  checks that ages taken at the pick keep the switches' order.
- A self-checking testbench of twelve runs written from the specification. All pass at both
  levels from zeros, all ones and random starts, on the RTL and on the synthesized and routed
  netlists of both levels (sign-off's gate-level runs, runs lg-09 and top-09). The mutants meet
  both bars at both levels, and coverage is in CI. The four-state Icarus run passes.
- Both levels placed at 1.0 GHz within 5% of the period: the partition at -9 ps after setup
  repair (run lg-07), the top at -31 ps in func mode after the bounded repair (run top-05).
- The partition from synthesis to GDS on the frozen RTL, with an ECO on the routed database
  that routes clean, and a full sign-off run on it (run lg-09): equiv, lvs, drc, ir (0.68%),
  gatesim, crossings, power and the rest pass. Our own scan shift simulation passes on it.
- The first full pass of the top (run top-09): clock tree, global route without overflow, a
  bounded detailed route, GDS with the partition's GDS merged, and the sign-off command's full
  run in both modes at every corner. Bench, coverage, mutants, gatesim, equiv, rtl, design,
  placement, grid, power, corners, parasitics, sdc, constrained and exceptions pass on it; with
  the crossing and structure entries of commit f9e055f, crossings and structure pass too
  (`--only`). Our scan shift simulation passes through all 37 chains of the routed top, and the
  alarm path is 41.2 ps at SS against 200 ps.

Open (each with its figure in `signoff/pending` where a sign-off check or our own script
measures it):
- Top routing and LVS (run top-17): the ECO's route, which routes every net again from the
  guides, ended with 22 violations (19 in top-16); 21 lie within 0.3 um of the west edges of `u_lg0`, `u_lg1` and
  `u_lg2`, where via stacks of the `ix_mask` broadcast nets land on the partitions' M4 edge pins
  from M5 and M6 inside the obstructions and meet hold-buffer nets beside the pins, and one M3
  spacing marker lies in the spine. lvs counts 3 shorts there.
- Top timing (run top-17, sign-off on the routed ECO): setup -68.7 ps at SS (93 endpoints,
  -1.49 ns; `u_seq.net_compress` into the network's first stage, whose launch clock comes 86 ps
  after its capture clock); hold met at every corner; 97 pins over the slew limit at SS, 9 clock
  pins over the clock slew limit at TT. Flat timing reads setup -125.0 ps (`ix_mask[25]` into
  `u_lg3`, a broadcast net 235 um long on M3 in the west strip, 620 ps of slew at the pin in run
  top-16) and meets hold; the partition budgets miss in all four placements (2,530 port checks at
  func slow). The tree stage does not balance the partitions'
  branch: one delay cell there adds 32 to 41 ps at SS against gaps of 6 to 22 ps (record
  top-15-eco), so the ECO does it.
- `make signoff` finished in one call in runs top-15 (2 h 37 min), top-16 (2 h 8 min) and top-17
  (2 h 21 min), with the
  partition's steps and the top's steps to GDS kept by their content keys from runs lg-13 and
  top-14, which had built them from empty build folders. A run from an empty build folder takes
  longer than a working session on this machine (partition about 2 h 15 min, top to GDS about
  3 h, ECO about 70 min, each detailed route needing the machine's memory alone, 36.8 GB peak),
  and has not been made in one call.
- Top IR drop, our estimate (runs top-14 to top-17): 3.65% on VDD and 2.41% on VSS against 2%, each
  partition's current drawn at its pin straps' middle; the sign-off command reads 1.31% and
  passes.
- Partition, after the ECO (runs lg-12 and lg-13): setup -115.9 ps at slow on the input `sq_in_first` to
  `xo_data[]`, output setup -5.8 ps, 12 slew pins and one clock pin over their limits.
- The top's own logic is 64,768 cells in its final netlist, buffers and ties aside, against at
  most 51,000 (71,385 at synthesis on the frozen RTL against the plan's 34,000), mostly the
  gather arbiter, and the spine is 170.64 um tall against the plan's 40 um.
- The transpose gather reaches 8.54 elements a cycle in the bench on the RTL of a428f8b (4.15 on
  the frozen RTL) against the stated 16 (bound 8).
- Partition utilization is 57.3% of the rows after routing and 49.8% at placement against 46%;
  the outline was to be derived again at RTL freeze.

## Targets

| Target | Goal | Measured | Run |
|---|---|---|---|
| Clock at SS, placed partition | WNS no worse than -50 ps | -76.8 ps, TNS -1.13 ns at detailed placement, no repair | ci-06 |
| Clock at SS, placed partition after setup repair | WNS no worse than -50 ps | -9 ps, TNS -0.01 ns | lg-07 |
| Clock at SS, placed top, func mode | WNS no worse than -50 ps | -31 ps, TNS -0.86 ns after the bounded repair (-332 ps before) | top-05 |
| Top after its clock tree, func mode | met | setup -92.0 ps, hold +4.9 ps with 3,390 hold buffers (spine 170.64 um), placement parasitics | top-08 |
| Top global route | no overflow | 0 after 11 rounds; setup -112.1 ps, hold -48.6 ps at global-route parasitics | top-08 |
| Top global route, grant loop spread | no overflow | 0 after 21 rounds; setup -140.7 ps, hold -72.1 ps at global-route parasitics | top-09 |
| Top detailed route | no violation | 13,231 left after the bound of five passes (71,192 after the first) | top-09 |
| Top placed, registered grant select, func mode | WNS no worse than -50 ps | -0 ps (1 endpoint) after the bounded repair (-466 ps before) | top-10 |
| Top after its clock tree, registered grant select | met | setup -53.5 ps, TNS -1.51 ns, hold -3.9 ps with 4,894 hold buffers, placement parasitics | top-10 |
| Top global route, registered grant select | no overflow | 0 after about 14 rounds; setup -121.2 ps, hold -40.5 ps at global-route parasitics | top-10 |
| Top detailed route, loop feeders in the loop's region | no violation | 723 left after the bound of five passes | top-11 |
| Top detailed route, same flow, partition of lg-12 | no violation | 581 left after the bound of five passes; sign-off counts 580 | top-12 |
| Top detailed route, bound at iteration 15 | no violation | 0 after iteration 14 (483 after iteration 4); sign-off routing passes | top-13 |
| Top detailed route, routed views and grid of 2cd47a8 | no violation | 10 left at the bound of iteration 15 (42,836 after pass 0); the ECO's route stopped at 217 | top-14 |
| Top ECO route, partition clock balance | no violation | 243 at the bound of iteration 15 (26,948 after pass 0), at the inner partitions' edges | top-15 |
| Top ECO route, every net routed again from the guides | no violation | 19 (41,434 after pass 0), 18 of them at the partitions' west edges | top-16 |
| Top ECO route, stray clock sinks moved | no violation | 22 (42,046 after pass 0), 21 of them at the partitions' west edges | top-17 |
| Top detailed route, registered grant select | no violation | 56,418 and 22,162 after passes 0 and 1 (71,192 and 37,869 in top-09); not finished at landing | top-10 |
| Setup and hold at SS and FF, routed top | met | setup -68.7 ps at SS (93 endpoints), hold met (sign-off, func, routed ECO; -70.9 and -5.5 ps in top-16, -57.9 and -12.4 ps in top-15, -117.6 and -35.6 ps on the base route of top-14, -208.1 and -93.1 ps on the frozen RTL, run top-09) | top-16 |
| Setup and hold at SS and FF, routed partition | met | setup -115.9 ps at SS, hold met at FF (sign-off on the ECO) | lg-13 |
| DRC and LVS, routed partition | clean | 0 routing violations; sign-off drc and lvs pass | lg-13 |
| DRC and LVS, routed top | clean | routed ECO: 22 routing violations, lvs 3 shorts (top-16: 19 and 3; top-15: 387 and 20; base route of top-14: 10 and 2); drc passes on the windows it samples | top-17, top-16, top-15, top-14 |
| Static IR drop | 1% in the partition, 2% at the top | 0.68% (partition, sign-off, lg-09; 0.62% own estimate, lg-13); top, sign-off: 1.31%, every rail passes (top-14; 2.78% on VDD in top-13); own estimate 3.63% and 2.43% (top-14; 10.4% and 10.0% in top-13) | lg-09, lg-13, top-14 |
| Alarm path | under 200 ps | 42.5 ps at SS, extracted parasitics | top-17 |
| `gather_epc` | at least 16 | 16 | ci-06 |
| `slide_bpc` | at least 1,024 | 1,024 | ci-06 |
| `compress_bpc` | at least 1,024 | 1,024 | ci-06 |
| `slide_latency` | at most 9 cycles | 9 | ci-06 |
| `gather_transpose_epc` | stated 16, none locked | 4.15 | ci-06 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 19 of 20 in control (95%) | ci-06 |
| Coverage | 90% of lines and branches, from RTL freeze | 99.6% of lines, 98.8% of branches | ci-06 |
| Partition cells | planned 22,000, limit 44,000 | 30,587 at synthesis (`FOLD_ALUS` 4) | ci-06 |
| Top's own cells | limit 34,000 | 71,385 at synthesis; 64,768 in the final netlist, buffers and ties aside (sign-off allows 51,000) | ci-06, top-14 |
| Partition utilization | 46% | 49.8% of the rows placed, 57.3% routed | ci-06, lg-09 |
| SLVT share | at most 32% | 0.27% placed, 4.1% routed (partition); 3.9% (top, routed ECO; 2.8% on the base route of top-14) | lg-07, lg-13, top-17 |
| Channels and strips | at most 12 um | 8.094 and 7.806 um channels, 9.744 and 9.696 um strips | top-14 |
| Sensor keep-out | 4 um, no cells, no routing below M4 | no cells, supply wires or signal wires on M1 to M3 inside | top-14 |
| VDDA_TS drop | 2% | 0.05% (own estimate); passes in sign-off's ir | top-14 |
| Scan shift through every chain | passes | passes on the routed partition (ECO) and through every chain of the routed top's ECO | lg-13, top-17 |
| Flat timing and partition budgets | met | func setup -125.0 ps at SS, hold met in both modes; budgets miss in all four placements (func setup -132.1 ps and hold -5.5 ps in top-16, -85.3 and -3.4 ps in top-15) | top-17 |

## Test command

```
make ci
```

`.ci/run` installs GNU make if it is missing, checks that the other tools are installed, and
calls it. Two streams run side by side. One runs the routing proofs, the testbench through the
sign-off command at both levels, the four-state Icarus run, the mutants and coverage. The other runs the
partition's flow through placement with its floorplan check, and the early sign-off and
floorplan check of both levels.

`make model` runs the Murphi models of the gather replay rules (outside CI, about 4 minutes;
needs Debian's `rumur`). `make lg-timing` repairs setup on the placed partition and reports its
failing paths. `make signoff` rebuilds both levels to GDS in a clean checkout, the top with the ECO stage on its
routed database (`make top-eco-repair`, which writes the repaired database, then `make top-eco`,
its route, which starts again up to three times when the router stops on a pin without an
access point, with that pin's net cleared), runs the sign-off command on each and then our own
scripts (flat timing, partition budgets, alarm path, scan shift simulation, SLVT share,
utilization, channels, keep-out and IR drop), and fails when any part fails or ends SIGNOFF
OPEN. Parts run side by side, at most three at a time, each after the parts whose results it
reads; the top's build waits for the partition's sign-off, since each detailed route needs the
machine's memory alone (37.2 GB peak in run top-14, 36.8 GB in top-16). It takes hours: about two for the
partition and four or more for the top on this machine. Run top-14's was stopped in the ECO's
route, and the top's sign-off and our scripts then ran on the base route (`make signoff
SIGNOFF_BUILDS=top-signoff SIGNOFF_SCRIPTS=... TOP_ECO_RESULTS=<base results>`). Run top-15's
finished in one call in 2 h 37 min, with the steps up to the top's GDS kept by their content
keys, and run top-16's in 2 h 8 min; the ECO's route starts every net again from the guides,
is bounded at iteration 15 and writes its database with any violations left, which sign-off
then counts.
The top's floorplan check (`make top-check`, in CI) also holds every bump source point of the
generated `signoff/vperm.bumps.toml` to a wire of its rail.

`make handoff` writes the hand-off views of both levels (GDS, LEF, Liberty at three corners,
netlists, SPEF and SDC by mode) from the final databases of `make signoff`, with the sensor's
views, the budget table and the sign-off reports, into `build/handoff`, and reads each one back
(integration notes, section Hand-off views).

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD, Yosys with
  `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `vperm` and every unit below it |
| `views/` | bank model, sensor LEF, Liberty and behavioural model |
| `tb/` | self-checking testbench, the four-state run and the scan shift bench |
| `model/` | reference model, network model and routing proofs, Murphi models |
| `tests/` | vector generator and the vectors it writes |
| `constraints/` | SDC of both levels |
| `flow/` | ORFS configurations and hooks of both levels |
| `designs/`, `design.json` | design descriptions for the sign-off command |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | floorplan checks and our own sign-off scripts |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures |
