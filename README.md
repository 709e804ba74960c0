# Cambrils-VPERM

Cambrils-VPERM is the lane-crossing permute unit of a long-vector coprocessor. It runs slides,
gather by index, compress and integer reductions on 32-bit and 64-bit elements of 4,096-bit
vector registers, one 1,024-bit beat per cycle, through a nine-stage Benes network of 32-bit
granules. It is built in ASAP7 for 1.0 GHz at the SS corner with OpenROAD-flow-scripts and our
own Tcl hooks: four hardened lane-group partitions (`vperm_lg`, each with four 128 x 64 register
file banks) and a flat spine (`vperm_spine`) with the gather arbiter, the sequencer, the register
port and the droop sensor.

![The top placed: four partitions in a column around the spine, the sensor east of centre (run top-02)](runs/vperm_placed.png)

## Status

The design is not signed off. It is at the trial-netlist stage: both levels are synthesized at
full size and placed at 1.0 GHz, but placed timing is far from its goal. The figures below come
from run ci-02, a CI run from a clean checkout of commit c778f16, unless a row names an earlier
run.

Done:
- The specification, the interface document, the design review table (R1 to R11) and the
  integration notes, in `doc/`.
- The reference model, the network model with the proofs of every routing claim, and two Murphi
  models of the gather replay rules, which pass and fail on every seeded fault.
- The RTL of every unit at full size (16 banks, 32 granules, 1,024-bit beats), and a
  self-checking testbench of ten runs written from the specification. Nine runs pass. The
  four-state Icarus run passes.
- Constraints for `func` and `shift` at both levels, and the flow with our own hooks through
  detailed placement, with floorplan checks and early sign-off in CI.

Open (each with its figure in `signoff/pending`):
- Placed timing misses -50 ps at both levels (partition -316 ps before repair and -223 ps
  after, top -443 ps after a bounded repair). The causes are RTL structure, listed in the
  specification's section Open points.
- The spine is about 64,000 cells against the plan's 17,000 and the limit of 34,000, mostly the
  gather arbiter's index store.
- Bench run `stall` fails (a 64-bit compress under gaps loses `res_last`); the fix conflicts
  with the latency bound when mask beats come late, and the interface needs a decision.
  Back-to-back slides reach 1,012.1 bits a cycle against 1,024.
- `FOLD_ALUS` is 8, not the 4 that comes nearest to the planned size, because with 4 the
  reductions differ between RTL simulation and the RTL as Yosys reads it.
- Mutants are not in CI yet, because the bench does not pass. A trial with run `stall` left out
  caught 23 of 30 mutants (76.7%, bar 85%) and 20 of 20 in control logic. Coverage has not been
  run.
- Nothing after placement has run: clock tree, routing, GDS, extraction, IR drop, DRC, LVS and
  the full `signoff run` at either level.

## Targets

| Target | Goal | Measured | Run |
|---|---|---|---|
| Clock at SS, placed partition | WNS no worse than -50 ps | -316 ps, TNS -168.3 ns (placement, no repair) | ci-02 |
| Clock at SS, placed partition after setup repair | WNS no worse than -50 ps | -223 ps, TNS -120 ns (`FOLD_ALUS` 8) | lg-02 |
| Clock at SS, placed top | WNS no worse than -50 ps | -443 ps, TNS -468 ns after bounded repair | top-02 |
| Alarm path | under 200 ps | 36 ps at placement | top-02 |
| `gather_epc` | at least 16 | 16 | bench, ci-02 |
| `slide_bpc` | at least 1,024 | 1,012.1 | bench, ci-02 |
| `compress_bpc` | at least 1,024 | 1,024 | bench, ci-02 |
| `slide_latency` | at most 9 cycles | 8 | bench, ci-02 |
| `gather_transpose_epc` | stated 16, none locked | 4.15 | bench, ci-02 |
| Partition cells | planned 22,000, limit 44,000 | 31,341 at synthesis (`FOLD_ALUS` 8; 29,570 with 4 in ci-01) | ci-02 |
| Top's own cells | limit 34,000 | 64,328 at synthesis | ci-02 |
| Partition utilization | 46% | 54% placed | ci-02 |
| SLVT share | at most 32% | 8.5% after repair | lg-02 |
| Channels and strips | at most 12 um | 8.046 and 7.806 um channels, 9.744 and 9.696 um strips | ci-02 |
| Sensor keep-out | 4 um, no cells | 4.000 um clear at floorplan | ci-02 |
| Hold at SS and FF, IR drop, DRC, LVS | see the specification | not run | |

The figures of runs lg-02 and top-01 come from earlier states of the RTL, recorded in `runs/`.

## Test command

```
make ci
```

`.ci/run` checks that the tools are installed and calls it. It runs the routing proofs, the
testbench through the sign-off command at both levels, the four-state Icarus run, the partition's
flow through placement with its floorplan check, and the early sign-off of both levels.

`make model` runs the Murphi models of the gather replay rules (outside CI, about 2 minutes;
needs Debian's `rumur`).

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD, Yosys with
  `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `vperm` and every unit below it |
| `views/` | bank model, sensor LEF, Liberty and behavioural model |
| `tb/` | self-checking testbench and the four-state run |
| `model/` | reference model, network model and routing proofs, Murphi models |
| `tests/` | vector generator and the vectors it writes |
| `constraints/` | SDC of both levels |
| `flow/` | ORFS configurations and hooks of both levels |
| `designs/`, `design.json` | design descriptions for the sign-off command |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | floorplan checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures |
