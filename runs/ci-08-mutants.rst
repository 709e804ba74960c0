Surviving mutants of runs ci-06 and ci-07
=========================================

Runs ci-06 and ci-07 left the same five mutants alive, 4 of the draw over all modules and 1 of the
control draw. We ran ``signoff run signoff/vperm.toml --only mutants -j 4`` again on commit
679b1df, then replayed each survivor to see where it shows, and ran the mutants once more after
the bench change below (commit cc630d1). The draw did not move, and the same five survive.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
   * - 8
     - ``vperm_spine.sv``, ``gnt_late``
     - Bit 5 (bank 5) resets to 1.
   * - 15
     - ``vperm_net_stage.sv``, stage 3, switch of granules 7 and 15
     - Bit 0 of granule 15's tag stuck at 1 in the (age, tag) compare.
   * - 20
     - ``vperm_lg.sv``, ``u_lg0.eq_write``
     - No reset.
   * - 23
     - ``vperm_lg.sv``, ``u_lg1.g_prev[6].store``
     - ``eq_store == STORE_VALID`` stuck at 1, so the previous-beat register of result granule 14
       loads whenever an element arrives at its stage-8 register.
   * - 104 (control)
     - ``vperm_lg.sv``, ``u_lg0.g_prev[1].fold_on``
     - No reset.

Replay
------

We built the command's own mutated netlist with the bench, selected each survivor by its number
(``+signoff_mutant``), recorded every port in every ``clk`` and ``rp_clk`` cycle, and compared the
record with the unmutated design's. This was done in the twelve bench runs and in 96 runs of
generated traffic: 24 vector files of 50 segments, each ended by a ``clk`` reset 0 to 47 cycles
after the first beat of a reduction, compress, slide or gather, and 24 files of slides and
compresses, set up to end with an owed or flushed write, each followed at once by a gather, a
reduction, a compress or a slide, each file with and without 20% valid gaps. That is 2,400 resets in
mid-traffic beyond the bench's own. No port differed in any cycle, the data outputs while their
valid is low included. The comparison and its traffic are not kept, because the project writes no
mutant checker of its own.

Findings
--------

None of the five can change an output that the interface document defines, under traffic that
keeps its rules. The record of run ci-06 said that some change data outputs while their valid is
low. The replay shows that none changes any port at all.

- Mutant 8. ``gnt_late`` delays the arbiter's grants by a cycle to the sequencer's delivery timer,
  which is reset with the rest of the ``clk`` domain. With bit 5 set through the reset, the timer
  counts one grant in the first cycle after the reset ends, and this opens the partitions' staging
  write and the arbiter's delivery report for one cycle, seven cycles after ``rst_n`` rises. Both
  are qualified by the stage-8 valid bits, which are still clear then. Readies stay low for three
  cycles after ``rst_n`` rises, so the first micro-op after a reset is taken at the fourth edge at
  the earliest (the sixth in this design). Its first element then passes six registers (slot,
  spine edge, stage 3, spine edge, crossing, stage 8) and reaches a stage-8 register ten cycles
  after ``rst_n`` rises at the earliest.
- Mutant 15. The compare only decides which input wins when both want one output. Stage 3 routes
  only for a compress and passes slides, folds and gathers straight, where every input keeps its
  own output. The routing proof (specification, section Conflict-free claims) shows that a
  compress by rank puts no two granules on one output of the input half, for every mask and
  offset, so the compare is never used. No input can show this mutant.
- Mutant 20. ``eq_write`` only chooses the next value of ``res_we``, and ``res_we`` is reset in the
  same cycles. Without its own reset ``eq_write`` follows ``ep_write``, which is reset, so it is
  back to 0 from the second cycle of the reset. It could show only with a reset one cycle long at
  the partition, and the interface asks for at least four.
- Mutant 23. The register loads in three more cases: gather deliveries, reduction source beats
  and folds. A reduction's second ALU pass, which serves this granule, registers its accumulator
  operand at the same edge and writes the accumulator in the next cycle. A slide or compress
  write reads the register 5 cycles after its own slot, or 6 when late. A gather's first grant
  came at least 6 cycles after the last slot of the micro-op before it in every run, so its
  elements arrive at least 12 cycles after that slot. After a gather, every micro-op writes the
  register before it reads it: a slide stores each beat, a compress starts with nothing held and a
  reduction starts from the identity.
- Mutant 104. Without its reset ``fold_on`` follows ``ep_red``, which is reset, so it differs only
  in the second cycle of a reset that hits a reduction, when it lets an ALU result into the
  granule's previous-beat register. That register is datapath and is not reset either. Every
  micro-op after a reset writes it before reading it, for the reasons given under mutant 23.

Bench change
------------

Before this change every ``clk`` reset in the bench was followed by a ``LOAD``, so no run showed
that a slide, a compress or a reduction taken right after a reset is performed like any other,
although each of them carries data from beat to beat in registers that no reset clears. Run
``resets`` now has 20 more resets after its 39. The even ones land in a reduction (8 in its folds,
2 after it ended, on the micro-op behind it) and the odd ones in a compress or a slide (2 on the
micro-op behind it). The micro-op offered in the first cycle after each is a slide, a compress or
one of the six reductions, at both widths, masked and unmasked. It passes, and the five mutants survive it, as
the findings above predict.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Run ``resets``
     - 5,006 cycles, 39 resets, 0.37 s
     - 7,945 cycles, 59 resets, 0.80 s
   * - Bench check, twelve runs and build
     - 30.6 s
     - 29.5 s
   * - Mutants, all modules
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - Mutants, control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - Mutants check, ``-j 4``
     - 586 s
     - 566 s

The bench check's time is mostly the Verilator build, and the difference is load on the machine.
The lock check fails on this branch's commit, because its two limits files differ from the locked
copies, while design and bench pass. With the locked copies in place and not committed, ``make
proofs bench bench-lg xcheck`` passed in 1 minute 36 seconds, the partition's bench included.
Coverage and gate simulation were not run.
