# Cambrils-VPERM

Cambrils-VPERM is the lane-crossing permute unit of a long-vector coprocessor. It runs slides,
gather by index, compress and integer reductions on 32-bit and 64-bit elements of 4,096-bit
vector registers, one 1,024-bit beat per cycle, through a nine-stage Benes network of 32-bit
granules. It is built in ASAP7 for 1.0 GHz at the SS corner with OpenROAD-flow-scripts and our
own Tcl hooks: four hardened lane-group partitions (`vperm_lg`, each with four 128 x 64 register
file banks) and a flat spine with the gather arbiter, the sequencer, the register port and the
droop sensor.

![The routed top at the 166.86 x 83.97 um partition outline: four partitions in a column around the spine (run top-24, after its ECO stage)](runs/vperm_routed_top24.png)

The design is not signed off. Neither level has given SIGNOFF PASS. `make signoff` of commit
98cc074 from a clean checkout, run on two other machines, failed on one item that `signoff/pending`
did not list: the top's `routing` check found one M4 short between `u_lg2`'s obstruction and
`net8989` at (9.744, 104.748) um, beside `u_lg2`'s west-edge pin `ix_mask[27]`, which the ECO
route, bounded at 15 iterations, had left. The ECO route is now bounded at 25 iterations, and
routes again the nets around any marker that it still leaves (see Status). On run top-24, the top
of the RTL of 1c8af05 finished with that flow, the ECO route ends with no violation and the top's
`routing` check passes, so the pending row of the short is removed. `make signoff`, which places
the top with the partition's routed views and so builds another netlist than run top-24, has not
run with the new bound: whether its route now ends clean is not known. The figures below come
from runs lg-19 (partition, rebuilt from an empty folder and signed off at commit a9ca015),
top-24 (the top of the RTL of 1c8af05 with its ECO stage, signed off at 46f3f55) and ci-12
(function, 4bfdaad), unless a row names another. The top's sign-off of run top-24 fails only on
pending rows under which nothing fails there (`rtl`, `clocks` and the short's `routing` row),
and is open on slack, electrical and levels.

## Targets

| Target | Goal | Measured | Run | Commit |
|---|---|---|---|---|
| Setup and hold, routed partition, sign-off | met at SS and FF | setup -30.1 ps at SS (13 endpoints, `op_valid` into a clock gate's enable), hold met at every corner; output setup met | lg-15, lg-19 | 3dbba2a, a9ca015 |
| Setup and hold, routed top, sign-off | met at SS and FF | routed ECO: setup -34.5 ps at SS (51 endpoints, `slot_age` of lane 30 in the gather arbiter), hold -0.05 ps at FF (1 endpoint) | top-24 | 46f3f55 |
| Flat timing across both levels, extracted | met at SS and FF, both modes | func setup -112.4 ps at SS (69 endpoints, `op_valid` and `ix_valid` into the queue clock gates of `u_lg3`, `u_lg2` and `u_lg0`), hold -0.0 ps at FF (1 endpoint, the top's own); shift slow passes | top-24 | 46f3f55 |
| Partition budgets in all four placements | met | measured on the placed top (table `constraints/vperm_lg_budgets.csv`); the routed check misses in all four placements (875 to 1,678 port checks on the routed ECO) | top-18, top-24 | 3dbba2a, 46f3f55 |
| Clock | 1.0 GHz at SS | see the two slack rows | | |
| SLVT share | at most 32% | 1.6% (partition); 2.7% (top) | lg-15, top-24 | 3dbba2a, 46f3f55 |
| Partition utilization | 46% | 43.7% routed | lg-15, lg-16 | 3dbba2a, 8e1cf21 |
| Partition die area | at most 14,200 um2 | 14,011 um2 (166.86 x 83.97 um) | lg-14 | a0b0078 |
| Top channels and strips | at most 12 um | channels 8.046 and 7.806 um, strips 9.744 and 9.696 um | top-24 | 46f3f55 |
| Static IR drop | 1% in the partition, 2% at the top (3% per rail in all) | partition: sign-off's ir passes, our estimate 0.85% and 0.87%; top: sign-off's ir passes every rail, our own estimate 4.21% on VDD and 2.68% on VSS | lg-17, top-24 | 4a2e5ce, 46f3f55 |
| VDDA_TS drop | 2% | 0.05% (own estimate), passes in sign-off's ir | top-14 | db7ca94 |
| Sensor keep-out | 4 um, no cells, no routing below M4 | no cells, supply or signal wires on M1 to M3 inside | top-14 | db7ca94 |
| Alarm path | under 200 ps | 25.3 ps at SS, extracted | top-24 | 46f3f55 |
| DRC and LVS, partition | clean | 0 routing violations; sign-off drc and lvs pass | lg-15, lg-19 | 3dbba2a, a9ca015 |
| DRC and LVS, top | clean | 0 routing violations after the ECO route; sign-off drc and lvs pass | top-24 | 46f3f55 |
| `slide_bpc`, `compress_bpc` | at least 1,024 | 1,024 and 1,024; the 38 full-rate streams of run `corner` (three-beat compresses, masked slide-downs and compresses of whole register groups) leave no operand cycle idle | ci-12 | 4bfdaad |
| `gather_epc` | at least 16 | 16 | ci-12 | 4bfdaad |
| `slide_latency` | at most 9 cycles | 9, with late last source beats, owed writes ahead of the next slide or compress, masked slide-downs whose last mask beat comes 2 to 40 cycles after their last operand beat with the next micro-op's beats offered at once, and the full-rate streams in run `corner` | ci-12 | 4bfdaad |
| `gather_transpose_epc` | stated 16, none locked | 8.54 (bound 8 per beat, design review row R1) | lg-11 | a428f8b |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | ci-12 | 4bfdaad |
| Coverage | 90% of lines and branches | 99.6% and 98.7% | ci-12 | 4bfdaad |
| Partition cells | limit 44,000 | 30,587 at synthesis, 38,172 routed | ci-06, lg-15 | 2d55d8b, 3dbba2a |
| Top's own cells | limit 130,000 | 72,393 at synthesis; 87,234 routed, 21,270 of them buffers | top-24 | 46f3f55 |
| Scan shift through every chain | passes | passes (partition, and every chain of the routed top) | lg-18, top-24 | 022868d, 46f3f55 |

## Status

Closed:
- The specification, the interface document, the design review table and the integration notes
  in `doc/`, the reference model with the routing proofs, and two Murphi models of the gather
  replay rules.
- The RTL of every unit at full size, frozen at cd8c4ea, with five changes since: a428f8b, the
  registered grant select; 3700c91 with a49728b, which mend the sequencer's count of the slots
  ahead of the next micro-op (a result beat could leave 10 cycles after its source beat) and a
  power-up write into a counter by the register port (record ci-09); 25b66eb, which drops
  `op_ready` ahead of a short compress only where an owed write must go alone, so full-rate
  streams of three-beat compresses keep one operand beat a cycle (record ci-10); and 12d036d,
  which makes the last write of a masked slide-down an owed write and lets a compress write run a
  cycle late, so back-to-back masked slide-downs, and compresses behind a compress that owes a
  write, keep one operand beat a cycle (record ci-11); and 1c8af05, which holds back the micro-ops
  after a masked slide-down while its owed write waits for a late mask beat, so no write passes
  that write and no result waits behind it past 9 cycles (record ci-12). A self-checking
  testbench of twelve runs at both levels and a four-state run, coverage and mutants in CI; the
  five surviving mutants change no port in any cycle (record ci-08).
- The limits of the lock: the top's cell limit of 130,000 and the partition's die of at most
  14,200 um2. The partition's outline is derived again from the routed cells of run lg-13
  (specification, section Floorplan): 166.86 x 83.97 um.
- The partition's port budgets are measured on the placed top, kept in a table, and written into
  the partition's constraints and sign-off configuration by `scripts/budget_table.tcl`; CI checks
  that they agree.

Open (each sign-off item with a row in `signoff/pending` has its figure there):
- The top's `routing` check on `make signoff`: at 98cc074 it found one M4 short between
  `u_lg2`'s obstruction and `net8989` at (9.744, 104.748) um, on the M4 track below the pin
  `ix_mask[27]` at `u_lg2`'s west edge, left by the ECO route, which was bounded at 15
  iterations. Since commit 46f3f55 the bound is 25 iterations (`flow/vperm/config.mk`, section
  ECO), and since 5ce0d0f, 0de710b and 8fff542 the ECO route reads its own last report and, in one
  round, routes again from their guides the nets within 1 um of each marker left; a round that
  stops, or that leaves no fewer markers, leaves the route's own database
  (`flow/vperm/route_markers.tcl`). On run top-24 (record top-24-eco) the ECO route
  reached no violation after 14 passes, so the round did not run, and the top's `routing` check
  passes, and the short has no row in `signoff/pending`. That route converged within the old bound as well, and it is another netlist than
  `make signoff`'s, so no run here has shown the short of 98cc074 gone; `make signoff` has not run
  with the new bound. The marker round has not run on an ECO route; tried on run top-23's base
  route it stopped twice on pins without an access point and was stopped unfinished (record
  top-23-markers). On run top-23's base route, markers of that kind came from a via on the last M5
  track west of a partition: the partition's M4 obstruction covers its whole outline up to its
  edge, so the M4 enclosure of that via ends 13 nm from it (record top-24-eco, section The
  markers at the partitions' west edges).
- The top's `rtl` and `clocks` rows stay in `signoff/pending` with run top-21's figures: on run
  top-24, placed with the partition's placed views, both checks pass and the sign-off command
  reports that nothing fails under their rows, while `make signoff` of 98cc074, which places with
  the routed views, listed neither row as having nothing under it. Why the comparison of the
  netlist with the RTL failed on run top-21 is not found.
- The top of the RTL of 1c8af05 is finished and signed off with `--record` on run top-24 (the
  top's rows of the targets table, `runs/signoff.csv` and `signoff/pending`). It misses setup by
  -34.5 ps at SS (51 endpoints, the gather arbiter's `slot_age` in lane 30) and hold by -0.05 ps
  at FF (1 endpoint) in sign-off, and has 113 slew pins at SS (worst 0.401 ns). Flat timing misses
  by -112.4 ps at SS on `op_valid` and `ix_valid` into the queue clock gates of `u_lg3`, `u_lg2`
  and `u_lg0`, the routed budget check misses in all four placements, and our own IR estimate
  reads 4.21% on VDD and 2.68% on VSS against 2%. Routing, DRC, LVS, `rtl` and `clocks` pass on
  it. The partition was signed off again in the same run without `--record` (SIGNOFF OPEN on
  slack alone, as run lg-19).
- Partition setup -30.1 ps at SS (runs lg-15 to lg-19): `op_valid`, a broadcast from the top's west edge that reaches `u_lg3` 645 ps into the cycle on the placed top, into the operand queue's clock gate enable. Slew, clock pins, utilization, DRC and LVS of the partition pass.
- The top's tree stage needed 3,238 hold buffers in run top-22 (3,515 in run top-21, 4,872 in run
  top-20, 2,429 in run top-14); the cause of the rise since run top-14 is not found.
- The spine takes up to 798 ps after the partitions' `xo_tag` and `xo_age` outputs at placement,
  so the measured output budgets leave the partition about 120 ps for its output flop and buffers
  (record top-18).
- `make signoff` from an empty build folder in one call, and its run time against 5 hours.
- The transpose gather (8.54 against 16).
- Back-to-back slides and compresses of whole register groups take one operand beat a cycle.
  Shorter micro-ops do not: compresses and owing slide-downs of two source beats leave one idle
  cycle per two micro-ops, micro-ops of one source beat take a beat every second cycle, and a
  slide-up whose last source beat completes two result beats (`vl` below VLMAX) leaves one idle
  operand cycle per micro-op while its writes fill the result bus. The specification (section
  Ordering and result slots) gives these rates, measured with a scratch bench that is not kept.

## Test command

```
make ci
```

`.ci/run` installs GNU make if it is missing, checks that the other tools are installed, and
calls it. Two streams run side by side. One checks the budget table against the files it
writes, and runs the routing proofs, the testbench through the sign-off command at both levels,
the four-state Icarus run, the mutants and coverage. The other runs the partition's flow through
placement with its floorplan check, and the early sign-off and floorplan check of both levels.

## Sign-off and other targets

- `make signoff` rebuilds both levels to GDS, the top with its ECO stage on the routed database,
  runs the sign-off command on each level and then our own scripts (flat timing, partition
  budgets, alarm path, scan shift simulation, SLVT share, utilization, channels, keep-out and IR
  drop), and fails when any part fails or ends SIGNOFF OPEN. Each step runs again only when the
  content of its inputs changed. The top is built with the partition's routed views. Each
  detailed route needs most of the machine's memory (17.5 GB for the partition, about 37 GB for
  the top), so the top's build waits for the partition's sign-off.
- `make top-budgets BUDGET_RUN=name` measures the partition's port budgets on the placed top and
  rewrites the budget table; `make budgets` writes the constraints from it.
- `make model` runs the Murphi models (outside CI, needs Debian's `rumur`).
- `make handoff` writes the hand-off views of both levels (GDS, LEF, Liberty at three corners,
  netlists, SPEF and SDC by mode) from the final databases of `make signoff`, with the sensor's
  views, the budget table and the sign-off reports, into `build/handoff`, and reads each one back
  (integration notes, section Hand-off views). It has run on the partition only.
- `make top-route-markers` runs the ECO route's marker rounds on the top's base route, as the
  variant `markers`.
- `make top-bumps` writes the bump plan `signoff/vperm.bumps.toml` from the top's floorplan.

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
| `constraints/` | SDC of both levels and the partition's budget table |
| `flow/` | ORFS configurations and hooks of both levels |
| `designs/`, `design.json` | design descriptions for the sign-off command |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | floorplan checks, budget table, our own sign-off scripts |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures |
