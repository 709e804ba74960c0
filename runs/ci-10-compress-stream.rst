Short compresses at full rate, checks of the function
=====================================================

In a full-rate stream of compresses of three source beats, the sequencer of commit a49728b left
an operand cycle idle in front of nearly every compress that followed one owing a write. The
requirements ask that slides and compresses sustain 1,024 bits a cycle, and the specification
(section Ordering and result slots) lets an owed write leave with the next compress's first slot
when that slot writes nothing. The mend is commit 25b66eb. The checks below ran in a clean
checkout of commit 24ba608 with an empty ``HOME`` (``.ci/run``), as run ci-10.

Cause
-----

``ready_hold`` fired at the second-to-last source slot of a compress whenever that compress was
foreseen to owe a write and the next micro-op was a compress of up to three source beats.
``op_ready`` dropped in the next cycle. At that slot the next compress's first mask beat is
normally not yet in the index queue, so the drop came also where the owed write would leave with
that compress's first slot and no cycle was needed.

The hold is now raised at the last source slot, where the owed write is known, and only when the
next compress's first slot writes a beat of its own: its first mask beat selects every element,
has not arrived, or the compress has a single source beat. The drop of the owed slot itself,
one cycle later, is then suppressed, as before.

Test
----

The ``corner`` run ends with twelve streams. Each starts from an idle unit with a compress of
LMUL 8 and ``vl`` 1,024, followed by 40 compresses of LMUL 2 with ``vl`` in the third beat, random
masks of density 0.5 and an unselected element in every first mask beat (157 of the 456 random
ones owe a write). A fixed pair sits among the last 20 of each stream: P (32-bit, ``vl`` 86, mask
beats 0x2097c44f, 0x882596ae, 0xda5b7f6a) and Q (``vl`` 91, 0x92146965, 0xa5c0f05b, 0x20088d9a).
The bench fails on any idle operand cycle over the last 20 compresses of a stream, and when Q's
writes leave later than cycles t + 12 and t + 13, t being P's first operand beat. The micro-op
records carry both as a flag and a write time, and ``tests/gen_cases.py`` writes them.

.. list-table::
   :header-rows: 1

   * - RTL
     - Idle operand cycles over the last 20 compresses, streams 0 to 11
     - Q's writes
   * - d587274 (before the mend)
     - 10, 9, 5, 8, 9, 11, 6, 6, 8, 9, 7, 7 (95), ``op_valid`` high in all of them
     - t + 13 and t + 14
   * - 25b66eb
     - 0 in every stream
     - t + 12 and t + 13

On d587274 the run ends with::

   BENCH FAIL cycle 15177: 12 of 12 full-rate streams left 95 operand cycles idle, with op_valid high in 95 of them

Over all 40 short compresses, outside the bench, the mended RTL leaves one idle cycle near the
start of each stream. Until then each mask beat arrives in the cycle of its operand beat, so the
first compress that owes a write sees the next first mask as not yet arrived and holds
``op_ready``. After that cycle the mask bus runs a beat ahead. The specification counts this
cycle among those where an owed write goes alone. The corner run's owed-write pairs of record
ci-09 still pass.

Results on 24ba608
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, ``vperm`` and ``vperm_lg``
     - all twelve runs pass at both levels; ``slide_latency`` 9, ``slide_bpc`` 1,024,
       ``compress_bpc`` 1,024, ``gather_epc`` 16, ``gather_transpose_epc`` 8.54; the bench's
       simulation time 8.0 s of the 40 s allowed
   * - Four-state runs (``make xcheck``)
     - both pass
   * - Mutants
     - 26 of 30 (86.7%), 19 of 20 in control (95.0%), the five survivors of record ci-08
   * - Coverage
     - 99.6% of lines (1,763 of 1,770), 98.8% of branches (672 of 680)
   * - Routing proofs, budget table check
     - pass

The flow part of that run failed in the top's floorplan check, as in run ci-09: the spine
synthesizes to a width of 157.704 um (157.416 before), and the ``VDDA_TS`` bump point of the
committed plan no longer lay on its M9 wire. The plan was written again from the new floorplan by
the script of ``make top-bumps`` (``flow/vperm/bump_sources.tcl``, run on the floorplan of run
top-20, which equals that of the CI run), and the check then passes on the CI run's database.

Not run here: gate-level runs and the rest of sign-off, which run with the layout (run top-20).

The whole CI run (``.ci/run`` in a clean checkout with an empty ``HOME``) then passed on commit
c8518a1 in 1,111 s, the top's floorplan check included.
