Masked slide-downs and owing compresses at full rate, checks of the function
==========================================================================

Two kinds of stream of whole register groups lost one operand cycle per micro-op on every RTL
since the freeze: back-to-back masked slide-downs with ``r`` other than 0, and compresses behind
a compress that owes a write. The requirements ask that slides and compress sustain 1,024 bits a
cycle. The mend is commit 12d036d, in ``vperm_seq`` alone. The checks below ran in a clean
checkout of commit ef75e7e with an empty ``HOME`` (``.ci/run``), as run ci-11.

Cause
-----

- A masked slide-down whose last source beat completes its last result beat sent that beat in a
  flush slot of its own (``P_FLUSH``), which also took the beat's mask beat. The unmasked one
  owes the same write and sends it with the next slide-down's first slot, which writes nothing.
- A compress that owed a write sent it alone when the next compress's first slot wrote a beat of
  its own, which moved every slot of that compress a cycle later, and ``op_ready`` dropped for a
  cycle so that its beats would not wait a cycle longer in the queue.

Mend
----

- The masked slide-down now owes the write too. Its owed slot takes the mask beat, so it joins
  only a first slot that takes no mask beat and writes nothing, and only when that slot's operand
  beat is at the head of the queue. Otherwise it goes alone, as the flush slot did. An owed slot
  that takes a mask beat moves the compress lane sets as a mask pop without a count step.
- A compress write may run a cycle late, as slide writes already could, so an owed write leaves
  with the first slot of a compress that writes. A compress slot carries a late write only when
  its operand beat is young: not in the queue yet, or the only beat left in it and taken in the
  cycle before. The slot then goes at most two cycles after its operand beat, and the late write
  leaves at most 9 cycles after it. A late compress slot stores every granule, so that the
  elements held from earlier beats move to the older-beat register, where the late write reads
  them. A compress that owes a write has a slot between its first and its last that completes no
  result beat, which ends the delay before its own owed write.

Test
----

The ``corner`` run holds 26 more full-rate streams after the twelve of record ci-10, each of 20
micro-ops with the last 16 paced (``FULL_RATE``): masked slide-downs of ``vl`` = VLMAX at both
widths and LMUL 1, 2 and 8, with offsets from 1 to EPB - 1 and masks all ones or at density 0.5
and 0.9 (16 streams), and 32-bit and 64-bit compresses with the mask beats of the fault
(0xffffffff, 0x0000ffff, 0x000000ff, 0x00ffffff, and its 64-bit twin), with a full first mask
beat and the others at density 0.5 (LMUL 1) or 0.9 (LMUL 8), and with every mask beat at density
0.98 (10 streams). The bench's tables grow to 4,096 micro-ops and 16,384 operand beats for the
longer run.

.. list-table::
   :header-rows: 1

   * - RTL
     - Idle operand cycles, streams 12 to 37
   * - 654da78 (before the mend)
     - 16 in each slide-down stream (256) and in each fixed-mask compress stream (32), and 3, 3,
       10, 13, 10, 7, 5 and 10 in the random compress streams (61): 349, ``op_valid`` high in all
   * - 12d036d
     - 0 in every stream

On 654da78 the run ends with::

   BENCH FAIL cycle 22664: 26 of 38 full-rate streams left 349 operand cycles idle, with op_valid high in 349 of them

The twelve streams of record ci-10 still leave no cycle idle, and Q's writes still leave at
t + 12 and t + 13. The worst latency in the bench stays 9 cycles over slides and compresses.

A scratch bench that is not kept measured the rates of shorter micro-ops on 12d036d, which the
specification (section Ordering and result slots) gives. Slides of two source beats take a beat
a cycle unless they are slide-downs that owe a write, which, like compresses of two beats, leave
one idle cycle per two micro-ops. Micro-ops of one source beat take a beat every second cycle
(masked owing slide-downs two beats in three). A slide-up whose last source beat completes two
result beats leaves one idle operand cycle per micro-op while its writes fill the result bus. A
stream of three-beat compresses with full first mask beats left one idle cycle near its start.

Results on ef75e7e
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, ``vperm`` and ``vperm_lg``
     - all twelve runs pass at both levels; ``slide_latency`` 9, ``slide_bpc`` 1,024,
       ``compress_bpc`` 1,024, ``gather_epc`` 16, ``gather_transpose_epc`` 8.54
   * - Four-state runs (``make xcheck``)
     - both pass
   * - Mutants
     - 26 of 30 (86.7%), 19 of 20 in control (95.0%), the five survivors of record ci-08
   * - Coverage
     - 99.6% of lines (1,772 of 1,779), 98.7% of branches (678 of 687)
   * - Routing proofs, budget table check
     - pass

The one new uncovered branch is the last-beat case of a slide-down's flush slot
(``vperm_seq``, ``P_FLUSH``). That slot now comes only ahead of zero beats, so its beat is never
the last, and no test can reach the case. The RTL keeps it, because the layout of run top-21 was
already under way on this RTL.

The top's floorplan check needs the bump plan of the new floorplan, since the spine's width
follows the synthesized area. The plan was written again from the floorplan of run top-21 by the
script of ``make top-bumps`` (commit cd02677).

Not run here: gate-level runs and the rest of sign-off, which run with the layout (run top-21).

The whole CI run (``.ci/run`` in a clean clone with an empty ``HOME``) passed on ef75e7e in about
1,000 s, the top's floorplan check with the new bump plan included.
