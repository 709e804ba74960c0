Grant loop of the gather arbiter: a timing bench and three pick restructurings
==============================================================================

The worst setup path of the routed top at SS (-136 ps on the 1.0 ns clock, sign-off of run
top-13) runs from ``u_spine.u_arb.g_lane[13].u_lane.slot_age[1]`` through the oldest-first pick
back into the slot registers of another lane. This study builds a bench of the arbiter alone,
times the loop as the RTL stands, and times three restructurings of the pick that keep every
cycle's ``win``. None of them shortens the bench's worst path, and the reason is in the lane.

Source
------

- ``rtl/vperm_gather_pick.sv``, ``rtl/vperm_gather_lane.sv`` and ``rtl/vperm_gather_arb.sv`` at
  commit 728a7fd.
- Cambrils-VPERM specification, sections Arbiter and replay, and Gather loop and beat window
  (one slot a lane, oldest first by beat age and then lane, a granted slot refills in the next
  cycle, a lost element takes the slot again ahead of newer ones; the grant loop decides in one
  cycle, and each grant feeds the next cycle's pending set).

The loop
--------

Registers that feed ``win`` (``vperm_gather_pick``), for all 32 lanes:

- ``slot_age`` (4 bits, ``WINDOW`` = 12 for an empty slot) and ``slot_bank`` (4 bits) of every
  pair, through one 4-bit age compare and one bank compare a pair.
- ``slot_valid`` of the lane itself. The other slot's valid is not needed, because an empty
  slot's age is above every real age.

``win[l]`` is high when lane l's slot is valid and no other slot asks for the same bank with a
lower (age, lane). It steers, in the same cycle:

- ``slot_valid``, ``slot_onehot`` (12), ``slot_age`` (4) and ``slot_bank`` (4) through the final
  select ``win ? refill : hold``.
- ``waiting`` (12), which drops the granted entry.
- ``won`` in the arbiter, the pick register, which is outside the loop.

The behaviour to keep: the grant of a cycle is the pick of the slot registers of that cycle, and
a granted slot holds its refill in the next cycle, so a lane can be granted in two cycles in a
row. Ties on age go to the lower lane. Empty slots never block. Retire lowers every held age by
one in the cycle the window moves. A restructuring must give the same ``win`` in every cycle
from the same port inputs, reset included.

Method
------

The bench synthesizes ``vperm_gather_arb`` whole (window, 32 lanes with their index stores,
pick, pick and grant registers), since the lanes' refill logic turned out to be part of the
question. ``runs/own-03/scripts/synth.tcl`` follows the project's synthesis script: ``read_slang``,
``synth -flatten -noabc -nofsm`` with the Kogge-Stone map, ``clockgate`` at 8 flops,
``dfflibmap``, ABC with the flow's speed script and ``-D 1000``, the platform's dont-use list
(``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``) and LVT SS liberty for mapping. ``runs/own-03/scripts/sta.tcl``
times the netlist in OpenSTA with LVT and SLVT SS liberty read, a 1,000 ps ideal clock, 30 ps
setup uncertainty, no wires, ports at zero delay behind a BUFx2. The loop figure is the worst
path from the registers that feed ``win`` to the slot, waiting and order registers. Each run is
``runs/own-03/scripts/bench.sh NAME`` and writes ``build/grant_study/NAME/arb.stat.txt`` and ``build/grant_study/NAME/sta.log``;
``runs/own-03/scripts/summary.sh`` prints the table below from them.

Cycle behaviour was checked by ``runs/own-03/scripts/sim.sh NAME 20000 SEED...``: Verilator runs the
project's arbiter (module names given a suffix) and a candidate in lockstep from one random
stimulus (``runs/own-03/tb/grant_loop_tb.sv``), compares ``win`` and every output each cycle, and holds the
reference's slot ages at or below ``WINDOW``. Commands take one of five index patterns (random,
a few banks, one bank, identity, unrestricted), 70 to 99% of reports are delivered, and a reset
comes about every 4,000 cycles.

Candidates (``runs/own-03/rtl/NAME/``, all three arbiter files):

- ``pair_matrix``: both blocking bits of every pair are registers (992 flops). The lane exports
  its refill and hold age and bank, the pick compares all four (hold, refill) combinations of
  every pair ahead of time, and ``{win[a], win[b]}`` selects one. ``win`` is a NOR of registers.
  The four results carry ``keep``.
- ``age_matrix``: only the age order of every pair is registered (496 flops), from the same four
  combinations. The bank compare stays on ``slot_bank``.
