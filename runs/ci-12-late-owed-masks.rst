Late mask beats behind a masked slide-down's owed write, checks of the function
==============================================================================

Since commit 12d036d a masked slide-down whose last source beat completes its last result beat
finishes at its last source slot and owes that write, and the owed write takes the last mask
beat. The next micro-op becomes current at once. When that mask beat comes late, nothing that
starts the next micro-op waited for it. The interface document (section Result writes) asks that
writes leave in micro-op order and that a slide or compress result leaves at most 9 cycles after
the last beat that it needs. The mend is commit 1c8af05, in ``vperm_seq`` alone. The checks below
ran in a clean clone of commit 4bfdaad with an empty ``HOME`` (``.ci/run``), as run ci-12.

Cause
-----

- The current micro-op's operand beats were admitted (``admit_cur``), taken, and waited in the
  queue behind the owed slot for as long as the mask beat was late.
- The next micro-op could be admitted (``admit_nx``). The operand credits are a count, so its
  credits let the current micro-op's beats in, even where ``admit_cur`` waited.
- A gather's command went to the arbiter at once (``cmd_valid = cmd_pend_q``), and a gather
  of ``vl`` 0 sent its empty write ahead of the owed write.

Mend
----

While the owed write of a masked slide-down waits for its mask beat, the current micro-op's
operand beats are not admitted and the next micro-op is not admitted. This holds when the current
micro-op is neither masked nor a compress. The wait lasts while ``owed_q`` and ``owed_use_mask``
are set and the index queue is empty: every earlier mask beat has gone with its slot, so the
awaited beat heads the queue once it is taken. A masked micro-op or a compress counts its results
from its own mask beats, which come after the awaited one, so it does not wait. A gather's command
waits until the owed write has gone (``cmd_valid = cmd_pend_q & ~(owed_q & owed_use_mask)``), and
``cmd_pend_q`` clears only on a command transfer.

A first sketch, which counted the index credits still outstanding, also counted the next
micro-op's mask beats. Behind an unmasked micro-op, a next micro-op with more than three mask
beats would then have held the current one's operand beats for good, since the index queue holds
three beats. The mend reads the queue's head instead.

Test
----

The bench's pace word gains ``LAST_INDEX_DELAY`` (bits 8 to 15): the micro-op's last index beat
is first offered that many cycles after its last operand beat is taken. A beat offered at one edge
is taken at the next: run alone, the 32-bit gather group below with a delay of 6 takes the
slide-down's operand beat 3 in cycle 42 and its mask beat 3 in cycle 48. The ``corner`` run gains, after its full-rate
streams, four fixed groups for each delay from 2 to 32 at each element width (248 groups), each
from an idle unit:

- A masked slide-down of LMUL 1, ``vl`` = VLMAX, offset 1, all mask bits set, then at once a
  gather of ``vl`` 0, masked at odd delays.
- The same slide-down, then an unmasked slide-up of LMUL 2, ``vl`` = VLMAX, offset 3.
- A masked slide-down of LMUL 4, ``vl`` = VLMAX, offset 18 (9 at 64 bits), then a masked gather
  of the other element width and ``vl`` 0.
- A masked slide-down of LMUL 2, ``vl`` = EPB + 1, offset EPB - 1, then an unmasked slide-up of
  ``vl`` = EPB + 1 and offset EPB (one source beat), then a masked slide-down that owes a write.

Then come 60 random groups: a masked slide-down that owes a write, with a delay of 2 to 40
cycles, followed by one to three gathers, owing masked slide-downs, slides, compresses or sums.
The run now takes 46,208 cycles, so the bench's cycle limit rises from 40,000 to 80,000.

On 4d4cfd3 the ``corner`` run ends with::

   BENCH FAIL cycle 22457: micro-op 1995 (SLIDEDOWN e32 m1 vl=128 off=1 masked): an empty write with res_last came where beat 3 (res_we ffffffff, res_last 1) is expected

Micro-op 1995 is the 32-bit slide-down of the gather group at a delay of 3. To see each group
alone, a scratch script that is not kept wrote the 248 fixed groups into a file each, and the
bench ran each file on both RTLs:

.. list-table::
   :header-rows: 1

   * - Group, both widths
     - 4d4cfd3 (before the mend)
     - 1c8af05
   * - Gather after an LMUL-1 slide-down
     - passes at delay 2, fails from 3 on: the gather's empty write in place of beat 3
     - passes at every delay
   * - Slide-up after an LMUL-1 slide-down
     - passes at delays 2 to 4, fails from 5 on: the slide-up's beat 0 leaves 10 cycles after its
       operand beat at delay 5, 11 at delay 6 and 37 at delay 32
     - passes at every delay
   * - 64-bit or 32-bit gather after an LMUL-4 slide-down
     - passes at delay 2, fails from 3 on
     - passes at every delay
   * - One-beat slide-up between two slide-downs
     - passes at delays 2 to 4, fails from 5 on (10 cycles at delay 5)
     - passes at every delay

In all, 232 of the 248 groups fail on 4d4cfd3 and all 248 pass on 1c8af05, every group from delay
6 on failing before the mend. On 1c8af05 the whole ``corner`` run passes, its worst latency is 9
cycles over slides and compresses, and each of its 38 full-rate streams takes an operand beat
every cycle, with Q's writes still at t + 12 and t + 13.

Results on 4bfdaad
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
     - 99.6% of lines (1,772 of 1,779), 98.7% of branches (678 of 687), the same points uncovered
       as in run ci-11
   * - Routing proofs, budget table check, floorplan checks of both levels
     - pass

The new floorplan of the top (run top-22) has the outline of run top-21, and the bump plan that
``make top-bumps`` writes from it is unchanged.

Not run here: gate-level runs and the rest of sign-off, which run with the layout (run top-22).

The whole CI run (``.ci/run`` in a clean clone with an empty ``HOME``) passed on 4bfdaad in
about 1,190 s, beside the partition's detailed route.