- ``age_code``: every lane keeps its age also as a 12-bit thermometer (above k) and a 12-bit
  one-hot code (768 flops), so an age compare is one AND-OR without a carry chain.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Area (um2)
     - Cells
     - Flops
     - Loop (ps)
     - Worst path (ps)
     - Worst path's start and end
   * - base (RTL of 728a7fd)
     - 6,403
     - 40,522
     - 8,030
     - 601.1
     - 601.1
     - ``g_lane[13].u_lane.slot_age[1]`` to ``g_lane[2].u_lane.slot_age[0]``
   * - age_code
     - 7,190 (+12%)
     - 45,955
     - 8,774
     - 596.0
     - 631.7
     - ``from_head[1]`` to ``g_lane[6].u_lane.slot_above[9]``
   * - age_matrix
     - 8,551 (+34%)
     - 60,185
     - 8,526
     - 630.3
     - 705.4
     - ``from_head`` to ``u_pick.younger``
   * - pair_matrix
     - 10,708 (+67%)
     - 77,097
     - 9,037
     - 612.0
     - 753.5
     - ``from_head[10]`` to ``u_pick.blocked``
   * - pair_matrix without ``keep``
     - 10,283
     - 72,242
     - 9,037
     - 573.7
     - 738.6
     - ``from_head[9]`` to ``u_pick.blocked``
   * - age_matrix without ``keep``
     - 8,294
     - 57,427
     - 8,526
     - 626.0
     - 700.2
     - ``from_head[5]`` to ``u_pick.younger``

The rows without ``keep`` are the same picks with the attribute removed. Area is the bench's cell area from yosys ``stat`` with DFFHQx4 flops, before scan swap, placement
or repair. The base loop in the bench reads:

.. code-block:: text

   g_lane[13].u_lane.slot_age[1]/Q (DFFHQx4)    72.5
   BUFx4f, INVx3                               110.4
   OA211, AO21, MAJx2, MAJx2                   237.5   age compare
   AO22, OR3, OR4, OR5, OR4                    440.7   31-input NOR
   AND3x2 (win), BUFx4f                        504.5
   OR4, OA211, BUFx3                           601.1   win ? refill : hold

These are the routed path's cells in the same order, so the bench has the same structure. It
reads 601 ps where the routed path reads about 1.02 ns, because it has no wires, an ideal clock
and no scan flops.

Simulation, 20,000 cycles a seed:

.. list-table::
   :header-rows: 1

   * - Candidate
     - Seeds
     - Mismatches
   * - pair_matrix
     - 1 to 5
     - 0
   * - age_matrix
     - 1 to 5
     - 0
   * - age_code
     - 1 to 3
     - 0

Seed 1 gives 14,859 cycles with a grant, 41,797 grants, 12,252 cycles in which a valid slot
lost its bank, 2,082 retires and 14 resets, so conflicts, replays and retire are exercised. A
copy of ``pair_matrix`` with the select bits swapped (``{win[b], win[a]}``) gave 37,009
mismatches on seed 1 from cycle 9 on, so the comparison catches a wrong relation.

Findings
--------

- The lane's own refill path is nearly as long as the loop. In the base netlist the worst path
  from ``from_head`` (candidate search, displacement, hold select) to the slot registers is
  590.2 ps against the loop's 601.1 ps (``runs/own-03/scripts/sta_from.tcl`` with ``FROM_CELLS='from_head*'``
  on ``build/grant_study/base``). So a faster pick alone can gain at most about 11 ps in the bench before that
  path is the worst.
- Both matrix candidates hang their compares on the refill and hold values. The hold bank waits
  for the displacement test (about 487 ps in ``pair_matrix``), then fans out to 62 compares, so
  the new paths into the order registers read 705 and 753 ps, worse than the loop they replace.
  Their own loop paths did not shorten either (612 and 630 ps). The mapper merged the winners'
  select into the compare logic after ``win``, with or without ``keep`` on the four results.
- ``age_code`` shortens the compare by 5 ps and moves the worst path to its code logic (632 ps),
  for 744 flops more.
- ABC's ``-D`` has no effect on this netlist: ``ABC_DELAY=400 scripts/bench.sh base`` gave the
  same cells and the same 601.1 ps.
- All three candidates keep every cycle's ``win``. The two matrices are exact by construction,
  since each order bit is the function of the slot registers, computed from their next values.
  After reset they hold zero, which differs from the function only in rows of empty slots, whose
  ``win`` is low. ``age_code`` equals the compare for every age up to ``WINDOW``, which the
  reference never exceeded in simulation.

None of the three is recommended as written. A change that pays has to shorten the lane's
refill path as well as the pick, for example by computing the candidate and the displacement
for the next cycle from next-state values, so that the pair relations can be built from values
that are ready early. That was not built.

What was not run
----------------

- No wires, no placement, no clock tree and no scan swap on the bench, so its figures compare
  versions with each other and not with the routed path.
- SLVT was read in timing but not mapped, as in the project's synthesis. No repair or resizing.
- Icarus, four-state behaviour and the project's testbench were not run on the candidates.
  ``age_code`` had three seeds, the matrices five.
- A matrix from early values only ({refill, held} per slot with the select ``win | hold_refill``)
  and a lane with a precomputed candidate were not built.
- The ``keep`` comment in the two matrix picks was shortened after their bench runs, and nothing
  else changed in them.
